Release 1.1: peak power, test-mode power and the release bars
==============================================================

Commit ``2b70ef0`` was cloned into an empty folder with an empty ``build/``.
These ran there, with eight threads for each layout step:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8
   signoff run signoff/mdc_quadrant.toml --release -j 4 --out build/release/mdc_quadrant
   signoff run signoff/blackcap_mdc.toml --release -j 8 --out build/release/blackcap_mdc
   make handoff THREADS=8
   make pin-order; make handoff THREADS=8

Its build rewrote the scan chain files, which commit ``1074bbc`` then
recorded unchanged, so the clone's tree equals ``1074bbc`` in every file that
the build and the checks read.

``make signoff`` built both levels to GDS, ran the partition's whole
sign-off and then the top's, both with ``--record``, and then the project's
own tests, flat timing and the clock report. It took about 109 minutes of
wall time and ended with exit status 0. The partition's release run started
once its recording run had ended, and the top's release run during the
top's own tests. The recorded figures are committed in ``runs/signoff.csv``,
and the pictures in ``doc/`` are drawn from this run's layouts. The first
``make handoff`` (17 min 47 s) failed its DFT report, because the committed
pin orders were those of run r11 and the pin placer had reordered pins
inside their spans. ``make pin-order`` wrote them anew (commit ``f0c1395``),
and the second ``make handoff`` passed all four reports with 56 files.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mdc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blackcap_mdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mdc_quadrant: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS blackcap_mdc: 30 passed; not applicable: lock, frozen, antenna, rebuilt   (--release)

Lock had nothing to judge, since the clone stands outside the project's
folder. The partition's release bench is now its own testbench, which
catches 26 of 30 mutants and 20 of 20 in control logic alone (86.7%, the bar
is 85%). The top's release bench catches 27 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdc_quadrant``
     - ``blackcap_mdc``
   * - setup at SS (func, capture, mbist)
     - +45.3 ps
     - +28.5 ps
   * - hold at FF (every mode)
     - +10.1 ps
     - +10.3 ps
   * - flat timing, setup at SS and hold at FF
     - 
     - +19.0 ps, +10.4 ps
   * - power at the peak (TT)
     - 60.46 mW
     - 293.09 mW
   * - IR drop at the peak
     - 0.210%
     - 1.83% (VDD), 2.04% (VSS, 14.30 mV)
   * - cells at synthesis, placed cells
     - 16,999, 19,862
     - 28,351, 39,717
   * - routed utilization of the core
     - 47.03%
     - 
   * - drc markers beyond a stock block's
     - 0
     - 0
   * - mutants, all benches (release bench alone)
     - 28 of 30 (26), 20 of 20
     - 29 of 30 (27), 20 of 20

The own tests passed: the reset check (1,389 checks), MBIST from the TAP on
the final netlists (36 macros, done between 2,529 and 2,679 cycles), the
stuck-mask MBIST (2 cases), the SLVT share (0.0% and 3.8%), scan shift
through 9 and 64 chains, flat timing (19 of 19) and the clock report, which
puts the network port registers between -4.6 and +24.2 ps of their mean
arrival at SS.

Peak power and drop
-------------------

Run r12 took the power of both levels as the mean of the whole workload run,
in which the full-rate streams take about a quarter of the cycles, and the
partition's power from the top's bench around ``u_quad0``. Both levels now
take their power over the window that their own workload run prints. The
top's window runs from 4,426.5 to 5,961.3 ns (1,639 ``core_clk`` and 614
``fab_clk`` cycles), in which the request and response links carry 1.000,
1.000 and 0.999 beats a cycle and every fabric port reads and writes in every
``fab_clk`` cycle. The partition's own bench keeps ``ld_*``, the store
stream and both fabric ports busy on every cycle from 1,554.1 to 5,392.1 ns
(4,096 ``core_clk`` cycles).

Halving the current that each partition pin carries into the top was the
fix for the drop. Sign-off feeds a partition's current at the middle of each
of its supply pins, so it all enters the top along one line through the
partition, and the path from each pin middle up an M7 strap to the nearest M8
strap took 0.9 of 2.6% in an own estimate of MBIST mode. The partition's M6
pins now stand every 2.7 um (42 a rail), and the top's VSS M7 straps moved
0.128 um closer to the line through the pin middles. They were meant to
straddle it, as the message of ``2b70ef0`` says, but the offset places a
strap's middle, not its edge: the VDD strap still covers the line, and the
VSS strap ends 0.4 um before it. M7 pairs every 2.7 um as well were tried and
dropped: the longest ``core_clk`` arrival grew from 495 to 523 ps, the
network inputs took six hold buffers each, and the top finished at -0.3 ps
of setup in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (whole run)
     - r13 (full-rate window)
   * - partition power
     - 49.01 mW
     - 60.46 mW
   * - partition drop (limit 0.3%)
     - 0.241%
     - 0.210% (1.47 mV)
   * - top power
     - 243.31 mW
     - 293.09 mW
   * - top drop (limit 2.1%)
     - 1.78% VDD, 2.06% VSS
     - 1.83% VDD, 2.04% VSS (14.30 mV)

