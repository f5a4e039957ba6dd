Top route and sign-off
======================

The top was built again from its floorplan on the wider spine of *Blackcap-MDC
design specification*, section Floorplan, with the routed partition's views,
and taken through detailed routing to its GDS.

Floorplan
---------

The die is 265.32 x 265.32 um and the core 263.142 x 262.980 um at 1.08 um,
with 974 rows. The spine is 60 um wide (x 102.66 to 162.66) and each
partition stands 6 um from the west or east die edge. The lower partitions
end at y 126.696 and the upper ones start at 138.672, so the channel is
11.976 um. The north and south margins are 11.088 and 11.136 um.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_quad0``
     - R0
     - 6.000, 138.672
     - 102.660, 254.232
   * - ``u_quad1``
     - MY
     - 162.660, 138.672
     - 259.320, 254.232
   * - ``u_quad2``
     - MX
     - 6.000, 11.136
     - 102.660, 126.696
   * - ``u_quad3``
     - R180
     - 162.660, 11.136
     - 259.320, 126.696
   * - ``u_txn_tracker.u_entries.u_macro``
     - R0
     - 152.300, 230.448
     - 160.660, 264.048
   * - ``u_store_stage.u_header.u_macro``
     - R0
     - 127.410, 139.968
     - 160.660, 186.768
   * - ``u_store_stage.u_data.u_macro``
     - R0
     - 127.410, 89.136
     - 160.660, 135.936
   * - ``u_thread_seq.u_queue.u_macro``
     - R0
     - 143.940, 1.104
     - 160.660, 85.104

The channel east of the staging SRAMs and the north and south margins east
of the tracker and the queue SRAM have no rows (120 rows cut, between the
spine's east edge and the die edge strip). The floorplan checks pass (7 of
7).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - of which
   * - north
     - 663
     - 635 ``noc_*`` and 28 scan
   * - west
     - 354
     - 
   * - east
     - 354
     - 
   * - south
     - 112
     - 

At detailed placement cells fill 42.2% of the spine's free area (4,635.9 um2
of cells and taps beside 4,797.6 um2 of SRAMs), 17.0% of the west half of
the channel, 23.5% of the south-west margin and 1.1% of the north-west one.

Congestion at the channel's east mouth
--------------------------------------

The trial of *Top clock tree and global route* left 184 tracks of overflow
in the 2 um gap between the data SRAM and ``u_quad1``, all of it horizontal
demand on the gcells along the SRAM's east edge at the channel's height. The
staging SRAMs stand against the spine's east edge from y 89.1 to 186.8, so
the east half of the channel opens to the spine only through that gap and
over the SRAMs on M6, and *Top clock tree and global route* counted 3,234
spine cells placed in it.

The same holds for the north and south margins east of the spine, behind the
tracker and the queue SRAM. At placement the north margin held 1,238 cells
(mostly ``u_rsp_steer`` and ``u_noc_port``) and the south margin 1,210 cells
(``u_reg_port`` and ``u_thread_seq``). Once the channel was cleared, the last
overflow stood in the gaps at the tracker's and the queue's east edges.

All three areas are now left without rows, so that no cell, tap or end cap
stands there, and their logic is placed in the spine beside its pins. A soft
placement blockage over the channel alone was tried first. It kept the
global placer out, but repair and legalization still put 390 cells there,
most of them buffers.

Two other changes went in with it. Repair on the global routes had added
8,204 buffers against crosstalk, which sign-off does not judge, on 7,367 nets
that run over the partitions. The incremental route after it then failed
with congestion all along the spine (6,586 in the router's congestion
total). The router's repair is now told to leave such nets alone (see
*Blackcap-MDC tools*). The first detailed route left one spacing violation
on M4 where the data and the header SRAM abutted at their pin edges, so the
header SRAM now stands 4 um above the data SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - overflow at the end of global route
     - detailed route
   * - trial of r06
     - 60 um spine, 6 um edge, adjustment 0.10
     - 184 tracks
     - not run
   * - A
     - soft blockage over the east channel
     - route failed after repair (8,204 buffers)
     - not run
   * - B
     - A, buffers against crosstalk off
     - 0 (56 tracks over the adjusted capacity on 50 gcell edges, at the
       tracker's and the queue's east gaps)
     - not run
   * - C
     - no rows in the east channel and margins
     - 0 (50 tracks over the adjusted capacity, all with free tracks)
     - 1 violation (M4 spacing at the staging SRAMs)
   * - D
     - C, 4 um between the staging SRAMs, SRAM clocks hung a level up
     - 0 (45 tracks over the adjusted capacity, all with free tracks)
     - 0 violations

