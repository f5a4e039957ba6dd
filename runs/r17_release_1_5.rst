Run r17: release 1.5 layouts, not signed off
============================================

Release 1.5 (revision 6) mends the fabric ports' ready outputs in reset,
the order of the MBIST clock switch and round-robin service, and lays out
both levels again from the RTL. All runs were made in the working build
with ``THREADS=8``.

Benches
-------

``signoff run --only design,bench`` passed both levels: the partition's
locked bench (10 items) and the top bench (17 items), whose ``resets_fab``,
``mbist`` and ``ordering`` runs end with the new phases. On release 1.4's
RTL those phases fail (a write accepted at the fifth fab_clk edge of
``fab_rst_n`` lost, 4 words; wrong read data with ``rd_valid`` high after
Update-IR of MBIST_RUN; thread 0 starting two loads while thread 5's load
was free to start). ``bench_fill_4k_cycles`` stayed 128 and every workload
beat figure 1.000 (response 0.997).

Layout
------

.. list-table::
   :header-rows: 1

   * - build
     - partition setup SS / hold FF
     - top setup SS / hold FF
     - note
   * - 1 (flow finish)
     - +19.6 / -76.3 ps
     - not run
     - the drained flag's new crossing was unconstrained
   * - 2 (flow finish)
     - +84.7 / +9.3 ps
     - +34.7 / +5.4 ps
     - sign-off of the top's slack: +38.8 ps setup SS, +4.4 ps hold FF;
       partition sign-off 27 passed, crossings and record failed
   * - 3 (flow finish)
     - +81.4 / +7.5 ps
     - +14.5 / +2.5 ps
     - bist_drain and bist_drained on the partition chains; hold cells
       trimmed in the routed ECO (4 swapped)
   * - 4 (flow finish)
     - +81.4 / +7.5 ps
     - +14.5 / +2.5 ps
     - build 3 again on a new machine from an empty build folder, equal
       figures
   * - 5 (flow finish)
     - unchanged
     - +22.0 / +4.2 ps
     - the outputs' hold left to the routed ECO; its hold cells from all
       three thresholds
   * - 6 (flow finish)
     - unchanged
     - not kept
     - hold cells stepped down more than once, still on unrouted nets: the
       same 23 steps as build 5
   * - 7 (flow finish)
     - unchanged
     - +24.1 / +4.2 ps
     - hold cells stepped down on their extracted routes (41 steps)
   * - 8 (flow finish)
     - unchanged
     - +41.4 / +4.2 ps
     - no RVT HB4xp67, so an input that needs more gets two cells (488
       added, 182 steps down)

Build 2's partition sign-off failed crossings because the SRAM select is
held by case analysis in every mode, so its synchronizer forms no crossing
(the entry was removed), and record, because the figures changed. Build 2's
chain check failed: the top's 40 new flops made its longest chain 267 and
the partition's 253, more than 5% apart. The round-robin turns then came
from the output registers' thread fields (8 flops fewer), and build 3 put
the MBIST switch's two drain flops on the partition chains (longest 266).

In build 2 the worst top setup paths at SS were network response inputs
with a hold cell (HB4xp67, 107 ps at SS), whose hold at FF was 14 to 16 ps
against the 4 ps aimed for. The routed ECO now swaps such cells for faster
ones. In build 3 the worst path, ``noc_rsp_data[37]``, had its register
clocked 100 ps before the mean arrival of the port registers (696.8 ps), so
the top's setup fell to +14.5 ps. The cause of that tree was not traced.

Builds 4 to 8 were judged by ``make port-paths``, which times the final
extraction at one corner. In build 4 the outputs were the worst: each had a
hold cell from the repair after the clock tree, beside the port's 10 fF load,
and ended 39 to 71 ps over hold at FF. The inputs' HB4xp67 cells, chosen by
table delays that fall short of the routed ones, left them 10.4 ps over hold
at FF (median), and the trim ran on the nets before they were routed, where
the new cells looked faster than they are. The outputs' nets are now held for
the routed ECO like the inputs', which delays an output at its port buffer's
input. The ECO picks from the eight hold cells that ``scripts/hold_cell_delays.py``
keeps, and steps each cell down on its extracted route.

