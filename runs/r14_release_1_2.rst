Release 1.2: SRAM clock gating, test-mode power, network input hold and self-contained hand-off constraints
===========================================================================================================

Commit ``2aa83bf`` was cloned into an empty folder with an empty
``build/``. These ran there, with eight threads for each layout step:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8
   make pin-order; make handoff THREADS=4
   signoff run signoff/mdc_quadrant.toml --release -j 4 --out build/release/mdc_quadrant
   git pull (to 931966c); make final-top THREADS=8
   signoff run signoff/blackcap_mdc.toml -j 8 --record
   signoff run signoff/blackcap_mdc.toml --release -j 6 --out build/release/blackcap_mdc
   make -k tests flat-timing clock-report THREADS=2
   make test-power-quad-capture test-power-top-mbist test-power-top-shift test-power-top-capture
   make pin-order; make handoff THREADS=4; make handoff-sdc-case
   make sram-gate-clocks; make sram-gates-cases

``make signoff`` built both levels and signed off the partition. The top's
recording run then failed its slack check: ``noc_rsp_data[229]`` missed hold
at FF by 3.5 ps in every mode, 8.5 ps below what the routed ECO had timed at
its 5 ps aim. The target was stopped there, before the run's verdict, the ECO's aim was raised to
10 ps (commit ``931966c``), and the clone was brought to that commit. That
commit changes only the top's layout settings, so the partition's build,
its recording run and its test-mode runs of MBIST and shift stood, and the
top was rebuilt from its floorplan. The top's recording run, the own tests,
flat timing, the clock report and the top's test-mode runs were then run by
hand in the clone, as ``make signoff`` runs them. The top's release run
started beside its recording run and judged its record against the figures
that the recording run had written by then. The partition's capture run
was repeated, since the stopped target had cut it short.

The recorded figures are committed in ``runs/signoff.csv``, and the
pictures in ``doc/`` are drawn from this run's layouts.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mdc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdc_quadrant: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels   (--release)
   blackcap_mdc, first recording run: stopped once its slack check had failed (hold at FF -3.5 ps)
   SIGNOFF PASS blackcap_mdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS blackcap_mdc: 30 passed; not applicable: lock, frozen, antenna, rebuilt   (--release)

Lock had nothing to judge, since the clone stands outside the project's
folder. The partition's release bench catches 26 of 30 mutants and 20 of 20
in control logic, and the top's own bench 26 of 30; none of the survivors
lies in the SRAM wrappers. The top's release run passed its 9 faults and
its record, 36 of 36 figures within 2% of those that the recording run had
written.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdc_quadrant``, r13
     - ``mdc_quadrant``, r14
     - ``blackcap_mdc``, r13
     - ``blackcap_mdc``, r14
   * - setup at SS (func, capture, mbist)
     - +45.3 ps
     - +93.3 ps
     - +28.5 ps
     - +53.8 ps
   * - hold at FF (every mode)
     - +10.1 ps
     - +10.3 ps
     - +10.3 ps
     - +2.9 ps
   * - flat timing, setup at SS and hold at FF
     -
     -
     - +19.0 ps, +10.4 ps
     - +53.0 ps, +9.2 ps
   * - power at the peak (TT)
     - 60.46 mW
     - 54.01 mW
     - 293.09 mW
     - 258.36 mW
   * - drop at the peak, VDD and VSS
     - 0.210%, 0.182%
     - 0.169%, 0.150%
     - 1.83%, 2.04%
     - 1.87%, 2.07%
   * - cells at synthesis, placed cells
     - 16,999, 19,862
     - 17,155, 20,058
     - 28,351, 39,717
     - 28,985, 39,055
   * - routed utilization of the core
     - 47.03%
     - 47.30%
     -
     -
   * - mutants, all benches (own bench alone)
     - 28 of 30 (26), 20 of 20
     - 27 of 30 (26), 20 of 20
     - 29 of 30 (27), 20 of 20
     - 28 of 30 (26), 20 of 20

The own tests passed: the reset check (1,389 checks), MBIST from the TAP on
the final netlists (36 macros, done between 2,529 and 2,679 cycles), the
stuck-mask MBIST (2 cases), the SLVT share (0.1% and 3.6%), scan shift
through 9 and 64 chains, the SRAM clock gates (69 of 69; ``make
sram-gate-clocks`` 64 of 64, and ``make sram-gates-cases`` saw both checks
fail on every bad input), flat timing (19 of 19) and the clock report, which puts the network port registers between
-3.0 and +8.0 ps of their mean arrival at SS and -2.3 and +12.2 ps at FF
(-4.6 and +24.2 ps at SS in run r13). Flat setup is now limited by the
network response inputs; the ``noc_wr_data`` outputs no longer pass hold
cells on their way to the pins.

SRAM clock gating
-----------------

