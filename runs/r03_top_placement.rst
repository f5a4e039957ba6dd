Top placement
=============

The top was placed with the four partitions as blocks, taken from their
placed views. Without setup repair in placement it missed the core clock by
103 ps. With repair in the functional mode alone it met func (+74.3 ps) but
left the MBIST mode at -497.8 ps. The failing path was a chain of buffers from
a March data register to the 256 data pins of a staging SRAM, because the
MBIST paths had been sized for area. Placement now repairs the functional and
the MBIST modes together.

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - func WNS
     - mbist WNS
   * - no setup repair
     - 38,003
     - -103.3 ps
     - not timed
   * - repair in func
     - 36,579
     - +74.3 ps
     - -497.8 ps
   * - repair in func and mbist
     - 36,991
     - +73.5 ps
     - +73.1 ps
   * - final constraints
     - 36,409
     - +89.5 ps
     - +89.5 ps

The die of this run was 249.752 x 247.660 um, which is not square. Hold, the
clock tree and routing were not run.
