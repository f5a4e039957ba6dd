Power and IR drop
=================

Blackcap-MDC runs from one supply, VDD at 0.7 V against VSS. The top level
``blackcap_mdc`` is fed from bumps above the die. Their current enters wide
M9 and M8 straps, passes down through M7 to the four partitions' M6 supply
pins and to the spine's M6 and M5 straps, and reaches the cells on the M1
and M2 rails. Sign-off judges the static drop on each rail of each level at
the power of the workload run. The figures are those of run r10, the last
whole run of both levels.

Supply plan
-----------

The bumps form a 5 x 5 array on a 50 um pitch, centred on the 265.32 um die,
so their centres lie at 32.66, 82.66, 132.66, 182.66 and 232.66 um in x and
in y. They alternate between VDD and VSS with VDD at the corners, which gives
13 VDD and 12 VSS bumps. Each pad is taken as 16 um across.

The M8 and M9 straps of each rail stand every 6.25 um, a pitch that divides
the bump pitch eight times, so every bump sees the same strap pattern. The
VDD straps stand 1.5625 um before each bump centre (west on M9, south on M8)
and the VSS straps as far past it, 1.125 um apart at their edges, just over
the wide-wire spacing of both layers. Two straps of the pad's own rail
therefore lie wholly under every pad in each direction. Sign-off feeds each
bump at points 1 um apart along both of its M9 straps under the pad: 16
points a strap, 32 a bump, 416 for VDD and 384 for VSS. The points stand for
the pad's vias, which land on all of that metal.

The M7 straps run at the pitch of the partitions' M6 pins, with a VDD strap
over the middle of every partition and its VSS strap 0.8 um before it.
Sign-off draws a partition's current at the middle of each of its supply
pins, and with M7 every 10.8 um those middles lay 2.9 um of M6 from the
nearest strap, which cost 9 mV of the 19.4 mV worst drop (run r09).

Inside the partition the M5 straps stand at a third of the M6 pitch. The
SRAMs take their supply from M4 stripes across their width, and with M5 at
5.4 um each stripe met one or two M5 straps, which left 0.758% of drop at the
SRAMs (run r04).

.. list-table:: Supply straps
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - gap VDD to VSS (um)
     - pitch of each rail (um)
     - placed
   * - both
     - M1, M2
     - horizontal
     - 0.018
     - 
     - row pitch
     - on the cell rows
   * - partition
     - M5
     - vertical
     - 0.12
     - 0.072
     - 1.8
     - from 0.3 um inside the core
   * - partition
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - from 0.513 um inside the core, the partition's supply pins (21 a
       rail)
   * - top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - from 0.3 um inside the core, outside the partitions
   * - top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - from 0.513 um inside the core, outside the partitions
   * - top
     - M7
     - vertical
     - 0.544
     - 0.256
     - 5.4
     - VDD over the middle of each partition
   * - top
     - M8
     - horizontal
     - 2.0
     - 1.125
     - 6.25
     - VDD 1.5625 um south of each bump row, VSS as far north
   * - top
     - M9
     - vertical
     - 2.0
     - 1.125
     - 6.25
     - VDD 1.5625 um west of each bump column, VSS as far east; the top's
       supply pins

Vias join M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, those from
M6 to M7 on a cut pitch of 0.078 um and from M8 to M9 on 0.114 um. The
partitions' M6 pins join the top's M7 straps on the 0.078 um cut pitch, and
every SRAM joins the M5 straps above it through its M4 stripes. The
partition's grid stops at M6, and the top routes no signal above M7, so M8
and M9 carry supply only.

Drop limits
-----------

The specification allows a static drop of 3% of the supply (21 mV) at 1.25
times peak power. It takes the workload run as the peak case, and a static
drop grows in proportion to the current, so at the workload's power the
limit is 3% / 1.25 = 2.4% (16.8 mV).

The levels are signed off apart. The partition's run feeds the partition
with ideal supplies on its M6 pins and finds the drop from the pins to its
cells. The top's run feeds the bump points, draws each partition's current
at its pins, and finds the drop from the bumps to those pins and to the
top's own cells. A cell inside a partition sees both drops, so the two
shares must add up to no more than 2.4%.

The split follows where the resistance lies. All of the block's current,
349.7 mA at the workload (run r10), enters at 25 bumps and crosses M9, M8
and M7 to pins that may lie up to 50 um from the nearest bump of their rail.
A partition's 70.4 mA enter over 21 pins a rail spread 5.4 um apart over
its whole area, so no cell lies more than 2.7 um from a pin of each rail.
The partition therefore takes 0.3% (2.1 mV) and the top the remaining 2.1%
(14.7 mV), and each level's sign-off limits hold its own share. In run r10
the partition used 80% of its share and the top 98% of its own.

