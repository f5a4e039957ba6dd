Closing and release runs in a fresh clone
=========================================

Commit ``9a0eeae`` was cloned into an empty folder with an empty ``build/``.
These ran there, with four threads for each layout step:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/mdc_quadrant.toml --release -j 6 --out build/release/mdc_quadrant
   signoff run signoff/blackcap_mdc.toml --release -j 8 --out build/release/blackcap_mdc
   make handoff THREADS=4

``make signoff`` built both levels to GDS, ran the partition's whole
sign-off and then the top's, both with ``--record``, and then the project's
own tests, flat timing and the clock report. It took 148 min 49 s of wall
time and ended with exit status 0. The release runs started once the
recording run of their level had ended, and the handoff once ``make
signoff`` had ended. The recorded figures are committed in
``runs/signoff.csv``, and the pictures in ``doc/`` are drawn from this
run's layouts.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mdc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blackcap_mdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lock had nothing to judge, since the clone stands outside the project's
folder and finds no locked copy. In this checkout ``signoff run --only lock``
passes at both levels. Record is not applicable in a run that writes the
figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdc_quadrant``
     - ``blackcap_mdc``
   * - setup at SS (func, capture, mbist)
     - +106.9 ps
     - +2.9 ps
   * - setup at SS (shift)
     - +4,363.8 ps
     - +1,457.4 ps
   * - hold at FF (every mode)
     - +10.0 ps
     - +9.6 ps
   * - power at the workload (TT)
     - 49.01 mW
     - 243.31 mW
   * - IR drop
     - 0.241%
     - 1.78% (VDD), 2.06% (VSS, 14.39 mV)
   * - cells at synthesis, placed cells
     - 16,999, 19,961
     - 28,574, 39,203
   * - routed utilization of the core
     - 47.35%
     - 
   * - die area
     - 11,170.0 um2
     - 70,394.7 um2
   * - drc markers beyond a stock block's
     - 0
     - 0
   * - mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The partition is byte for byte the layout of run r11 (same netlist, DEF and
views). The top's layout differs from r11's from the setup repair after the
clock tree on (r11 describes it) and ended 1.7 ps lower in setup.

Own tests
---------

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - four-state reset (``make reset-xcheck``)
     - 1,160 passed, 0 failed
   * - MBIST from the TAP on the final netlists (``make mbist-netlist``)
     - 49 passed, 0 failed; all 36 macros pass; done rises between 2,529
       and 2,679 ``core_clk`` cycles after Update-IR
   * - stuck write-mask MBIST (``make mbist-mask``)
     - 2 passed, 0 failed
   * - scan shift (``make scan-shift-quad``, ``make scan-shift-top``)
     - 9 and 64 chains passed
   * - SLVT share (``make vt-share``)
     - 0.1% (10 of 19,961 cells), 3.4% (1,345 of 39,203 cells)
   * - flat timing (``make flat-timing``), 19 checks
     - all passed: setup +5.4 ps (SS), +109.7 ps (TT); hold +14.0 ps (TT),
       +9.9 ps (FF) in every mode
   * - clock report (``make clock-report``)
     - the 633 network port registers lie -2.7 to +15.6 ps about their mean
       at SS, -5.9 to +2.5 ps at FF

Release runs
------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1367 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL mdc_quadrant (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels

The partition's release run passed every other check, faults (5 of 5) and
record among them. A release counts the release bench alone, and the
partition's release bench is the top's testbench around ``u_quad0``, which
reaches 21 of the 30 drawn mutants. Five of the nine survivors sit in
crossbar terms that only length and stride pairs or index wraps select that
the top never sends, two need a store of length 0, and two show only with a
faulty SRAM model. The partition's own testbench and the faulty-model runs
catch seven of them, but they are extra benches, which a release does not
count. ``tb/README.rst`` gives each survivor.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 248 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS blackcap_mdc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The top's release run passed every check, its eight faults and record
among them, in 56 min 33 s at eight cores. Its drc again drew no marker
beyond a stock block's.

Hand-off
--------

``make handoff`` wrote 56 files into ``build/handoff/`` in 16 min 40 s and
passed its four reports:

.. code-block:: text

   handoff_manifest: 56 files in build/handoff/MANIFEST.csv, built from 9a0eeae9626fcdaf8990c4ef965a5ddbf2334eb4-dirty
   handoff_manifest: PASS build/handoff/checks/views.txt
   handoff_manifest: PASS build/handoff/checks/sdc.txt
   handoff_manifest: PASS build/handoff/checks/dft.txt
   handoff_manifest: PASS build/handoff/mbist/mbist_result.txt

The MBIST result map on the copied netlists reads done with 0 of 36 macros
failing. The commit carries the mark ``-dirty`` because the recording runs
had rewritten ``runs/signoff.csv`` in the clone before the hand-off ran,
and ``make picture-top`` and ``make picture-quad`` then redrew the two
pictures there. No layout input differed from the commit.

What is open
------------

* The partition's release bar on mutants, above.
* ``partition_utilization`` in ``signoff/pending``: 47.35% routed against
  46.23% placed.
* The top's setup margin is thin: +2.9 ps at SS in sign-off and +5.4 ps in
  flat timing, against +23.9 and +21.1 ps in run r10. Its worst paths are
  the network response inputs, padded for hold at FF.
* The top's layout does not repeat exactly from the same commit (r11).
* The power and IR drop are averaged over the whole workload run, in which
  the full-rate streams take 24% of the cycles, and rest on the SRAMs'
  typical-only views (*Blackcap-MDC power and IR drop*).
