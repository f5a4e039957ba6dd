Runs
====

Each row is one run of the flow that decided something. The first column
names its record, where you find the cause and the fix. Slack is setup at the
slow corner (SS) in the functional mode, on ``core_clk``, with 5% derates and
the uncertainty of the constraints. Until the clock tree is built, clocks are
ideal and wires are estimated. Area is the standard cell area placed in the
core (macros and taps aside).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,108
     - 
   * - `r02 <r02_partition_placement.rst>`_
     - partition
     - detailed placement
     - -521.9
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - 
   * - `r02 <r02_partition_placement.rst>`_
     - partition
     - detailed placement
     - +54.0
     - 0
     - not run
     - not run
     - not run
     - 19,298
     - 
   * - `r03 <r03_top_placement.rst>`_
     - top
     - detailed placement
     - -103.3
     - not recorded
     - not run
     - not run
     - not run
     - 38,003
     - 
   * - `r03 <r03_top_placement.rst>`_
     - top
     - detailed placement
     - +89.5
     - 0
     - not run
     - not run
     - not run
     - 36,409
     - 5,434
   * - `r04 <r04_partition_route.rst>`_
     - partition
     - GDS
     - +52.7
     - 0
     - +6.2
     - 36 edges one track over, none without free tracks
     - 0
     - 22,030
     - 2,902
   * - `r05 <r05_top_floorplan_ir.rst>`_
     - top
     - detailed placement, square die
     - +69.1
     - 0
     - not run
     - not run
     - not run
     - 36,327
     - 5,528
   * - `r06 <r06_top_clock_tree_route.rst>`_
     - top
     - clock tree
     - +41.4
     - 0
     - +9.6 (FF)
     - not run
     - not run
     - 38,899
     - 5,779
   * - `r06 <r06_top_clock_tree_route.rst>`_
     - top
     - global route (stopped)
     - 
     - 
     - 
     - 24,272 tracks
     - not run
     - 
     -
   * - `r07 <r07_top_route.rst>`_
     - top
     - global route, stopped after repair
     - 
     - 
     - 
     - route failed
     - not run
     - 
     - 
   * - `r07 <r07_top_route.rst>`_
     - top
     - detailed route
     - +1.0 (global route)
     - 0
     - +10.0 (FF)
     - 0
     - 1
     - 
     - 
   * - `r07 <r07_top_route.rst>`_
     - top
     - final database with routed ECO
     - +27.9
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 41,348
     - 5,769.2
   * - `r09 <r09_top_grid_eco.rst>`_
     - top
     - final database, first rebuild
     - -24.2 (sign-off -15.5)
     - -36.8
     - -2.0 (FF, scene without parasitics)
     - not recorded
     - 0
     - 
     - 
   * - `r09 <r09_top_grid_eco.rst>`_
     - top
     - final database, skew limit and ECOs on the SPEF
     - +10.9
     - 0
     - +9.3 (FF)
     - not recorded
     - 0
     - 
     - 
   * - `r09 <r09_top_grid_eco.rst>`_
     - top
     - final database, M7 at 5.4 um
     - +17.7
     - 0
     - +9.8 (FF)
     - 4 tracks over the adjusted capacity, all with free tracks
     - 0
     - 
     - 
   * - `r11 <r11_sram_pins_hold.rst>`_
     - partition
     - final database, SRAM clocks ahead, hold cells
     - +95.5 (sign-off +106.9)
     - 0
     - +8.4 (FF, sign-off +10.0)
     - 0
     - 0
     - 19,961
     - 2,734.1
   * - `r11 <r11_sram_pins_hold.rst>`_
     - top
     - final database on the new partition views
     - +2.2 (sign-off +4.6)
     - 0
     - +9.7 (FF, sign-off +9.7)
     - not recorded
     - 0
     - 39,807
     - 5,640.8
   * - `r12 <r12_closing_release.rst>`_
     - partition
     - fresh clone of 9a0eeae, SIGNOFF PASS
     - sign-off +106.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 19,961
     - 2,734.1
   * - `r12 <r12_closing_release.rst>`_
     - top
     - fresh clone of 9a0eeae, SIGNOFF PASS
     - sign-off +2.9
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 39,203
     - 5,618.3
   * - `r13 <r13_release_1_1.rst>`_
     - partition
     - fresh clone of 2b70ef0, SIGNOFF PASS
     - sign-off +45.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 19,862
     - 2,699.3
   * - `r13 <r13_release_1_1.rst>`_
     - top
     - fresh clone of 2b70ef0, SIGNOFF PASS
     - sign-off +28.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 39,717
     - 5,643.9
   * - `r14 <r14_release_1_2.rst>`_
     - partition
     - fresh clone of 2aa83bf, SIGNOFF PASS
     - sign-off +93.3
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 20,058
     - 2,729.2
   * - `r14 <r14_release_1_2.rst>`_
     - top
     - the same clone at 931966c, top rebuilt, SIGNOFF PASS
     - sign-off +53.8
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 39,055
     - 5,605.6
   * - `r15 <r15_release_1_3.rst>`_
     - partition
     - fresh clone of a1ead88, SIGNOFF PASS (recording and release runs)
     - sign-off +93.3
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 20,058
     - 2,729.2
   * - `r15 <r15_release_1_3.rst>`_
     - top
     - the same clone, SIGNOFF PASS (recording and release runs)
     - sign-off +45.0
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 37,712
     - 5,504.0
   * - `r16 <r16_release_1_4.rst>`_
     - top
     - metal-only change of release 1.3 (first list), sign-off slack
       failed on the clear's path
     - sign-off -43.9
     - -43.9
     - +4.6 (FF)
     - 0
     - 
     - 37,712
     - 5,504.0
   * - `r16 <r16_release_1_4.rst>`_
     - top
     - ``make next-top``: the new RTL from synthesis, routed (not released)
     - flow +58.3
     - 0
     - +5.4 (FF)
     - 0
     - 
     - 37,331
     - 
   * - `r16 <r16_release_1_4.rst>`_
     - partition
     - fresh clone of 41d552e, SIGNOFF PASS (recording and release runs)
     - sign-off +93.3
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 20,058
     - 2,729.2
   * - `r16 <r16_release_1_4.rst>`_
     - top
     - the same clone, revision 5 on the rebuilt base, SIGNOFF PASS in
       the recording run; release run passed at 6284ab9 after two fixes
     - sign-off +45.2
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 37,712
     - 5,504.0
