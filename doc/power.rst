Power and IR drop
=================

Blackcap-MDC runs from one supply, VDD at 0.7 V against VSS. The top level
``blackcap_mdc`` is fed from bumps above the die. Their current enters wide
M9 and M8 straps, passes down through M7 to the M6 supply pins of the four
``mdc_quadrant`` partitions and to the spine's M6 and M5 straps, and reaches
the cells on the M1 and M2 rails. Sign-off judges the static drop on each
rail of each level at the power of that level's workload run, counted over
the window in which every stream of the run is at full rate. The figures are
those of run r14, the run of record for release 1.2, at TT, unless a row
names another run.

Supply and grid
---------------

The bumps form a 5 x 5 array on a 50 um pitch, centred on the 265.32 um die,
so their centres lie at 32.66, 82.66, 132.66, 182.66 and 232.66 um in x and
in y. They alternate between VDD and VSS with VDD at the corners, which gives
13 VDD and 12 VSS bumps. Each pad is taken as 16 um across.

Each rail has an M8 and an M9 strap every 6.25 um, a pitch that divides the
bump pitch eight times, so every bump sees the same strap pattern. The VDD
straps are centred 1.5625 um before each bump centre (west on M9, south on
M8) and the VSS straps as far past it, 1.125 um apart at their edges, which
is just over the wide-wire spacing of both layers. Two straps of the pad's
own rail therefore lie wholly under every pad in each direction. Sign-off
feeds each bump at points 1 um apart along both of its M9 straps under the
pad, 32 points a bump, 416 for VDD and 384 for VSS. The points stand for the
pad's vias, which must land on all of that metal.

Sign-off draws a hardened block's current at the middle of each of its
supply pins. The partition's M6 pins run across its whole width, so all of
its current enters the top along one vertical line through its middle. From
each pin the current climbs one M6 to M7 via stack and runs along an M7
strap to the nearest M8 strap of its rail. The top's M7 straps stand in
VDD and VSS pairs every 5.4 um over the whole die, placed by that line. In
the routed top the VDD strap covers the line of the west partitions
(``u_quad0`` and ``u_quad2``), from 0.144 um west of it to 0.400 um east,
and the VSS strap ends 0.400 um west of it. The 156.66 um between the west
and the east lines is not a multiple of 5.4 um, so the east partitions see
the pair 0.06 um further west. In run r12 the VSS strap ended 0.528 um
before the line.

The partition's M6 pins stand every 2.7 um, 42 to a rail, where run r12
had them every 5.4 um, so each pin carries half the current. Estimates on
the placed databases, with each partition at 64 mW, gave the reason. With
pins every 5.4 um the path from the pin middles through M7 took 0.9 points
of the top's 2.6% in MBIST mode, and pins every 2.7 um brought the top's VSS
drop there from 2.62% to 2.03% and the partition's own from 0.24% to 0.16%.
M7 pairs every 2.7 um would have given 1.85%, but they lengthened the
longest ``core_clk`` arrival at SS from 495 to 523 ps and left setup at
-0.3 ps.

The top's M5 pairs are placed from the tracker SRAM's pin edge, 1.0 um
inside it, which keeps them clear of every spine SRAM's pin edge. Counted
from the core's edge they moved with the partitions' width, and in a build
whose partitions were 0.2 um wider a pair lay 0.06 um inside the tracker's
pin edge. The supply vias beside its signal pins were then taken out, and the
tracker's VSS drop rose from 14.3 to 18.8 mV.