The SRAMs were 78% of the partition's peak power in run r13, and almost all
of their Liberty power was clock-pin energy: the kit's views charge each
edge of ``wclk``, ``rclk`` and ``clk`` whatever the enable, and every one of
the 69 SRAM clock pins toggled on every edge. Each SRAM port is now clocked
through a ``clock_gate`` in its wrapper, enabled by the port's access in the
cycle after the BIST select, with ``scan_en`` as its test enable like the
crossbars' gates.

Three things had to be fixed in the layout before the gates paid off. An
``ICGx1`` took 190 ps to drive a macro's 25 fF clock pin, so the SRAMs came
out far behind their launching registers, and the partition's clock tree
step added 1,428 hold buffers; the gates are now sized to ``ICGx4`` and
placed beside their pins. Synthesis merged the BIST select into the
functional enable logic, so the held MBIST flag no longer cut the
other clock's path at the fabric-side gates (-400 ps of setup on
``core_clk`` to ``fab_clk`` paths); the two terms of each enable are now
kept as cells of their own. And at the top the gate's delay put the spine
SRAMs 72 ps after their launching registers at FF; their gates now hang
three levels above a leaf net.

.. list-table:: Power at the peak, TT
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - partition power
     - 60.46 mW
     - 54.01 mW
   * - partition SRAMs, Liberty
     - 32.94 mW
     - 26.49 mW
   * - partition SRAM clock gates, clock tree, hold cells
     - 0, 1.64, 0.13 mW
     - 0.13, 1.50, 0.26 mW
   * - partition drop, VDD and VSS
     - 0.210%, 0.182%
     - 0.169%, 0.150%
   * - top power
     - 293.09 mW
     - 258.36 mW
   * - top's own SRAMs, Liberty
     - 14.87 mW
     - 6.35 mW
   * - top drop, VDD and VSS
     - 1.83%, 2.04%
     - 1.87%, 2.07%

The partition's saving is almost all in the fabric-side ports, each of which
now clocks one of its four SRAMs in a ``fab_clk`` cycle. At the peak every
load SRAM is written and every store SRAM read in each ``core_clk`` cycle,
so the core-side ports save nothing there. The bench figures on the RTL are
those of release 1.1 (``bench_fill_4k_cycles`` 128, ``bench_mbist_cycles``
2,807, the same peak windows), so no access moved by a cycle.

Test modes
----------

Each test mode is measured with ``make test-power`` (``--only power,ir``, a
measurement beside sign-off), and ``scripts/partition_power.py`` wrote the
partition's power of each mode into the top's configuration from the
partition's run of the same build.

.. list-table:: Test modes, TT
   :header-rows: 1

   * - level and mode
     - r13 power, drop
     - r14 power, drop (VDD, VSS)
     - of the r14 peak
   * - partition, MBIST
     - 64.69 mW, 0.264%
     - 41.16 mW, 0.169%, 0.150%
     - 0.76
   * - partition, scan shift
     - 21.27 mW, 0.068%
     - 21.29 mW, 0.067%, 0.068%
     - 0.39
   * - partition, scan capture
     - not measured
     - 54.01 mW, 0.169%, 0.150%
     - 1.00
   * - top, MBIST
     - 305.55 mW, 2.089%
     - 202.87 mW, 1.13%, 1.37%
     - 0.79
   * - top, scan shift
     - 103.39 mW, 0.69%
     - 103.36 mW, 0.60%, 0.70%
     - 0.40
   * - top, scan capture
     - not measured
     - 258.36 mW, 1.87%, 2.07%
     - 1.00

MBIST needed no change of its own: the engine writes or reads in each cycle,
so the gates clock only half of the SRAM ports, and the partition's SRAMs
take 23.53 mW by Liberty in MBIST mode against 47.08 mW. Shift saves
nothing, because ``scan_en`` holds every gate open. The capture runs read the
functional window with the capture constraints, since the testbenches have
no capture test, and so equal the functional peak; they are not the power of
capture cycles after a shift.

Hold cells and setup
--------------------

The network inputs' hold buffers came from the hold check itself, not from
distance or late clocks. Their registers sit a median 8.8 um from their
pins (run r13 placement), and their clocks lie within -8.7 and +10.1 ps of
the mean at FF. The input delay counts from the mean arrival's reference
register at its early arrival, and the capturing register is taken at its
late arrival, with the 5% derates on a tree of about 260 ps and no
reconvergence credit between the two registers. With 8 ps of uncertainty
and the hold time, each input needs about 24 ps more than its port buffer
and wire give, which is two BUFx2 and a margin. In run r13, 16 inputs also
kept two or three buffers from the setup repair's own hold passes, which the
exclusion did not cover, and the hold repair at global route padded the
network outputs, which already met hold, with two buffers each, costing
``noc_wr_data`` about 55 ps of setup.