In run C the 50 edges left after repair lie in the spine beside the
north-east corner of ``u_quad2`` (x 102.6 to 124.3, y 117 to 126.5), one
track each, and the gaps at the SRAMs' east edges are clear. In run D the
first global route reached the adjusted capacity but for 8 gcell edges.

Scan
----

The 7,384 chained flops form 28 chains on bits 36 to 63, 20 of 264 flops and
8 of 263. The 328 ``fab_clk`` flops outnumber a chain, so they now fill the
middle of chains 62 and 63 (164 each), which begin and end on the last
``core_clk`` flops in the north. Each of these chains has two lockup
latches. Chains 36 to 49 take the south edge and 50 to 63 the north edge.
The 59 TAP and synchronizer flops stay off the chains.

Clock trees
-----------

The SRAMs' clock pins are hung one level above a leaf net, through a buffer
of their own. Hung on the leaf nets, they were clocked 60 to 70 ps after the
registers. Latency and skew at the registers, on the routed placement with
estimated wires:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - latency at SS (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``core_clk``
     - 7,064
     - 387.8 to 424.3
     - 36.5
     - 37.0
   * - ``fab_clk``
     - 336
     - 568.4 to 597.9
     - 29.5
     - 10.0
   * - ``jtag_tck``
     - 52
     - 341.5 to 369.6
     - 28.1
     - 29.9

The ``core_clk`` figures leave out the SRAMs, whose clock pins arrive at 435
to 444 ps at SS. The latest ``fab_clk`` register is the first stage of the
MBIST flag's synchronizer. On the extracted wires the 632 registers of the
network port lie within 12.5 ps of their mean arrival at SS, 15.4 ps at TT
and 16.6 ps at FF.

Timing
------

Setup WNS on the global routes was +51.6 ps at SS. Repair after the tree
added 3,416 hold buffers and repair on the global routes 2,654 more.

The first timing sign-off of the routed top failed hold on the network
inputs, by 9.6 ps at SS, 11.1 ps at TT and 11.3 ps at FF (153 ends at FF),
and on the scan inputs in shift, by 13.1 ps at FF. The flow had met the 10 ps
hold margin on them, but on the estimated wires that repair uses. The port
budgets count from the mean clock arrival. In sign-off's worst path at FF
the register behind ``noc_rd_credit`` is clocked 24 ps after the pin that
stands for the mean, and the input's path takes 27 ps. Timed at FF alone, with
the constraints read after the SPEF, the flow's database showed the same
misses at 151 ends, all behind input ports (141 ``noc_rsp_data``, 7
``noc_rsp_tag``, ``noc_rd_credit`` at -12.1 ps, ``noc_rsp_valid`` and
``noc_wr_credit``).

A routed ECO stage (``flow/route_eco.tcl``) now runs between detailed routing
and finish. It extracts the routes and times every mode at SS and FF with the
constraints read after the extraction. It then places ``BUFx2_ASAP7_75t_R``
cells beside the register of each input path under the margin at FF, one more
in each pass, for four passes at most. Only the new buffers are legalized,
and the nets that they touch are routed again.

With a margin of 10 ps it added 514 buffers over 285 paths, and sign-off
still found three ends at FF short by up to 6.4 ps and one at TT by 0.2 ps
(``noc_rsp_data[9]``). With a margin of 20 ps it added 755 buffers over 290
paths and rerouted 1,045 nets, and the router left no violation. Timed at
one corner with the constraints read after the SPEF, the flow's own session
then found no hold miss in the functional or shift mode at SS, TT or FF.

Slack of the final database on extracted wires, as the finish stage reports
it with both corners loaded, with 5% derates, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +27.9
     - +159.5
     - +22.9
     - +10.3
   * - mbist
     - +27.9
     - +159.5
     - +22.9
     - +10.3
   * - capture
     - +27.9
     - +159.5
     - +22.9
     - +10.3
   * - shift
     - +1,481.7
     - +1,599.3
     - +22.9
     - +10.3

TNS is 0 in every mode and corner. The scan outputs are timed outside shift
too, against ``core_clk`` with no outside delay, as the first sign-off found
them without an output delay in the functional, capture and MBIST modes.

Result
------

The final database holds 41,348 cells of 5,769.2 um2 (taps, fill and macros
aside). The routes are 499,489 um long, and the router left no violation.
The GDS takes each partition's layout from the routed partition. The
fakeram SRAMs have no layout in the kit and stay as their LEF views.

Run times on four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - global placement
     - 20
   * - scan
     - 7
   * - detailed placement
     - 15
   * - clock trees
     - 158
   * - global route
     - 76
   * - detailed route
     - 40
   * - routed ECO
     - 91
   * - finish
     - 24

IR drop
-------

On the placement of run D, with the bumps and straps of *Top floorplan and
IR drop*, the top draws 131.7 mW (top cells 19.4, partitions 99.4, spine
SRAMs 12.8), 188.1 mA:

.. list-table::
   :header-rows: 1

   * - rail
     - feed points
     - worst drop
     - mean drop
   * - VDD
     - 52
     - 7.38 mV (1.05%)
     - 4.54 mV
   * - VSS
     - 48
     - 9.37 mV (1.34%)
     - 5.16 mV

Both are within the top's share of 2.1%. The partitions' power is still that
of their placement.

Sign-off
--------

The timing, layout and logic groups of sign-off were run on the final
database with the routed ECO at a margin of 20 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - logic (size, structure, equiv, rtl, crossings)
     - pass
     - 
   * - layout (placement, grid, macros, routing, power)
     - pass
     - 244.1 mW at the workload
   * - layout (ir)
     - fail
     - VDD 3.48% (24.4 mV at ``u_quad3``), VSS 3.80% (26.6 mV at
       ``u_quad1``), against 2.1%
   * - timing (parasitics, corners, constrained, exceptions)
     - pass
     - 
   * - timing (clocks)
     - pass
     - clock skew 56.7 ps, port skew 26.7 ps, clock slew 27.4 ps, latency
       539.1 ps
   * - timing (slack)
     - fail
     - setup +39.7 ps (SS), +126.7 ps (TT), +169.7 ps (FF). Hold +19.2 ps
       (SS), +0.4 ps (TT), -6.2 ps (FF) at 3 ends (``noc_rsp_data[9]``,
       ``[109]``, ``[201]``), in every mode
   * - timing (electrical)
     - fail
     - slew 38 pins at SS and 11 at TT over 320 ps, up to 517.0 ps
   * - timing (sdc)
     - fail
     - the scan outputs had no ``[[timing.port]]`` for the functional,
       capture and MBIST modes

The drop follows the power. The estimate drew 24.86 mW for each partition,
from its placement with its SRAMs at their budget, and 131.7 mW in all.
Sign-off takes each partition at the power of its own run, 49.22 mW (47.05
mW of it in its SRAMs), and the top at 244.1 mW, so the drop is 1.85 times
the estimate's, as the power is.

The three hold misses are network inputs whose registers hang on a leaf of
``clkbuf_4_9__f_core_clk``, 56 ps after the pin that stands for the mean
arrival at FF in sign-off's timing. The flow's own timer put them over the
ECO's 20 ps margin, so the ECO left them with the two hold buffers of the
global route.

The slews over the limit lie on nets that case analysis holds in every mode
(the ``test_mode`` and ``scan_en`` trees and the MBIST flags, behind the
``INVx1_ASAP7_75t_R`` cells ``_30748_`` and ``rebuffer1426``). The flow's
timer leaves such nets out of its slew check, so neither repair nor the ECO
saw them.

The scan outputs now have an entry of ``output_ns = [0.0, 0.0]`` outside
shift, to match the constraints. Before that entry they had no output delay
there, which failed constrained. The sdc check was not run again after the
entry was added.

The first logic run failed crossings on 17 unlisted kinds. The configuration
now lists the synchronizers, the resets, the register port's held fields and
read data, the MBIST results and the scan inputs of the partitions, each
with its reason, and an entry for the span registers of the thread
sequencer in MBIST mode.

Drc, lvs and the other groups of sign-off were not run. The IR estimate was
not run again with the partitions at their sign-off power.