Test-mode power
---------------

The MBIST and scan-shift configurations of each level
(``signoff/*.mbist.toml``, ``signoff/*.shift.toml``) share every setting and
limit of the sign-off configuration and differ only in their ``[power]``
table. They were run with ``--only power,ir`` in the same clone after the
recording run, the top's two as committed in ``8daf9d8``, so their figures
are measurements and not sign-off verdicts. At the top each partition counts
at the power of its own run in the same mode, which the top's configurations
state as ``macro_mw``: a top run that named the partition only by the report
of its test-mode run counted each partition at 0 mW. The working build of
the same layouts gave the same figures.

.. list-table::
   :header-rows: 1

   * - mode and window
     - partition power, drop
     - top power, drop
   * - functional peak (above)
     - 60.46 mW, 0.210%
     - 293.09 mW, 2.04% (VSS), VDD 1.83%
   * - MBIST, both runs of the partition bench (52.1 to 3,990.3 ns) and the
       top's MBIST run from MBIST_RUN to the status read (2,176.8 to 4,538.0 ns)
     - 64.69 mW, 0.264% (1.85 mV)
     - 305.55 mW, 2.089% (14.62 mV, VSS), VDD 1.84%
   * - scan shift at 10 ns, 2,000 cycles and more of random ``scan_in``
     - 21.27 mW, 0.068%
     - 103.39 mW, 0.69% (VSS), VDD 0.58%

MBIST mode draws more than the functional peak, by 4.2 mW a partition and
12.5 mW at the top, because the fabric-side ports of the 32 partition SRAMs
run on ``core_clk``. The drop limits are met at that power, at both levels,
so the test architecture was left as it is. The top's VSS drop in MBIST mode
leaves 0.011 points of its 2.1% share.

Budgets, hold and setup
-----------------------

The partition's spine inputs are now timed for hold from 20 ps after its mean
clock arrival. Flat routed timing at FF found the top's spine flops changing
``ld_*`` 33.3 ps and ``st_cmd_*`` 32.1 ps after that mean at the earliest, in
every mode and copy. After the clock tree, 13 ``core_clk`` endpoints of the
partition missed hold at FF against 323 in run r12. The partition's hold
cells fell only from 953 to 930, because the fabric inputs, timed from the
mean ``fab_clk`` arrival at the die edge, took the rest, and its routed
utilization is 47.03% against the 46% target.

At the top, the network inputs' nets are kept out of the hold repairs at the
clock tree and at global route, whose estimated wires overstated their hold
need, and the routed ECO reads its constraints again once the clock wires are
extracted. The network inputs took 933 hold buffers against 1,191 in run r12.
Sign-off gives the top +28.5 ps of setup at SS, against +2.9 ps in run r12
and +23.9 ps in run r10, and +10.3 ps of hold at FF. The worst paths are
still the network response inputs, whose worst one keeps three hold buffers,
two of them from the repairs before routing: the exclusion did not cover
every input's net. Flat timing gives +19.0 ps at SS, on the ``noc_wr_data``
outputs, 2.1 ps short of run r10's +21.1 ps.

Repeatable build
----------------

The first stage at which two builds of one commit had parted (runs r11 and
r12) was the top's clock tree stage: its reports after the tree were equal,
and its setup repair parted at the second pass. The cause was the Makefile.
The top's stages that time at FF read the partition's FF view, which was not
among their inputs, so the working build's top had been timed against the
view of the earlier partition. Three runs of the stage from one database, at
four threads twice and at one thread, wrote byte-equal databases. The views
are now inputs of those stages (``7c186d3``), and the evidence is in
``tools/README.rst``.

Two builds of these layouts gave equal files:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16)
   * - partition ``final.def``
     - ``9baca2c8940a576c``
   * - top ``final.def``
     - ``20932b0cf6a613c3``
   * - top ``final.gds``
     - ``14040994e4937ae6``

One is the clone above. The other was built in a working copy with eight
threads, the partition from its power stage on and the top from its power
stage on, from the same flow inputs except the comment lines of
``flow/blackcap_mdc.cfg.tcl``, which changed after that build.

Reset check
-----------

``make reset-xcheck`` judges the control outputs with the clocks stopped and
in the first cycles of each reset. The clean RTL passes 1,389 checks, and
``noc_rd_valid`` without its reset fails (a release fault of the top).

Not run or open
---------------

- ``partition_utilization`` stays in ``signoff/pending`` at 47.03% routed
  against 46%.
- The flat setup margin is 2.1 ps below run r10's.
- The top's MBIST-mode drop is 2.089% against its 2.1% share, and the
  test-mode configurations of the top carry the partition's power of that
  mode by hand.
- Capture mode was not measured for power.