Workload
--------

The power and the drop are taken from the bench run ``test=workload`` of
the top's testbench, at TT, in the functional mode. The partition's run
takes the activity of ``u_quad0`` from the same run. The bench first fills
the four store buffers through the fabric ports. It then sets every fabric
port reading and writing random words in every ``fab_clk`` cycle, and
queues 32 loads and 32 stores of 2 KB, eight of each to every quadrant, with
the request credits held back so that all streams start together. With the
credits released, the read half and the write half of the request link each
carry one beat a cycle, and the response link 0.997, until all 4,096 beats
have left. The bench then drains what the fabric wrote, reads back every
quadrant, checks the memory, exercises the TAP and runs two more 4 KB
transfers.

.. list-table:: Workload, bench run ``test=workload`` (run r10)
   :header-rows: 1

   * - figure
     - value
   * - run length
     - 7,869 ns, 8,398 ``core_clk`` and 3,147 ``fab_clk`` cycles
   * - streaming window
     - 2,048 read beats and 2,048 write beats in 2,048 cycles, all with
       both halves, response beats 0.997 a cycle
   * - fabric traffic
     - one read and one write a ``fab_clk`` cycle at each of the four
       ports for 1,952 cycles, from the queueing to the end of the streams

.. list-table:: Activity over the whole run (run r10)
   :header-rows: 1

   * - signal
     - toggles a ``core_clk`` cycle (mean of the bits)
     - fraction of time high
   * - ``core_clk``, ``fab_clk``
     - 2.000, 0.750
     - 0.50, 0.50
   * - ``noc_rd_valid``, ``noc_wr_valid``, ``noc_rsp_valid``
     - 0.0002, 0.0005, 0.0017
     - 0.244, 0.275, 0.244
   * - ``noc_rsp_data`` (256)
     - 0.493
     - 0.498
   * - ``noc_wr_data`` (256)
     - 0.137
     - 0.158
   * - ``ld_data`` at ``u_quad0`` (256)
     - 0.493
     - 0.498
   * - ``ld_valid``, ``st_out_valid`` at ``u_quad0``
     - 0.0164, 0.0021
     - 0.061, 0.069
   * - ``st_out_data`` at ``u_quad0`` (256)
     - 0.035
     - 0.034
   * - ``fab_q0_rd_en``, ``fab_q0_wr_en``
     - 0.0005, 0.0005
     - 0.783, 0.783
   * - ``fab_q0_wr_data`` (64), ``fab_q0_rd_data`` (64)
     - 0.188, 0.066
     - 0.497, 0.196
   * - all signals recorded in the partition (98,680)
     - 0.038
     - 
   * - all signals recorded at the top (157,397)
     - 0.157
     - 

The power is the mean over the whole run, of which the streams take 2,048
of 8,398 cycles (24%). The valid fractions of the network port show this.
The SRAMs' part does not depend on it, because their models charge a fixed
energy for every clock edge and their clocks run throughout.

Power by level
--------------

Each SRAM counts the power of its typical-only Liberty model plus the figure
that the specification gives it (1.8 mW for ``fakeregfile_128x64``, 3.0 mW
for ``fakeram_256x128`` and 4.0 mW for ``fakeram7_64x256``), which sign-off
adds to each instance. Rows marked *estimate* rest on these SRAM figures.

.. list-table:: Partition ``mdc_quadrant``, TT, ``test=workload`` (run r10)
   :header-rows: 1

   * - part
     - power (mW)
     - basis
   * - 8 ``fakeregfile_128x64``, Liberty
     - 32.65
     - estimate: 1.345 pJ an edge on each clock pin, one pin on
       ``core_clk`` and one on ``fab_clk``, and 0.129 mW of leakage each
   * - 8 ``fakeregfile_128x64``, 1.8 mW each
     - 14.40
     - estimate: the specification's figure
   * - sequential cells
     - 0.66
     - 
   * - combinational cells
     - 1.06
     - 
   * - clock network
     - 0.54
     - 
   * - total
     - 49.31
     - estimate, 70.4 mA at 0.7 V