Inside the partition the M5 straps stand every 1.8 um. The SRAMs take their
supply from M4 stripes across their width, and with M5 at 5.4 um each stripe
met one or two M5 straps, which left 0.758% of drop at the SRAMs in run r04.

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
     - first strap centred 0.3 um inside the core
   * - partition
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 2.7
     - first strap centred 0.513 um inside the core, the partition's supply
       pins (42 a rail)
   * - top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - first strap centred 1.0 um inside the tracker SRAM's pin edge,
       outside the partitions
   * - top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - first strap centred 0.513 um inside the core, outside the
       partitions
   * - top, over the tracker SRAM and its 2 um halo
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - in place of the spine's M5, a pair across the middle of the SRAM's
       supply stripes (VSS 0.096 um west of it, VDD as far east)
   * - top, over the tracker SRAM and its 2 um halo
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 2.7
     - in place of the spine's M6, joined to the M5 pairs below and the M7
       straps above
   * - top
     - M7
     - vertical
     - 0.544
     - 0.256
     - 5.4
     - VSS centred 0.672 um west and VDD 0.128 um east of the west
       partitions' pin middles
   * - top
     - M8
     - horizontal
     - 2.0
     - 1.125
     - 6.25
     - VDD centred 1.5625 um south of each bump row, VSS as far north
   * - top
     - M9
     - vertical
     - 2.0
     - 1.125
     - 6.25
     - VDD centred 1.5625 um west of each bump column, VSS as far east,
       the top's supply pins

Vias join M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, those from
M6 to M7 on a cut pitch of 0.078 um and from M8 to M9 on 0.114 um. The
partitions' M6 pins join the top's M7 straps on the 0.078 um cut pitch, and
every SRAM joins the M5 straps above it through its M4 stripes. The
partition's grid stops at M6, and the top routes no signal above M7, so M8
and M9 carry supply only.

Drop limits
-----------

The specification allows a static drop of 3% of the supply (21 mV) at 1.25
times peak power. A static drop grows in proportion to the current, so at
the peak the limit is 3% / 1.25 = 2.4% (16.8 mV).

The levels are signed off apart. The partition's run feeds ideal supplies
at its M6 pins and finds the drop from the pins to its cells. The top's run
feeds the bump points, draws each partition's current at its pins, and
finds the drop from the bumps to those pins and to the top's own cells. A
cell inside a partition sees both drops, so the two shares must add up to
no more than 2.4%.

The split follows where the resistance lies. All of the block's current
enters at 25 bumps and crosses M9, M8 and M7 to pins that may lie up to
50 um from the nearest bump of their rail. A partition's current (77.2 mA
at its peak) enters over 42 pins a rail, 2.7 um apart over its whole area,
so no cell lies more than 1.35 um from a pin of each rail. The partition
therefore takes 0.3% (2.1 mV) and the top the remaining 2.1% (14.7 mV), and
each level's sign-off limit holds its own share.

Workloads and their windows
---------------------------

Each level takes its power from the run ``test=workload`` of its own
testbench, counted only between the times that the run prints as
``peak_from_ns`` and ``peak_to_ns``. *Blackcap-MDC testbenches* (Peak window
of the workload, Partition runs) describes both runs and their checks.

At the top the run queues eight loads and eight stores of 2 KB for each
quadrant, keeps every fabric port reading and writing on every edge, and
then releases the network credits so that all streams start together. The
window starts at the last of the first beats of the 20 streams (read
requests, responses and write beats of each quadrant, reads and writes of
each fabric port) and ends at the first of their last beats. The run fails
when the window is shorter than 1,000 ``core_clk`` cycles, when a quadrant's
stream falls below 0.09 beats a cycle in it, or when a fabric port accepts
fewer than 0.9 transfers a cycle.

The partition's bench fills both buffers, then sends a response beat and a
drain command in every ``core_clk`` cycle and a fabric read and write in
every ``fab_clk`` cycle. Its window starts 64 cycles after the streams and
lasts exactly 4,096 ``core_clk`` cycles, and the run fails when any rate in
it is below 1.

.. list-table:: Full-rate windows, runs r13 and r14 (equal)
   :header-rows: 1

   * - level
     - figure
     - value
   * - top
     - window
     - 4426.5 to 5961.3 ns, 1,639 ``core_clk`` and 614 ``fab_clk`` cycles
   * - top
     - read requests, write beats and responses per ``core_clk`` cycle
     - 1.000, 1.000, 0.999
   * - top
     - read requests, responses and write beats per ``core_clk`` cycle,
       each quadrant
     - 0.234 to 0.273
   * - top
     - reads and writes accepted per ``fab_clk`` cycle, each fabric port
     - 1.000, 1.000
   * - partition
     - window
     - 1554.124 to 5392.076 ns, 4,096 ``core_clk`` and 1,536 ``fab_clk``
       cycles
   * - partition
     - ``ld_valid`` and ``st_out_valid`` per ``core_clk`` cycle
     - 1.0000, 1.0000
   * - partition
     - fabric reads and writes accepted per ``fab_clk`` cycle
     - 1.0000, 1.0000

