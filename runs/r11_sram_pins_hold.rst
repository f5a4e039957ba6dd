Supply vias at the SRAM pins and hold padding on the SRAM inputs
================================================================

Both levels were rebuilt from synthesis with three changes: the GDS merge
writes the kit's layout-less macros as empty cells, the power grid takes out
supply vias next to macro signal pins, and the partition clocks its SRAMs
ahead of the registers that launch into them, with the kit's hold cells freed
for hold repair.

DRC markers at the SRAM pins
----------------------------

Run r10's top drc failed on ten M4.S.2 markers (horizontal M4 spacing under
40 nm). The r10 record placed some of them at the top's own SRAMs and blamed
the partition's router for the rest. Both claims were wrong. All ten markers
of r10, in its clean clone and in the working build, lie inside ``u_quad1``
and ``u_quad2`` at the pin edge of ``g_sram[3].u_store`` (partition
x 73.548 and 73.579). The report's note lists the three SRAM masters as black
boxes, so the merge was not the cause.

The partition's GDS at (73.56, 11.976) holds these M4 shapes:

.. code-block:: text

   40/0 73.365 11.952 73.548 11.976 mdc_quadrant   signal wire onto the pin
   40/0 73.579 11.964 73.625 11.988 VIA_VIA45      supply via on the stripe
   50/0 73.512  1.176 73.632 114.384 mdc_quadrant  M5 supply strap

The M5 strap of the core grid crosses the SRAM's pin edge. The macro grid
drops a via wherever a strap crosses one of the SRAM's M4 supply stripes,
and the kit's abstract starts those stripes 48 nm inside the pin edge. That
via's M4 enclosure starts 55 nm inside, 31 nm from the signal pin next to
it. No routing shape reaches deeper into an SRAM than its 24 nm pin (checked
on ``build/quad/final.odb`` for every wire and M1 to M4 via of every SRAM
net).

The power grid now takes out every supply via within 40 nm of a macro's
signal pin (``power(pin_clearance)``), 100 in the partition and 170 at the
top. Each stripe keeps its vias at the other straps. The floorplan check
that CI runs (``make check-quad``) gained ``supply_clear_of_pins``. On the
placement of r10 it failed:

.. code-block:: text

   FAIL  supply_clear_of_pins: M4 supply shapes within 40 nm of a macro signal pin: 76
         {g_sram\[3\].u_load.u_macro VDD at 73.579 111.241} ...

and it passes on the new placement with 0.

The merge also writes ``fakeregfile_128x64``, ``fakeram_256x128`` and
``fakeram7_64x256`` as empty cells. Before, each held the pins and
obstructions that the DEF reader made from its LEF. A top drc run on the old
layout with empty macro cells (``--only drc,lvs``) still gave the same ten
markers, as expected from the cause above.

Hold padding on the SRAM inputs
-------------------------------

Hold repair had added 3,015 buffers to the partition (1,915 BUFx2 and 1,093
BUFx4). Read by endpoint, 1,577 of them padded the load SRAMs' write inputs,
556 the store SRAMs' write inputs and 81 the load SRAMs' read inputs. The
worst paths showed the cause. An SRAM input needs 50 ps of hold, and the
SRAM clock pins hung one level above the nearest leaf net, through a buffer
beside the tree's driver whose wire to the pin was long. At FF the load
SRAMs were clocked 44 ps after the registers that launch into them:

.. code-block:: text

   launch  u_load_xbar.sram_wr_row[21]/CLK           99.98
   capture g_sram[0].u_load.u_macro/wclk            144.39  (clock_hang_0, 20.75 ps of wire)
   library hold time                                 50.00
   padding on the path: eight BUFx2, slack +52.4 after repair

The paths into the SRAMs had 240 ps of setup to spare at SS, and the paths
out of them 155 ps, so the SRAM clocks can move earlier.

The changes, in the partition's settings and the clock tree script:

* The SRAM clock pins on ``core_clk`` (load SRAM ``wclk``, store SRAM
  ``rclk``) hang on the root buffer's output, through a BUFx8 placed beside
  the pin.
* The two clock muxes (fabric side of the SRAMs) take their inputs from the
  clock ports through a buffer beside the port, and the mux is an AO22x2.
* Hold repair may use ``HB1xp67`` to ``HB4xp67``, freed for that step alone.

