Partition placement
===================

The first placement of the partition missed the core clock by 0.52 ns and the
fabric clock by 0.41 ns, on paths that cannot occur. Synthesis had built each
SRAM clock multiplexer and the reset synchronizers' test bypass as a
hazard-free gate with a consensus term, and the timer passes every input of
such a gate whatever its select holds. Case analysis on the MBIST flag and on
``test_mode`` therefore left both clocks live at the SRAM clock pins and the
raw reset ports live at thousands of flops.

As a first fix, the constraints stopped the unused clock at the SRAM clock
pins. The RTL then built the clock multiplexer and the bypass from kit AND-OR
cells, which case analysis cuts cleanly.

The first run also placed one tie cell for every scan input held at a
constant, 4,021 in all. Nearby loads now take their constant from one tie
cell.

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - utilization
     - core_clk WNS
     - fab_clk WNS
   * - multiplexer paths live
     - not recorded
     - not recorded
     - -521.9 ps
     - -406.8 ps
   * - clock stopped at the SRAM pins, one tie cell a load
     - 23,338
     - 49.5%
     - +87.9 ps
     - +1,206 ps
   * - one tie cell for nearby loads, core sized for 6.6% growth
     - 19,591
     - 46.15%
     - +151.9 ps
     - +1,211.9 ps
   * - two-stage load crossbar, repair in func and mbist
     - 19,298
     - 46.23%
     - +54.0 ps
     - +1,201.8 ps

Hold, the clock tree and routing were not run in these placements.