Each partition counts at the top with the power of its own window, in which
its load and store streams run at one beat a cycle. In the top's window the
network carries one response beat and one write beat a cycle for all four
quadrants together, about a quarter of a beat a cycle for each, so the four
partitions' sum is above what they draw there.

Power and drop at the peak
--------------------------

Each SRAM counts the power of its typical-only Liberty model plus the
figure that the specification gives it (1.8 mW for ``fakeregfile_128x64``,
3.0 mW for ``fakeram_256x128`` and 4.0 mW for ``fakeram7_64x256``), which
sign-off adds to each instance in every mode. Internal, switching and
leakage power below are Liberty's and leave those figures out.

.. list-table:: Power and drop at the peak, TT, release 1.1 (run r13) against release 1.2 (run r14)
   :header-rows: 1

   * - figure
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - power
     - 60.46 mW
     - 54.01 mW
     - 293.09 mW
     - 258.36 mW
   * - internal, switching and leakage power
     - 38.35, 6.67 and 1.03 mW
     - 31.96, 6.62 and 1.03 mW
     - 28.79, 9.14 and 0.54 mW
     - 20.06, 8.91 and 0.54 mW
   * - SRAMs, Liberty and the specification's figures
     - 32.94 and 14.40 mW
     - 26.49 and 14.40 mW
     - 14.87 and 12.80 mW
     - 6.35 and 12.80 mW
   * - partitions
     -
     -
     - 241.82 mW
     - 216.06 mW
   * - worst drop, VDD
     - 0.210% (1.47 mV)
     - 0.169% (1.18 mV)
     - 1.83% (12.80 mV)
     - 1.87% (13.10 mV)
   * - worst drop, VSS
     - 0.182% (1.28 mV)
     - 0.150% (1.05 mV)
     - 2.04% (14.30 mV)
     - 2.07% (14.51 mV)
   * - limit, and the release 1.2 target
     - 0.3%
     - 0.3%, 0.25%
     - 2.1%
     - 2.1%, 1.90%

SRAM clock gating
-----------------

The kit's SRAM views charge about 1.345 pJ on every rising and falling edge
of ``wclk``, ``rclk`` and ``clk``, with no condition on the enable, so an
SRAM port clocked without an access costs as much as one that is used. In
release 1.2 each SRAM port is clocked through a gate that its access in the
cycle opens (*Blackcap-MDC design specification*, section SRAM clock gates).
At the peak every load SRAM is written and every store SRAM read in each
``core_clk`` cycle, so the saving comes from the fabric ports, each of which
touches one of its four SRAMs in a ``fab_clk`` cycle, and at the top from
the staging and queue SRAMs, which the peak window hardly uses. The tracker
SRAM is read and written in almost every cycle of the window, so its gates
save little there.

The tables give each level's own cells, summed from the sign-off power
table by ``scripts/power_breakdown.py``. The specification's SRAM figures
and, at the top, the partitions come on top of them.

