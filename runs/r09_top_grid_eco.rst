Top grid, clock skew and routed ECOs
====================================

The build folder was empty at the start of this run, so both levels were
rebuilt from synthesis. The partition came out as before. Its finish stage
read +52.7 ps of setup at SS and +9.0 ps of hold at FF, and its whole
sign-off run again ended in SIGNOFF PASS (28 passed).

IR drop at the top
------------------

The top's grid fed each bump at the four crossings of its own M8 and M9
straps under the pad, with straps every 10 um. Three changes went in one
after the other, each measured by sign-off's ir check on a routed top.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst node
   * - M8 and M9 at 10 um, 4 feed points a bump (r07)
     - 3.48%
     - 3.80%
     - not recorded
   * - M8 and M9 at 6.25 um, feed points 1 um apart along every strap
       under the pad (416 VDD and 384 VSS points)
     - 2.77% (19.4 mV)
     - 3.06% (21.4 mV)
     - ``u_quad1`` supply pins
   * - as above, with M7 at 5.4 um and a VDD strap over the middle of
       every partition (run of ``make signoff`` in a fresh clone, run r10)
     - 1.77% (12.4 mV)
     - 2.06% (14.4 mV)
     - the tracker's SRAM (VDD), ``u_quad1`` supply pins (VSS)

Sign-off draws each partition's current (49.31 mW, from the partition's own
run) at the middle of each of its M6 supply pins. The pins are 0.288 um
wide, and with M7 straps every 10.8 um the middle of each pin lay 2.9 um
of M6 from the nearest strap. The current file of the run shows 2.35 mA on
that piece of M6, about 9 mV of the 19.4 mV at the worst node. Away from
the macros, the top's own cells dropped at most 9.3 mV (1.33%), and 2 to
5 mV on average, rising with the distance to the nearest bump.

M5 straps at 2.7 um, meant to bring the spine SRAMs' M4 pins closer to a
strap, overflowed the first global route by 48,402 tracks (34,761 with the
grid before) and left -24.1 ps of setup on the global routes, below the
flow's limit of -20 ps. That run was stopped, and M5 went back to 5.4 um.
With M7 alone at 5.4 um, the first global route overflowed by 41,897
tracks, and repair left -6.7 ps of setup on the global routes.

Clock skew and hold at the top
------------------------------

On the first rebuild, sign-off timed setup at SS at -15.5 ps
(``noc_rsp_data[89]`` to ``u_noc_port.rsp_data_q[89]``) and found two
network port registers 76 ps after their mean clock arrival, against 46.85
ps. The tree builder, left without a skew limit, had spread the top's
core_clk registers from 187 to 437 ps for setup at SS, and the flow's hold
repair then put up to six buffers on those inputs. The tree is now built
with ``-max_skew 40``. On the same placement the hold violations after
the tree fell from 28,000 ps to 12,000 ps in total at FF, and the hold
buffers of that stage from 4,744 to 2,522.

The timer takes extracted parasitics only from a SPEF, and in a session
with a scene for each mode only when each scene names it. The routed ECO
stages and the finish stage timed every scene but the first on estimated
wires before. They now read the SPEF by name. The routed ECO is two
stages:

* ``route_eco`` works at FF alone, as sign-off times it. It puts a buffer at
  the pin of every register or partition input whose path from a port is
  under 12 ps of hold, and at the end pin of every other path that misses
  hold.
* ``slew_eco`` works at SS. It mends slews, also on the nets that case
  analysis holds in every mode, and then the last setup misses by cell sizes
  and thresholds.

.. list-table:: Routed top from the same placement, flow's own timing
   :header-rows: 1

   * - stages
     - setup SS (ps)
     - hold FF (ps)
   * - first rebuild, ECO on estimated wires (its FF figure is from a
       scene that had no parasitics)
     - -24.2
     - -2.0
   * - skew limit, ECOs on the SPEF, 25 ps port margin
     - -15.8
     - +9.3
   * - 12 ps port margin
     - -7.9
     - +9.3
   * - setup repair by sizes at SS
     - +10.9
     - +9.3

Flat timing and the clock report
--------------------------------

``make flat-timing`` and ``make clock-report`` time the routed top flat,
with the partition's netlist and SPEF in every copy. On the first rebuild,
the flat run found the same setup misses at SS as the top's own timing,
and one more: in capture mode, paths from ``noc_rst_n`` through the reset
bypass of both levels into partition flops took 159 ps over one core_clk
period. Each level bounds its own part of such a path to one period, so
the flat constraints now bound the whole path by the sum of the two.

The flat check was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - core_clk period cut to 700 ps in a scratch copy of the constraints
     - ``6 passed, 3 failed``
   * - 20 nets taken out of the partition's SPEF (80 unannotated drivers)
     - ``8 passed, 1 failed``
   * - SPEF missing
     - ``0 passed, 6 failed``

The clock report failed on a clock with no sinks.

Final top
---------

The final top was built from the commit that set M7 to 5.4 um. Its finish
stage reads +17.7 ps of setup at SS and +9.8 ps of hold at FF in every
mode. The routed ECO added 3 hold buffers, and the slew stage mended 37
pins over the limit. ``make flat-timing`` on it passed all 19 checks, with
every net of both levels annotated. It gave setup +21.1 ps at SS and
+115.1 ps at TT, and hold +9.0 ps at FF and +16.5 ps at TT. The 633 network
port registers lie -3.7 to +12.9 ps about their mean clock arrival at SS and
-3.0 to +12.4 ps at FF (``make clock-report``).

``make tests`` passed on the final netlists:

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - four-state reset check
     - pass (1,160 checks)
   * - MBIST from the TAP
     - pass (all 36 macros, done within 2,679 core cycles)
   * - stuck-mask MBIST
     - pass
   * - SLVT share
     - pass (0.1% and 4.3%)
   * - scan shift
     - pass (all 64 chains)

The whole sign-off run of this top is described in *Whole sign-off runs on
the rebuilt levels*.
