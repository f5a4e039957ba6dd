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

Not run
-------

Sign-off of build 3, the project's own tests, flat timing, the record and
release runs, the hand-off and CI were not run on release 1.5.