.. list-table:: Partition at the peak by group, TT (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
     - change
   * - SRAM macros (Liberty)
     - 32.94
     - 26.49
     - -6.44
   * - SRAM clock gates
     - 0
     - 0.13
     - +0.13
   * - clock tree
     - 1.64
     - 1.50
     - -0.13
   * - hold cells
     - 0.13
     - 0.26
     - +0.14
   * - other cells
     - 11.35
     - 11.22
     - -0.13
   * - total of the cells and macros
     - 46.06
     - 39.61
     - -6.44

.. list-table:: Top at the peak by group, its own cells, TT (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
     - change
   * - SRAM macros (Liberty)
     - 14.87
     - 6.35
     - -8.53
   * - SRAM clock gates
     - 0
     - 0.03
     - +0.03
   * - clock tree
     - 4.51
     - 4.72
     - +0.21
   * - hold cells
     - 1.31
     - 0.59
     - -0.72
   * - other cells
     - 17.78
     - 17.81
     - +0.03
   * - total of the cells and macros
     - 38.47
     - 29.50
     - -8.96

The four partitions add 216.06 mW (four at 54.01 mW) against 241.82 mW, and
the specification's SRAM figures 12.80 mW at both releases. At the top the
staging SRAMs saved most: a beat goes straight to the network port while the
staging is empty, so in the peak window they are hardly accessed.

The partition's hold cells grew, because the fabric-side SRAMs, clocked
through the clock mux and then their gates, are clocked after the fabric
port's registers, and their inputs take hold cells. At the top the hold
cells fell with the network inputs' repair (see *Blackcap-MDC design
specification*, section Clock trees, and run r14).

A cell inside a partition sees the partition's drop on top of the top's
drop at that partition's pins, and the two added must stay within 2.4%.
At the peak the top's drop at the partitions' pins is at most 1.49% on VDD
(``u_quad1``) and 1.75% on VSS (``u_quad2``), so a cell inside a partition
sees at most 1.66% and 1.90%.

In release 1.2 the top's worst node at the peak was the tracker SRAM at the
north end of the spine, with 13.10 mV on VDD and 14.51 mV on VSS (1.87% and
2.07%, run r14). The tracker is read and written in nearly every cycle of
the window, so its gates save little, and it took its supply through its M4
stripes from the one or two M5 pairs of each rail that crossed its 8.36 um
width, up to 2.9 um of M4 from where sign-off feeds each stripe. It now has
M5 and M6 pairs of its own every 2.7 um (see Supply and grid), and in run r15
its drop is 10.01 mV and 10.03 mV (1.43% on each rail). The top's worst
nodes at the peak are again the partitions' pins, 1.49% on VDD (``u_quad1``)
and 1.75% on VSS (``u_quad2``), which meets the 1.90% target of release
1.3. The top's power at the peak is 258.18 mW, with its 609 spare cells and
645 hold cells (run r15).

Release 1.4 changes the top in metal alone, so its cells, grid and hold
cells are release 1.3's. The 15 spare gates that the change puts to use
switch only on register accesses and the rare link error, and the
partition's SPEF now comes from sign-off's extraction. In run r16 the top
draws 258.17 mW at the peak, 202.64 mW in MBIST mode and 103.34 mW in
shift, and its worst drop is 1.49% on VDD and 1.75% on VSS at the
partitions' pins, as in run r15. The partition draws 54.01 mW, 41.16 mW and
21.29 mW, with at most 0.169% of drop.

Test modes
----------

The power and drop of MBIST, scan shift and scan capture are measurements,
not sign-off verdicts. Each level has one configuration for each mode, named
``LEVEL_MODE_power`` (for example ``mdc_quadrant_mbist_power`` or
``blackcap_mdc_capture_power``). Each shares the sign-off settings and
limits of its level and differs only in its ``[power]`` table, which names
the mode, the run and its window.

Run all of them with ``make test-power``. It measures the partition in each
mode with ``--only power,ir``, then writes the partition's power of each mode
for the top, and then measures the top in each mode. Each run has its own
output folder. With ``-j 4`` each partition run took 6 to 11 minutes and
each top run 11 to 14 minutes. A run whose drop breaks its limit stops the
target, and ``make -k test-power`` carries on with the other modes.
``SIGNOFF_JOBS`` sets the ``-j`` of each run (4 by default).

.. list-table:: Files written by ``make test-power`` (``MODE`` is ``mbist``, ``shift`` or ``capture``)
   :header-rows: 1

   * - file
     - written by
     - contents
   * - ``build/testpower/mdc_quadrant_MODE_power/report.json``
     - the partition's run
     - power and drop of the partition in that mode
   * - ``build/testpower/blackcap_mdc_MODE_partition.toml``
     - ``scripts/partition_power.py``
     - ``macro_mw.mdc_quadrant`` under ``[power]``, the ``power_mw`` of the
       report above, with that report's path and sha256, the commit and
       whether the working tree differed from it
   * - ``build/testpower/blackcap_mdc_MODE_power/report.json``
     - the top's run
     - power and drop of the top in that mode

The top's configuration of each mode includes the generated file of its
mode. A top run that named the partition only by the report of a
``--only power,ir`` run counted each partition at 0 mW, so the partition's
power is stated as ``macro_mw``, and no figure is typed in by hand. Without
the generated file the top's run stops with ``SIGNOFF ERROR``. After a run,
check that the top's ``macro_power_mw`` includes four times the partition's
figure.

The script removes the last generated file and exits with 1, writing
nothing, when the report is missing or cannot be read, is of another design,
has a power check that did not pass, is from another mode, has no
``power_mw``, or lists an input whose content has changed since the run.
The inputs are the partition's DEF and netlist, its RTL, constraints and
testbench, so the last rule keeps a figure from an older build out of the
top's run. To see the script refuse a report, give it
the report of a shift run as MBIST:

.. code-block:: sh

   python3 scripts/partition_power.py --report tests/cases/partition_power_shift_report.json \
       --design mdc_quadrant --mode mbist --out build/testpower/bad_input.toml

It must print ``the power check is from mode shift, not mbist`` and exit
with 1.

In MBIST mode the fabric-side ports of the 32 partition SRAMs run on
``core_clk``, and the functional logic is held in reset. The window runs
from ``mbist_from_ns`` to ``mbist_to_ns`` of the run ``test=mbist``. In the
partition's bench it spans the first two full MBIST runs (52.1 to 3990.3 ns,
each done 2,050 ``core_clk`` edges after its start), and in the top's it
runs from the Update-IR of the last MBIST_RUN to the probe that finds the
MBIST done (2176.8 to 4538.0 ns, done after 2,807 ``core_clk`` cycles).

