Top floorplan and IR drop
=========================

The placed top of the first runs was 249.752 x 247.660 um, which is not
square. The die is now a square on its longer side, with the partitions
centred from north to south. With the routed partition at 96.66 x 115.56 um the die is
249.32 x 249.32 um and the core 247.158 x 247.050 um at 1.08 um, with 915
rows. The north and south margins are 3.104 and 3.120 um, the channel
11.976 um and the spine 52 um.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_quad0``
     - R0
     - 2.000, 130.656
     - 98.660, 246.216
   * - ``u_quad1``
     - MY
     - 150.660, 130.656
     - 247.320, 246.216
   * - ``u_quad2``
     - MX
     - 2.000, 3.120
     - 98.660, 118.680
   * - ``u_quad3``
     - R180
     - 150.660, 3.120
     - 247.320, 118.680
   * - ``u_txn_tracker.u_entries.u_macro``
     - R0
     - 140.300, 214.512
     - 148.660, 248.112
   * - ``u_store_stage.u_header.u_macro``
     - R0
     - 115.410, 135.936
     - 148.660, 182.736
   * - ``u_store_stage.u_data.u_macro``
     - R0
     - 115.410, 89.136
     - 148.660, 135.936
   * - ``u_thread_seq.u_queue.u_macro``
     - R0
     - 131.940, 1.104
     - 148.660, 85.104

The first square die lifted the upper partitions onto the M4 pitch, which
left a channel of 12.024 um and the tracker 0.030 um past the core. Both are
now rounded down onto that pitch before they are placed.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - of which
   * - north
     - 661
     - 635 ``noc_*`` and 26 scan
   * - west
     - 354
     - 159 fabric and 18 scan beside each partition
   * - east
     - 354
     - 159 fabric and 18 scan beside each partition
   * - south
     - 114
     - 

The floorplan checks pass (7 of 7). Cells fill 56.9% of the spine's free
area (4,577.4 um2 of cells and taps beside 4,797.6 um2 of SRAMs), 46.3% of
the west half of the channel and 40.7% of the east half.

Scan
----

The top's 7,384 scan flops form 28 chains on bits 36 to 63, of 263 or 264
flops each. The 59 flops of the TAP (43) and of eight synchronizers (16),
three of them reset synchronizers, are kept off the chains. The one change
of clock, from ``core_clk`` to ``fab_clk`` on bit 62, has a lockup latch.
Chains 36 to 49 lie in the south half and in the channel, 50 to 62 in the
north half, and 63 at the register port in the south.

The lockup latch first left the functional mode at -145.7 ps, from the latch
on the falling edge of ``core_clk`` to the ``SI`` pin of a ``fab_clk`` flop.
The crossing constraints now bound that path by a ``core_clk`` period outside
shift, as for the other crossings, and the placement met setup again.

IR drop
-------

The first estimate used the grid of the first floorplan, with M8 and M9
straps 1.6 um wide at 21.6 um. Under 16 um pads on a 50 um pitch, nine of the
25 bumps had no crossing of their rail's straps, and each of the others had
one::

    result ir_estimate: 9 bumps land on no strap crossing of their net
    result ir_estimate: VDD worst drop 49.55 mV (7.08%), mean 44.17 mV, at rebuffer11138 at 101.3040 247.5900; 8 feed points
    result ir_estimate: VSS worst drop 50.91 mV (7.27%), mean 42.62 mV, at u_store_stage.u_data.u_macro at 132.0350 112.2240; 8 feed points

The M8 and M9 straps are now 2.0 um wide, the widest that M8 takes, with a
strap of each rail every 10 um on both layers, placed so that each pad has
four crossings of its own rail::

    result ir_estimate: power 133.1 mW: top cells 20.8, partitions 99.4, spine SRAMs 12.8, current 190.1 mA
    result ir_estimate: VDD worst drop 7.41 mV (1.06%), mean 4.99 mV, at u_store_stage.in_beat\[109\]$_DFF_P_ at 68.7150 122.3100; 52 feed points
    result ir_estimate: VSS worst drop 10.47 mV (1.50%), mean 6.09 mV, at rebuffer11326 at 101.3040 247.8600; 48 feed points

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - feed points VDD, VSS
     - VDD drop
     - VSS drop
   * - 1.6 um at 21.6 um
     - 8, 8
     - 49.6 mV (7.08%)
     - 50.9 mV (7.27%)
   * - 2.0 um at 10 um, on the bumps
     - 52, 48
     - 7.4 mV (1.06%)
     - 10.5 mV (1.50%)

Each partition draws 24.86 mW (10.46 mW of cells at the estimated activity
and 14.40 mW of SRAMs). The estimate is made at placement, without clock
trees, so the clock networks count only their pins. Sign-off's ``ir`` check
was not run.
