Integration notes
=================

Blackcap-MDC is delivered as one hardened top level (``blackcap_mdc``) that
contains four placed copies of the partition ``mdc_quadrant``. You connect it
to one router stop of the mesh, to the fabric's register bus and block memory
ports, and to the test access and scan pins of the device. This document
lists what the surrounding logic must provide. The behaviour at the ports is
in the interface specification (*Blackcap-MDC interface*).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 0.937 ns
     - the network clock, one eighth of the 8,533 MT/s memory rate
   * - ``fab_clk``
     - 2.5 ns
     - the fabric clock
   * - ``jtag_tck``
     - 20 ns
     - the device TAP clock

The three clocks are asynchronous to each other. The network port budgets
(609 ps outside the block, in and out) count from the mean clock arrival at
the block's port registers. The router stop's own clock must therefore arrive
at its registers at the same time as ``core_clk`` reaches the block's port
registers. The layout records that insertion delay for each corner.

Resets
------

All four resets are low together at power-up. Hold each one low for at least
four cycles of its clock, and hold ``noc_rst_n`` low for four cycles of both
``core_clk`` and ``fab_clk``. ``jtag_trst_n`` clears the TAP without a clock.

``noc_rst_n`` belongs to the router stop. Assert it only together with the
router stop's own reset, and only when the network holds no read request from
this stop and no response to one. The block forgets every tag in flight at a
link reset, so a response that arrives later would be taken for a new read.

``core_rst_n`` and ``fab_rst_n`` can each be asserted alone at any time. The
interface specification lists what each one discards.

Router stop
-----------

The router stop must:

- return the initial request credits of each half as credit pulses after the
  link reset, and never more than its buffers hold (the block counts up to 63);
- start with 4 response credits after the link reset and send a response beat
  only with a credit in hand;
- keep the order of requests from this stop to one memory byte.

Fabric
------

The register port is a request and acknowledge port on ``fab_clk``. Keep
``reg_req`` and its inputs stable until ``reg_ack``. A DESC3 write and the
core registers wait while the core is in reset or MBIST mode, and a DESC3
write waits while its thread holds 16 descriptors, so a fabric master that
needs a time-out must provide its own.

Write the store buffer before you submit the store descriptor that drains it,
and read the load buffer only after THREAD_STATUS shows the load complete.

Test
----

Scan uses 64 chains (``scan_in`` and ``scan_out``), shifted with
``test_mode`` and ``scan_en`` high at up to 100 MHz on every clock. Chains
0 to 35 lie in the quadrants, 9 each, and chains 36 to 63 hold the top's own
flops. The TAP and the reset synchronizers are on no chain.

MBIST runs from the TAP. Load MBIST_RUN into the instruction register, wait at
least 20,000 ``core_clk`` cycles with ``core_clk`` running, load MBIST_STATUS
and shift out its 37 bits. Bit 0 is done and bit 1 + k is the fail bit of
macro k. Loading MBIST_STATUS leaves MBIST mode, which resets the core and
fabric logic again.