.. list-table:: Network ports of the top, one corner on the final extraction
   :header-rows: 1

   * - figure
     - build 4
     - build 8
   * - hold cells on inputs, outputs
     - 266, 341
     - 482, 0
   * - input setup at SS, worst / median
     - +30.8 / +41.7 ps
     - +55.6 / +69.5 ps
   * - input hold at FF, worst / median
     - +4.5 / +10.4 ps
     - +3.3 / +5.6 ps
   * - output setup at SS, worst / median
     - +21.1 / +52.7 ps
     - +48.8 / +95.7 ps
   * - output hold at FF, worst
     - +39.3 ps
     - +30.8 ps

Sign-off record run
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on build 8 passed the partition
(SIGNOFF PASS, 28 passed) and failed the top on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The placer's own repair in global placement had removed the buffer that
``buffer_ports`` put on ``core_rst_n``. The same run's ``make flat-timing``
failed setup at SS (-52.4 ps) and hold at TT (-150.1 ps) at the first stages
of ``u_bist_drained_sync``, whose crossing the flat additions did not bound.
Global placement now buffers such an input again, and the flat additions
bound the two MBIST switch crossings. The first version of the buffer step
named the new buffer wrongly for its dont-touch mark, so the setup repair
of detailed placement removed it again (build 9, sign-off electrical failed
once more). Its top GDS, merged in a build folder at another path, also
failed LVS (the partition copies not at their places), as the merge depends
on the paths. Build 10 marks the inserted instance in the database, and was
built in the project's own build folder. The partition's DEF, netlist and
Liberty views stayed equal through builds 8 to 10.

The top's sign-off of build 10 (``signoff run`` with ``--record``, then
``make -k tests flat-timing clock-report``, ``make test-power`` and
``make power-targets``) passed: SIGNOFF PASS blackcap_mdc, 29 passed, and
every own test, flat timing, the clock report and the power targets.

.. list-table:: Top of build 10 against release 1.4 (sign-off record runs)
   :header-rows: 1

   * - figure
     - release 1.4 (run r16)
     - release 1.5 (build 10)
   * - setup at SS, hold at FF (sign-off, every mode)
     - +45.2 ps, +4.6 ps
     - +54.8 ps, +1.6 ps
   * - flat setup at SS, flat hold at FF
     - +44.8 ps, +4.6 ps
     - +54.3 ps, +1.6 ps (``noc_rsp_data[35]``)
   * - functional peak power
     - 258.17 mW
     - 257.61 mW
   * - cells at synthesis (partition, top)
     - 17,155 and 28,973
     - 17,544 and 29,026
   * - network port registers about their mean clock arrival
     - -4.6 to +13.0 ps (SS)
     - -6.6 to +34.5 ps (SS), -7.2 to +31.1 ps (FF)

Release run, hand-off and CI
----------------------------

A clone of commit ``3c2769f`` with an empty build folder built both levels
with ``THREADS=8``. Its final DEF, GDS and netlist of both levels equal the
working build's by SHA-256. The clone was then pulled to ``fa3b2ea``, which
changes only documents and the recorded figures, so no stage ran again, and
``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` exited 0
in 42 minutes::

    SIGNOFF PASS mdc_quadrant: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS blackcap_mdc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    power_targets: 8 runs read, 0 misses

The partition's faults passed 5 of 5, the top's 9 of 9, and the record 25 of
25 and 36 of 36. The release benches caught 26 of 30 mutants (survivors 7,
18, 27, 29) and 27 of 30 (survivors 10, 15, 20), with 20 of 20 control
mutants at both levels. ``make handoff`` in the same clone wrote 57 files and
passed 4 of 4 check reports. CI (``HOME= bash .ci/run``) passed 9 of 9 checks
in 863 s in a fresh clone of ``fa3b2ea``, beside the release run.

Not run
-------

A fresh clone of the final commit was not run through the release, since the
commits after ``fa3b2ea`` change only documents.
