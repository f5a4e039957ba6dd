Whole sign-off runs on the rebuilt levels
=========================================

The partition and then the top were each run through the whole sign-off,
one after the other, on the layouts rebuilt in run r09.

The partition's run ended in SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, goals and faults had nothing to judge. Its figures
match the run before: setup +58.2 ps at SS, hold +7.6 ps at FF, 49.31 mW at
the workload and a drop of 0.241%.

The top's run was started on the final top of run r09 with ``signoff/pending``
holding only the IR row, and that row was removed while the run went on,
once its ir check had passed. These checks had passed when the run was last
read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, size, structure, grid
     - passed
   * - equiv, lvs, crossings, rtl, parasitics, corners
     - passed
   * - power
     - passed, 4 of 4 items
   * - ir
     - its two drop items passed, 1.48% (VDD) and 1.81% (VSS) against 2.1%,
       at the tracker's SRAM. The check failed only on the pending row,
       which no longer had a miss under it
   * - slack
     - passed, 84 of 84 items, every mode at SS and FF
   * - electrical
     - passed, 25 of 25 items
   * - coverage, bench, routing
     - passed

The clock, drc, gatesim, mutants and constraint checks were still running
when this record was written, and their results were not read.
