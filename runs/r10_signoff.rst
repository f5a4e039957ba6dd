Whole sign-off runs on the rebuilt levels
=========================================

The partition and then the top were each run through the whole sign-off,
one after the other, on the layouts rebuilt in run r09.

The partition's run ended in SIGNOFF PASS. It passed 28 checks, and frozen,
antenna, rebuilt, levels, goals and faults had nothing to judge. Its figures
match the run before, with setup +58.2 ps at SS, hold +7.6 ps at FF,
49.31 mW at the workload and a drop of 0.241%.

The top's run was started on the final top of run r09. It ended in
SIGNOFF FAIL with 26 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +23.9 ps
   * - hold at FF
     - +7.3 ps
   * - cells at synthesis
     - 28,867
   * - die
     - 70,395 um2
   * - core
     - 69,201 um2
   * - mutants
     - 27 of 30 and 20 of 20

It failed these checks:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - levels
     - ``mdc_quadrant: no run of its own has judged this GDS``
     - a rebuild rewrote the partition's GDS after the partition's run, and
       the merge wrote a time stamp into it. The merge now writes none
   * - ir
     - ``fail pending/*: nothing fails under the pending row blackcap_mdc:ir``
     - the drop items passed at 1.48% (VDD) and 1.81% (VSS), but without the
       partitions' power. With levels failed, the run counted each partition
       at its Liberty's power alone (power 47.5 mW against 244.8 mW). The
       clean run below counted them
   * - drc
     - ``fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm'``
     - markers at SRAM pins, listed in ``signoff/pending`` with their cause
   * - record
     - ``runs/signoff.csv has no row for blackcap_mdc``
     - the top had never been recorded

All other checks passed, among them slack (84 items, every mode at SS and
FF), clocks (44 items), electrical, lvs, equiv, crossings, power, gatesim,
bench, coverage, mutants and routing.

DRC at the SRAM pins
--------------------

The deck ran on 146 of the die's 729 windows. In the window GDS at
(79.55, 114.73), inside ``u_quad2``, the two M4 shapes are the SRAM's signal
pin (to x 79.548) and a shape of the partition's routing from 79.579 to
79.625, which lies 55 to 101 nm inside the SRAM. The kit's LEF of
``fakeregfile_128x64`` obstructs M4 only from 0.1 um, so the router may draw
there, and its own rules passed the shape. At the top's own SRAMs
(``u_thread_seq.u_queue.u_macro`` at x 143.94, ``u_txn_tracker.u_entries``
at x 152.30) the markers lie between a pin (x 0 to 0.024 um in the macro)
and the macro's own supply stripe from 0.048 um, both from the kit's LEF.
The partition's own runs drew no window over these pins.

An M4 routing blockage over that strip (0.024 to 0.1 um from the pin edge)
of all eight partition SRAMs was tried in a scratch build folder. The
router then left 1,027 violations (182 shorts, 509 end-of-line keep-outs,
188 spacings) at the SRAM pins, which it reaches through that strip, and
extraction stopped on 87 faults. The change was not kept.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was also run in a fresh clone of commit ``133ed50``, which
holds the same flow as this build. It rebuilt both levels with the same
final netlists, DEFs and top SPEF as this build, byte for byte. The
partition's run in it ended in SIGNOFF PASS (27 passed, and lock had nothing
to judge outside this checkout). The top's run ended in SIGNOFF FAIL with 27
passed, levels among them, and failed drc (the same M4.S.2 markers) and
record (no row for the top at that commit). It counted each partition at the
49.31 mW of its own run, 244.8 mW in all, and ir passed at 1.77% (VDD, at
the tracker's SRAM) and 2.06% (VSS, at the supply pins of ``u_quad1``)
against 2.1%. Setup, hold, cells and areas were the same as above.

The top's figures in ``runs/signoff.csv`` were written by ``--record`` runs.
Bench, size, placement, routing, slack and sdc were recorded on this build,
and power in the clean clone, where the partitions' power counts.
