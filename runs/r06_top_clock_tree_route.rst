Top clock tree and global route
===============================

The top's clock trees were built on the placement of *Top floorplan and IR
drop*, with the routed partition's views. The tree balances each partition's
clock pin by the insertion delay that its view gives (about 250 ps of
``core_clk`` at SS), so the pins are reached about 250 ps before the top's
own registers. The spine SRAMs' clock pins were hung on leaf nets of the
register tree, 7 to 10 um from their drivers.

The first trees were built on the views of the placed partition, whose clock
pins carry the load of all its flops, and those pins saw slews of 380 to
645 ps. With the routed views the largest slew at a register is 44 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - latency at SS (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``core_clk``
     - 7,068
     - 423.1 to 461.2
     - 38.2
     - 26.8
   * - ``fab_clk``
     - 336
     - 572.7 to 585.0
     - 12.2
     - 6.7
   * - ``jtag_tck``
     - 52
     - 229.6 to 232.2
     - 2.6
     - 3.3

The 632 registers of the network port lie within 28.8 ps of their mean
arrival at SS (33.0 ps from first to last), 19.1 ps at TT and 14.2 ps at FF,
against sign-off's 30 ps. These figures are on estimated wires. A limit on
skew in the tree builder (20 ps, then 8 ps) built the same tree and was
dropped.

Repair after the tree added 2,236 hold buffers. Slack after repair, on
estimated wires, with 5% derates:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - func
     - +41.4
     - +161.2
     - +19.2
     - +9.6
   * - mbist
     - +41.4
     - +161.2
     - +19.2
     - +9.6
   * - capture
     - +41.4
     - +161.2
     - +19.2
     - +9.6
   * - shift
     - +1,222.5
     - +1,459.9
     - +19.2
     - +9.6

TNS is 0 in every mode and corner. Hold at FF meets the repair margin of
10 ps to within 0.4 ps.

Global route
------------

Global routing of this floorplan ends with congestion, and the stage stops
before its repair and before saving. The first routes overflowed by 151,168
tracks and the last pass by 24,272 tracks on 19,430 gcell edges. The tightest
gcell, at the east die edge (244.0, 96.9 um), asks for three times what
detailed routing can fill, and 6.2% of the die asks for more than it can.
Beside the staging SRAMs (x 98.0 to 115.7 um, y 89.5 to 159.0 um) 2,747 nets
must cross an edge that holds 2,581 tracks. The map of this route::

    result congestion_map: 12341 congested gcell edges, most overflow 26 tracks in a gcell, build/top/congestion.png

``make congestion-top`` draws it over the die. The congestion lies in three
places:

* the spine beside the staging SRAMs (x 98 to 116 um, y 85 to 175 um), where
  the response bus to the lower partitions, their store buses and the
  staging SRAMs' own pins all pass on M3 and M5. The SRAMs take M1 to M4
  over the rest of the spine's width.
* the die edge beside each partition. A fabric port's buffer can only stand
  in the channel, since the 2 um between a partition and the die edge holds
  no rows, so each fabric net runs along that strip twice. At an adjustment
  of 0.10, 338 nets must cross the strip beside ``u_quad0``, which holds 210
  tracks.
* the 2 um gap between the staging SRAMs and the eastern partitions at the
  channel's mouth. The data SRAM spans the channel's height, so the spine
  logic that placement put into the east half of the channel (3,234 cells)
  reaches the spine through that gap.

The table below lists trials on the same netlist. Those with the 2 um edge
were routed from the same clock tree, and the others were run from the
floorplan. The edge is the space between a partition and the west or east die
edge.

.. list-table::
   :header-rows: 1

   * - edge (um)
     - spine (um)
     - layer adjustment
     - die (um)
     - overflow, last pass (tracks)
     - congestion total
   * - 2
     - 52
     - 0.25
     - 249.32
     - 24,272
     - 37,015
   * - 2
     - 52
     - 0.10
     - 249.32
     - 8,066
     - 11,913
   * - 2
     - 52
     - 0
     - 249.32
     - 4,615
     - 4,303
   * - 6
     - 52
     - 0.25
     - 257.32
     - 14,828
     - 26,109
   * - 6
     - 52
     - 0.10
     - 257.32
     - 3,642
     - 8,711
   * - 6
     - 52
     - 0.05
     - 257.32
     - 1,961
     - 2,711
   * - 6
     - 52
     - 0
     - 257.32
     - 678
     - 602
   * - 6
     - 60
     - 0.10
     - 265.32
     - 184
     - 199

A 6 um edge takes the fabric ports' buffers into rows beside their pins and
clears the die edges. A smaller adjustment clears most of the spine, but with
the 52 um spine some overflow is left even with no adjustment at all, beside
the staging SRAMs and in the gaps at the spine's east side. With a 60 um
spine only the 2 um gap between the data SRAM and the eastern partitions at
the channel's mouth overflows. The maps of the second and the last of these
trials are ``build/top/congestion_trial_edge6.png`` and
``build/top/congestion_trial_edge6_spine60.png``.

The settings keep the 2 um edge, the 52 um spine and the adjustment of 0.25
until the floorplan is decided, so detailed routing, fill, the GDS and the
timing on extracted wires were not run.