.. list-table:: Top ``blackcap_mdc``, TT, ``test=workload`` (run r10)
   :header-rows: 1

   * - part
     - power (mW)
     - basis
   * - 4 ``mdc_quadrant`` at 49.31 mW
     - 197.24
     - estimate: the partition's own run
   * - tracker, ``fakeregfile_128x64``
     - 7.67
     - estimate: 5.87 Liberty, both clock pins on ``core_clk``, and 1.8
   * - descriptor queues, ``fakeram_256x128``
     - 6.00
     - estimate: 3.00 Liberty and 3.0
   * - store staging, 2 ``fakeram7_64x256``
     - 14.01
     - estimate: 6.01 Liberty and 2 x 4.0
   * - sequential cells
     - 10.50
     - 
   * - combinational cells
     - 4.91
     - 
   * - clock network
     - 4.45
     - 
   * - total
     - 244.78
     - estimate, 349.7 mA at 0.7 V

SRAMs make up 215.9 mW (88%) of the top's total, so the power and every drop
below are estimates until the macros have characterized models. Glitch power
is left out, because the activity comes from a simulation without cell
delays.

Drop by level
-------------

.. list-table:: Static drop at the workload's power
   :header-rows: 1

   * - level
     - rail
     - worst drop
     - limit
     - mean drop
     - run
   * - partition
     - VDD
     - 0.240% (1.68 mV)
     - 0.3%
     - 0.040 mV
     - r10
   * - partition
     - VSS
     - 0.241% (1.69 mV)
     - 0.3%
     - 0.041 mV
     - r10
   * - top
     - VDD
     - 1.774% (12.4 mV)
     - 2.1%
     - 3.91 mV
     - r10
   * - top
     - VSS
     - 2.063% (14.4 mV)
     - 2.1%
     - 5.10 mV
     - r10

.. list-table:: Both levels added, and scaled to 1.25 times peak power
   :header-rows: 1

   * - rail
     - top and partition at the workload
     - limit
     - at 1.25 times the workload's power
     - limit
     - run
   * - VDD
     - 2.013% (14.1 mV)
     - 2.4%
     - 2.517% (17.6 mV)
     - 3% (21 mV)
     - r10
   * - VSS
     - 2.304% (16.1 mV)
     - 2.4%
     - 2.880% (20.2 mV)
     - 3% (21 mV)
     - r10

The sum adds each level's worst node and is met at a real node on VSS, where
the top's worst node is a partition's pins. On VDD the top's worst node is
the tracker SRAM in the spine, and inside a partition the sum is 1.845%
(1.605% at the pins of ``u_quad1`` and 0.240% inside).

Worst nodes
-----------

Sign-off reports each node by its instance. For an SRAM or a partition the
location is the one that the report gives for the instance's supply
terminal. Partition locations are in the partition's own frame (R0), top
locations in the die's.

.. list-table:: Top, run r10
   :header-rows: 1

   * - rail
     - instance
     - location (um)
     - drop
   * - VDD
     - ``u_txn_tracker.u_entries.u_macro``
     - 156.480, 247.392
     - 12.41 mV (1.774%)
   * - VDD
     - ``u_quad1`` pins
     - 210.990, 194.649
     - 11.24 mV (1.605%)
   * - VDD
     - ``u_quad3`` pins
     - 210.990, 70.719
     - 10.98 mV (1.569%)
   * - VDD
     - ``u_quad0`` pins
     - 54.330, 194.649
     - 10.80 mV (1.543%)
   * - VDD
     - ``u_quad2`` pins
     - 54.330, 70.719
     - 10.74 mV (1.534%)
   * - VDD
     - worst cell, ``rebuffer10048``
     - 141.669, 84.510
     - 8.53 mV (1.219%)
   * - VSS
     - ``u_quad1`` pins
     - 210.990, 194.265
     - 14.44 mV (2.063%)
   * - VSS
     - ``u_quad3`` pins
     - 210.990, 71.103
     - 14.37 mV (2.052%)
   * - VSS
     - ``u_quad2`` pins
     - 54.330, 71.103
     - 14.33 mV (2.048%)
   * - VSS
     - ``u_quad0`` pins
     - 54.330, 194.265
     - 14.27 mV (2.039%)
   * - VSS
     - ``u_txn_tracker.u_entries.u_macro``
     - 156.480, 247.008
     - 13.99 mV (1.999%)
   * - VSS
     - worst cells, ``clock_hang_1`` among them
     - 144.045, 254.880
     - 11.49 mV (1.642%)