A first attempt placed the new SRAM clock buffers beside the root buffer.
Their long wires then gave the SRAM pins 105 ps of slew, and the SRAMs were
still clocked 10 ps after the launching registers, with 1,127 hold cells.
Placing the buffer beside the pin gave the table below.

.. list-table:: Partition before and after (flow reports, then sign-off)
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - hold cells
     - 3,015 buffers
     - 953 (947 hold cells, 6 buffers)
   * - utilization placed (``make check-quad``)
     - 46.2%
     - 46.23%
   * - utilization routed (sign-off ``utilisation_pct``)
     - 48.92%
     - 47.35%
   * - placed cells, cell area (sign-off)
     - 22,030, 2,902.2 um2
     - 19,961, 2,734.1 um2
   * - setup WNS at SS, every mode but shift (flow)
     - +52.7 ps
     - +95.5 ps
   * - hold WNS at FF, every mode (flow)
     - +9.0 ps (mbist +6.2)
     - +8.4 ps
   * - setup at SS, func, capture and mbist (sign-off)
     - +58.2 ps
     - +106.9 ps
   * - setup at SS, shift (sign-off)
     - +4,382.7 ps
     - +4,363.8 ps
   * - hold at FF, every mode (sign-off)
     - +7.6 ps
     - +10.0 ps
   * - power at the workload (sign-off, TT)
     - 49.31 mW
     - 49.01 mW
   * - IR drop (sign-off)
     - 0.241%
     - 0.241%

The partition's whole sign-off run on the rebuilt layout passed 28 checks
and failed only record, since its figures moved. Mutants reached 28 of 30.
Its own drc draws 36 of 120 windows, so ``supply_clear_of_pins`` is the check that covers every
SRAM pin edge.

Of the 953 hold cells, 723 now pad paths to registers: 259 on
``u_load_xbar.in_data`` from the ``ld_*`` ports, whose budget lets the data
change at the mean clock arrival, and 107 on ``u_store_xbar.extract_data``
from the store SRAMs, whose earlier clock now brings their read data earlier.
Only 228 pad SRAM inputs, 185 of them on the store SRAMs' write side, which
the fabric clock drives through the clock mux and its buffer, still about
47 ps after the fabric registers at FF.

The top
-------

The top was rebuilt on the new partition views. Its flow reports setup
+2.2 ps at SS and hold +9.7 ps at FF after the routed ECOs, against +17.7 ps
and +9.8 ps before. The worst setup paths are the network response inputs
(``noc_rsp_data`` into ``u_noc_port.rsp_data_q``), which carry four BUFx4 of
hold padding from the routed hold ECO. ``make flat-timing`` passed 19 of 19,
with setup +7.1 ps at SS (+21.1 ps in r10) and +110.7 ps at TT, and hold
+15.4 ps at TT and +9.7 ps at FF (+9.0 ps in r10). ``make clock-report`` puts the 633 network port registers
-3.6 to +20.7 ps about their mean at SS.

The top's whole sign-off run on this build (begun, by an accident of the
order of runs, before the partition's own run had ended) gave these figures.
Its drc passed with no marker in its 146 windows and failed only on the
pending row for the old markers, which this commit's parent then took out.
It failed levels, since the partition's run had failed record, and record,
since the figures moved.

.. list-table:: Top before and after (sign-off)
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup at SS
     - +23.9 ps
     - +4.6 ps
   * - hold at FF
     - +7.3 ps
     - +9.7 ps
   * - M4.S.2 markers in the sampled windows
     - 10
     - 0
   * - power at the workload
     - 244.8 mW
     - 243.4 mW
   * - IR drop (VDD, VSS)
     - 1.77%, 2.06%
     - 1.78%, 2.05%
   * - mutants
     - 27 of 30
     - 29 of 30

The top's setup margin fell from +23.9 to +4.6 ps. The partition's new views
changed the top's clock tree and repair, and its worst paths are now the
network response inputs, padded for hold at FF by four BUFx4 that cost
166 ps at SS. That margin was not recovered here.

A rebuild of the same commit in a fresh clone (run r12) made the same
partition and the same top up to detailed placement, but the top's setup
repair after the clock tree took other steps from its second pass on
(470 against 438 cells resized), so the two top layouts differ. The thread
count was pinned at four in both. Run r12 gives the figures of its own
layout.
