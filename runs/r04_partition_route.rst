Partition route
===============

These are the first runs of ``mdc_quadrant`` from its placement to GDS,
with setup and hold repaired at SS and FF in all four modes after the clock
tree. Slack is the flow's own, from extraction at the finish stage, unless
the row names an earlier stage. A whole run from synthesis to the views and
both equivalence checks takes about four minutes on four threads. Two runs
from the same inputs gave the same DEF.

The first tree hung the SRAM clock pins and the clock mux inputs on leaf
nets of the register tree. Each mux (an ``AO22x1``) then drove four SRAM
clock pins across the core, and the load SRAMs' read clock arrived late::

    1153.81 source latency g_sram[3].u_load.u_macro/rclk ^
    -235.79 target latency u_quad_bist.compare_fail[3]$_DFFE_PP_/CLK ^

The MBIST mode missed setup by 458.4 ps, and the store SRAMs' write pins
missed hold by up to 787.1 ps, which 3,049 hold buffers did not mend. Each
mux is now placed in the middle of its four SRAM pins, with a ``BUFx12``
beside it.

Detailed routing then left 585 violations, all on M4 and V4 at x = 33.1 um,
the pin edge of the two SRAMs placed at 33.127 um. An M5 track ran 5 nm
inside that edge, and the router reached the pins across the SRAM's supply
pins (``Short`` with ``VDD`` and ``VSS`` on M4). The macro stage now moves
every SRAM so that its pin edge lies midway between two M5 tracks, and
routing closes with no violation.

The first chains ended the fab_clk flops at ``scan_out[8]``, which the
constraints time on core_clk, and the functional mode missed setup there by
425.0 ps. The fab_clk flops now sit in the middle of chain 8, between two
lockup latches, so every scan port stays on core_clk.

Sign-off then found four faults that the flow's own timing did not show:

* The tie cells of the flops kept off the chains had the same names as
  their nets. Yosys refused the netlist, and the nets had no parasitics.
  The nets now have names of their own.
* Three SRAM clock pins hung straight on one leaf net slowed its flops'
  clock pins to 101.4 ps of slew at TT, against 60 ps. Each hung pin now has
  a ``BUFx8`` of its own beside the driver of the tree net it hangs on.
* Setup repair sized the scan enable's port buffer down to ``BUFx2``, which
  drives 23 buffers of the enable's tree. Its loads saw 326.3 ps of slew at
  SS, against 320 ps. The buffer is now a ``BUFx8`` under ``dont_touch``.
* The static drop reached 0.758% at the SRAMs (5.31 mV at
  ``g_sram[0].u_load``), against the partition's 0.3%, while the logic
  dropped 0.05 mV. The M5 straps now stand at 1.8 um in place of 5.4 um,
  and the drop is 0.241%.

.. list-table::
   :header-rows: 1

   * - run
     - func SS setup WNS
     - FF hold WNS
     - routing violations
   * - SRAMs and muxes on leaf nets, before repair
     - -454.6 ps (mbist)
     - -787.1 ps (SS)
     - not routed
   * - muxes buffered, SRAM at 33.127 um
     - +83.6 ps
     - +7.7 ps
     - 585
   * - SRAMs on the track midway, chains end on core_clk
     - +43.4 ps
     - +9.6 ps
     - 0
   * - hung pins buffered
     - +59.4 ps
     - +8.4 ps
     - 0
   * - enable buffer kept, M5 straps at 1.8 um
     - +52.7 ps
     - +6.2 ps
     - 0

The last run stitched nine chains of 253, 253, 253, 253, 253, 253, 253,
252 and 252 flops with two lockup latches, and kept the ten flops of the
five synchronizers off the chains. Clock tree synthesis reported a latency
of 212.5 to 235.7 ps (skew 23.2 ps) for core_clk and 146.6 to 152.5 ps
(skew 5.9 ps) for fab_clk at SS. Hold repair added 3,015 buffers, most of
them on the SRAM inputs, which ask for 50 ps of hold. Global routing ended
with 36 gcell edges one track over the adjusted capacity, all with free
tracks, and the worst setup slack on the routes was +45.5 ps. Both
equivalence checks passed (exit 0).

Sign-off of the last layout, in parts, gave:

.. list-table::
   :header-rows: 1

   * - part
     - result
     - figures
   * - timing
     - 8 of 8 checks pass
     - setup +58.2 ps (SS), hold +7.6 ps (FF), clock skew 32.6 ps, mean
       core_clk arrival 205.2 ps (SS), clock slew 25.8 ps (TT), port skew
       20.4 ps
   * - layout
     - 6 pass, antenna not applicable
     - 0 router violations, utilization 48.9%, 49.2 mW, drop 0.241%
   * - logic
     - 5 pass, frozen not applicable
     - size, structure, equiv, crossings and rtl

The whole run before the last two fixes also passed drc, lvs, gatesim, bench
and coverage. It failed mutants (16 of 30 caught, against 85%), which the
benches decide. It also failed record, because ``runs/signoff.csv`` has no
row for the partition yet.

The cells, taps and SRAMs take 48.9% of the core after routing, against
46.2% after placement, so the floorplan check fails utilization on the
final database. It passes on the placement, where it is meant to apply.