The partitions on the east side drop more than those on the west, and on
VDD the tracker SRAM at the north end of the spine drops most. The top's
worst cells lie in the spine beside the tracker (VSS) and at the north end
of the queue SRAM (VDD).

.. list-table:: Partition, run r10
   :header-rows: 1

   * - rail
     - instance
     - location (um)
     - drop
   * - VDD
     - ``g_sram[0].u_load.u_macro``
     - 18.944, 97.824
     - 1.68 mV (0.240%)
   * - VDD
     - ``g_sram[3].u_load.u_macro``
     - 77.704, 97.824
     - 1.58 mV (0.226%)
   * - VDD
     - ``g_sram[0].u_store.u_macro``
     - 18.944, 17.736
     - 1.55 mV (0.222%)
   * - VDD
     - worst cell, ``clock_hang_7``
     - 63.774, 47.790
     - 1.23 mV (0.176%)
   * - VSS
     - ``g_sram[3].u_load.u_macro``
     - 77.704, 97.440
     - 1.69 mV (0.241%)
   * - VSS
     - ``g_sram[3].u_store.u_macro``
     - 77.704, 18.120
     - 1.56 mV (0.223%)
   * - VSS
     - ``g_sram[0].u_load.u_macro``
     - 18.944, 97.440
     - 1.53 mV (0.219%)
   * - VSS
     - worst cell, ``clock_hang_4``
     - 64.314, 48.060
     - 1.45 mV (0.207%)

Inside the partition the SRAMs at the ends of both rows drop most, and the
worst cells are hang buffers of the clock tree near the middle of the
core.

How the top's grid came to this
-------------------------------

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps, feed
     - partitions counted at
     - VDD
     - VSS
     - run
   * - 1.6 um at 21.6 um, 9 bumps on no strap crossing of their rail
       (estimate at placement)
     - 24.86 mW
     - 7.08%
     - 7.27%
     - r05
   * - 2.0 um at 10 um, four crossings under each pad (estimate at
       placement)
     - 24.86 mW
     - 1.06%
     - 1.50%
     - r05
   * - as above, sign-off on the routed top
     - 49.22 mW
     - 3.48%
     - 3.80%
     - r07
   * - 2.0 um at 6.25 um, fed along every strap under the pad, M7 at
       10.8 um
     - 49.31 mW
     - 2.77%
     - 3.06%
     - r09
   * - as above, M7 at 5.4 um with a VDD strap over each partition
     - 49.31 mW
     - 1.77%
     - 2.06%
     - r10
   * - as above, with the partition's SRAMs clocked ahead (run r11)
     - 49.01 mW
     - 1.78%
     - 2.06%
     - r12

The estimates of run r05 counted the partitions at their placed power
without clock trees, half of what their own sign-off runs later gave.

Runs and what is not covered
----------------------------

The closing run r12, on the layouts of run r11, gave 49.01 mW and a drop of
0.241% for the partition, and 243.31 mW with 1.78% on VDD and 2.06% on VSS
(14.39 mV) for the top. The breakdowns, activities and worst nodes in the
sections above are those of run r10, the layouts before the SRAM clock
change, and were not redone for r12.

The partition's figures come from its whole sign-off run in run r10, which
ended in SIGNOFF PASS. The top's come from its run in the fresh clone of
commit ``133ed50`` (run r10), where the levels check passed and each copy
counted at the 49.31 mW of the partition's own run. The top's run on the
working build in run r10 failed its levels check and counted each partition
at the power of its Liberty view, which carries none (47.5 mW in all), so
its drops of 1.48% and 1.81% are not the top's figures.

The following were not run or not judged:

- A power window over the streams alone. Sign-off can limit the activity to
  a window (``from_ns`` and ``to_ns`` under ``[power]``), which the
  configuration does not set. Only the cells' part (19.86 mW at the top and
  2.26 mW in each partition) would change.
- MBIST mode. It switches the fabric-side clocks of the 32 partition SRAMs
  to ``core_clk``. By the SRAM models alone this adds 57.4 mW
  (32 x 1.345 pJ x 1.33 G edges a second more), which brings the total to
  1.23 times the workload's power before the savings of the logic held in
  reset (at most the 28.9 mW of all cells). Whether MBIST mode counts as
  the peak case is open, and no power or drop has been run in it.
- Dynamic drop. Only the static drop is analysed.
- Current density. Sign-off writes the current of every grid segment but
  judges none. The largest segment currents were 4.76 mA (VDD) and
  4.41 mA (VSS) at the top and 0.51 mA in the partition (run r10). No
  electromigration check has been run on them.