In shift both clocks run at 10 ns with ``test_mode`` and ``scan_en`` high
and random data on every chain. The window runs from ``shift_from_ns`` to
``shift_to_ns``. The partition's run ``+test=shift +period_ns=10
+fab_period_ns=10`` shifts 2,400 cycles (225.7 to 24230.7 ns), and the top's
run ``+test=shift +netlist`` shifts 2,048 cycles and checks that each of
the top's own 28 chains repeats its ``scan_in``.

The testbenches have no capture test, so no run loads the chains and then
pulses the clocks at speed with ``scan_en`` low. The capture configurations
therefore take the full-rate window of each level's ``test=workload`` run
(``peak_from_ns`` to ``peak_to_ns``) and read it with the capture
constraints, which hold ``test_mode`` high and ``scan_en`` low with every
clock at its functional period. ``test_mode`` only takes the resets past
their synchronizers, and the resets stay released in the window, so the
activity is one that the logic can have in capture mode. It is not the
activity of capture cycles after a shift. A capture from random scan data
can switch more flops than the functional peak does, so the capture figure
is no upper bound on capture power.

.. list-table:: Test modes, TT, release 1.1 (run r13) against release 1.2 (run r14)
   :header-rows: 1

   * - level
     - mode
     - power, 1.1
     - power, 1.2
     - of the 1.2 peak
     - worst drop, 1.1
     - worst drop, 1.2 (VDD, VSS)
   * - partition
     - functional peak
     - 60.46 mW
     - 54.01 mW
     - 1.00
     - 0.210%
     - 0.169%, 0.150%
   * - partition
     - MBIST
     - 64.69 mW
     - 41.16 mW
     - 0.76
     - 0.264%
     - 0.169%, 0.150%
   * - partition
     - scan shift
     - 21.27 mW
     - 21.29 mW
     - 0.39
     - 0.068%
     - 0.067%, 0.068%
   * - partition
     - scan capture
     - not measured
     - 54.01 mW
     - 1.00
     - not measured
     - 0.169%, 0.150%
   * - top
     - functional peak
     - 293.09 mW
     - 258.36 mW
     - 1.00
     - 2.04%
     - 1.87%, 2.07%
   * - top
     - MBIST
     - 305.55 mW
     - 202.87 mW
     - 0.79
     - 2.089%
     - 1.13%, 1.37%
   * - top
     - scan shift
     - 103.39 mW
     - 103.36 mW
     - 0.40
     - 0.69%
     - 0.60%, 0.70%
   * - top
     - scan capture
     - not measured
     - 258.36 mW
     - 1.00
     - not measured
     - 1.87%, 2.07%

