Whole sign-off runs
===================

The partition and the top were each run through the whole sign-off at the
same time, from the commit that added the partition-level bench.

The partition's run ended in SIGNOFF PASS, with 27 checks passed and 7 not
applicable (frozen, antenna, rebuilt, levels, goals, faults, record). Its
figures are in ``runs/signoff.csv``. Mutants came to 26 of 30 over all
modules and 20 of 20 in control logic, against 16 of 30 in the run before
the packed run and the partition-level bench.

The top's run failed these checks:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - lvs
     - ``6 cells differ between the GDS and the database: u_quad1 (mdc_quadrant) is not at its place in the GDS``
     - the GDS merge placed each mirrored partition a width to the side. The
       merge now places blocks by their corner. lvs was not run again
   * - slack
     - ``hold/func/FF: -0.006245 ns ... noc_rsp_data[9] to u_noc_port.rsp_data_q[9]``
     - three capture flops of the response port on a late clock leaf
   * - electrical
     - ``slew/func/SS: 38 pins over; worst rebuffer4501/A 0.517 ns (at most 0.32)``
     - drivers of nets held by case analysis, which the flow's repair skips
   * - sdc
     - ``output_delay/func: scan_out[0] ... [0, 0] ns ... (max above 0)``
     - the scan outputs had no budget outside shift. They now take 100 ps,
       and the early run of the top then passed sdc
   * - power, ir
     - error
     - the top read the partition's report while the partition's run was
       rewriting it. The layout run before gave 244.1 mW and a drop of 3.48%
       (VDD) and 3.80% (VSS), against 2.1%

During these runs a build of the top's GDS also rebuilt the partition's
stages and the top's stages up to detailed routing in ``build/``, because
the stage stamps had changed with the scripts that both levels use. The
partition rebuilt to the same chains. The top's final database and GDS were
not rebuilt, and the chain file committed with them still describes them.
The drc of the top ran on the GDS before the merge was corrected, and its
result was not read.