The exclusion now covers every repair from the clock tree through global
route, setup repair included, and the top's hold repairs leave ends that
meet the margin alone. The routed ECO aims 10 ps over hold at FF. At 5 ps,
the first recording run found ``noc_rsp_data[229]`` 3.5 ps short of hold at
FF, 8.5 ps below the ECO's own figure, so the margin was raised and the
top's layout rebuilt in the clone (see Verdicts).

.. list-table:: Hold cells of the top by class, with their power at the peak (TT)
   :header-rows: 1

   * - class
     - r13 cells
     - r13 power
     - r14 cells
     - r14 power
   * - network inputs
     - 967 (933 from the routed ECO), up to 4 a port
     - 322.4 uW
     - 998 (all from the routed ECO), up to 4 a port
     - 333.0 uW
   * - fabric inputs
     - 468
     - 58.2 uW
     - 1,010
     - 163.6 uW
   * - scan and other inputs
     - 100
     - 0.0 uW
     - 66
     - 0.0 uW
   * - internal
     - 3,163 (508 on the paths of output ports)
     - 925.0 uW
     - 1,385 (1 on the path of an output port)
     - 93.3 uW
   * - all
     - 4,698
     - 1,305.6 uW
     - 3,459
     - 589.9 uW

The partition holds 1,007 hold cells (262.7 uW) against 930 (127.6 uW) in
run r13: 357 on its inputs and 650 inside, 563 of these serving SRAM pins,
most of them the fabric-side SRAMs' inputs.

The network inputs took 998 cells against 967. Every one now comes from the
routed ECO, but its 10 ps aim gives most inputs four BUFx2. The fabric
inputs took 542 more, on their way to the partitions' fabric pins, whose
hold needs in the partition's view grew with the partition; that cause was
not analysed further. The internal hold cells fell by 1,778, mostly the
padding of paths that already met hold.

Clocking the network input registers earlier, which would remove the
need at its cause, was tried on the run r13 placement with a -30 ps pin
latency and ``clock_tree_synthesis -latency_as_skew``. The tree builder could
not reach it (``CTS-0941``, off by up to 46.2 ps), and the registers came out
at -16.8 to +16.0 ps about the mean, so it was not kept.

Supply grid
-----------

The gates and their enables made the partition's die 11,221 um2 at 46%
utilization, over the specification's 11,171 um2, and the top's die grew
with it. The floorplan now narrows the core until the die fits, which gives
back the release 1.1 outline. On the grown die, one of the top's M5 pairs,
counted from the core's edge, lay 0.06 um inside the tracker SRAM's pin
edge; the vias beside its signal pins were taken out, and the tracker's VSS
drop rose from 14.3 to 18.8 mV (2.69%, over the 2.1% limit). The pairs are
now placed 1.0 um inside that edge, clear of every spine SRAM's pin edge.

The scan_en tree now reaches the 16 SRAM gates across the partition, and its
routed slews came out at up to 346 ps against 320 ps (sign-off electrical).
At global route the test ports are now freed in the functional mode before
the slew repair, since held they carry no slews.

Hand-off constraints
--------------------

The hand-off copies of both ``ports.sdc`` files now source the project's
own ``constraints/mean_arrival.tcl`` in place of the sign-off command's
``sdc.tcl``. ``make handoff`` in the clone passed its four reports, before the top's
rebuild (15 min 35 s, four threads) and again after it, and each of its 20
constraint sessions read from inside
the hand-off folder with no read outside the folder and the kit. The bad
input ``tests/cases/handoff_outside_source.sdc``, which sources
``/opt/signoff/sdc.tcl``, was rejected by ``make handoff-sdc-case`` in the
clone (``handoff_outside_source.sdc: reads /opt/signoff/sdc.tcl``).

Not checked, or missed
----------------------

- The top's drop target of 1.90% is missed: 2.07% on VSS and 1.87% on VDD
  at the peak, at the tracker SRAM (sign-off's 2.1% limit is met). The
  tracker is read and written in nearly every cycle of the window, so its
  gates save little, and it takes its supply from the one or two M5 pairs
  of each rail that cross its width. The grid over it was not changed in
  this release. ``make power-targets`` in the clone read 8 runs and reported
  this miss at the peak and in capture (2 misses), so ``make signoff`` ends
  with status 1 although both sign-off runs pass.
- The network inputs' hold cells did not fall (998 against 967). The cause
  is the hold check's derate between two registers' arrivals; clocking the
  input registers earlier was not reached by the tree builder.
- The top's fabric inputs took 1,010 hold cells against 468; the cause was
  not analysed.
- The top's hold margin at FF is 2.9 ps.
- The flow's routed ECO timed ``noc_rsp_data[229]`` 8.5 ps above sign-off at
  FF; the difference was not traced.
- Scan capture power is read from the functional window, not from capture
  cycles after a shift.