With the gates, MBIST no longer draws more than the functional peak. A
partition's engine writes or reads in each cycle, never both, so only half
of its SRAM ports are clocked, where both ports of every SRAM ran on
``core_clk`` before. The partition's SRAMs take 23.53 mW by
Liberty in MBIST mode against 47.08 mW in release 1.1.

Scan shift saves nothing. ``scan_en`` holds every clock gate open, the SRAM
gates included, so the SRAMs are clocked on every shift edge at 10 ns, as
before. Of the partition's 21.29 mW, 14.40 mW are the specification's SRAM
figures, which sign-off adds in every mode.

The capture figures read the functional window with the capture
constraints, so they equal the functional peak by construction. They are
not the power of capture cycles after a shift (see Test modes above).

Worst nodes
-----------

Sign-off reports each node by its instance. For an SRAM the location is the
one that the report gives for the instance's supply terminal. Partition
locations are in the partition's own frame (R0), top locations in the
die's.

.. list-table:: Worst nodes, run r14 unless stated
   :header-rows: 1

   * - level and mode
     - rail
     - instance
     - drop
   * - partition, functional peak
     - VDD, VSS
     - ``clkbuf_0_core_clk`` (67.554, 61.29)
     - 1.18 mV (0.169%), 1.05 mV (0.150%)
   * - partition, MBIST
     - VDD, VSS
     - ``clkbuf_0_core_clk`` (67.554, 61.29)
     - 1.18 mV (0.169%), 1.05 mV (0.150%)
   * - top, functional peak
     - VDD, VSS
     - ``u_txn_tracker.u_entries.u_macro``
     - 13.10 mV (1.87%), 14.51 mV (2.07%)
   * - top, functional peak, run r15
     - VDD, VSS
     - ``u_quad1`` pins, ``u_quad2`` pins
     - 1.49%, 1.75% (tracker SRAM 1.43% on each rail)
   * - top, MBIST
     - VDD
     - ``u_quad1`` pins
     - 7.91 mV (1.13%)
   * - top, MBIST
     - VSS
     - ``_37491_`` (104.895, 253.8)
     - 9.56 mV (1.37%)

At the partition's peak the worst node is the root buffer of ``core_clk``
near the middle of the core, in MBIST mode as well. In run r13 MBIST put it
at the buffer of the load SRAMs' read-clock mux, where that clock ran at
``core_clk`` on every edge.

What is not covered
-------------------

- SRAM power. The SRAM models are typical-only, and the specification's
  figure for each SRAM is a fixed addition in every mode. The kit's SRAM
  views charge their clock energy on every edge whatever the enable, which
  is what the clock gates save. A characterized macro that gates its clock
  inside by its enable would charge less for an idle port, so the gates
  would save less than the tables show. The SRAMs make up most of the
  partition's power, so every figure above is an estimate until the macros
  have characterized models.
- Glitch power. The activity comes from a simulation without cell delays.
- Other corners. Power and drop are taken at TT only.
- Capture activity. The testbenches have no capture test, so the capture
  figures read the functional window with the capture constraints. They are
  not the power of capture cycles after a shift, and they are no upper bound
  on it.
- Dynamic drop. Only the static drop over each window is analysed.
- Current density. Sign-off writes the current of every grid segment but
  judges none. In run r13 the largest segment current in the partition was
  0.31 mA at its peak and 0.40 mA in MBIST mode, on an M5 to M6 via at the
  north edge; it was not read again in run r14.
  No electromigration check has been run.
