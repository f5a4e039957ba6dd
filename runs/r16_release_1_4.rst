Release 1.4: LINK_STATUS cleared by a write, made metal-only on the release 1.3 top, and flat timing on sign-off's extraction
=============================================================================================================================

Commit ``41d552e`` was cloned into an empty folder with an empty
``build/``. These ran there, with eight threads for each layout step:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8     (exit 0, 42 min 18 s)
   git pull (to ccb53b4: the recorded figures only)
   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8    (exit 2, 57 min 8 s: the top's faults failed)
   git pull (to 285470b: flat timing without prerequisites, and the hand-off's copy of an ECO top)
   signoff run signoff/blackcap_mdc.toml -j 8 --release             (exit 1, 25 min 45 s: 8 of 9 faults)
   make handoff THREADS=4, beside that run                          (exit 0, 6 min 31 s)
   git pull (to 6284ab9: the unannotated-SPEF fault cuts internal nets)
   signoff run signoff/blackcap_mdc.toml -j 8 --release             (exit 0, 27 min 17 s: SIGNOFF PASS)

The recording run built the partition from synthesis, rebuilt release 1.3
from its own commit in ``build/base/src`` (both checksums matched), applied
the change list, synthesized the new RTL for sign-off's equiv, signed both
levels off, ran the test-mode power beside the top's sign-off, then the own
tests, flat timing, the clock report and the power targets. The release run
started from the same databases. It signed the partition off and passed
every own test again, but the top's faults check failed 3 of its 9 faults
(see Verdicts), so ``make signoff`` ended with status 2. The cause was in
the Makefile, not in the layout: commit ``285470b`` mends it, and the top's
release run was repeated in the same clone at that commit, on the same
databases. It passed every fault but one, ``flat_spef_unannotated``, whose
bad input no longer reached the check (see Verdicts). Commit ``6284ab9``
moves the cut to internal nets, and the top's release run was repeated once
more, with SIGNOFF PASS (31 checks, its 9 faults and its record of 36
figures). A new fresh clone of the whole release did not fit in the session. The first ``make handoff``, started beside the release run,
refused to copy the top (``build/top/finish.odb is missing``) and was
stopped, since the ECO path writes no ``finish.odb``. Commit ``12ca532``
lets it read the ECO stage's log instead, and it ran beside the top's
repeated release run. The top picture in ``doc/`` is drawn from a working build
whose routed top equals this clone's by SHA-256:

.. code-block:: text

   a66f6512c5d5b7842eae322121c676c12500d2e8a68d98aafb1679c4a0787a4f  build/top/final.def
   a53c208a5654000d1604c6d1a0b5e928cbe1ccc66de87473eb441cddc1f914cb  build/top/final.gds

These two sums are the base of the next change. ``make handoff`` passed
its five reports, the new ``checks/base.txt`` with 11 of 11: the top's LEF
and both pin orders equal release 1.3's hand-off, and the top's GDS,
netlist, SS SPEF and three Liberty views differ from it. Its manifest lists
58 files built from ``285470b`` with no file changed. CI (``HOME= bash
.ci/run``) passed 9 of 9 in fresh clones of ``44f3676`` (612 s) and
``043486e`` (759 s), at low priority beside the sign-off runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mdc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blackcap_mdc: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mdc_quadrant: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels   (--release, ccb53b4)
   SIGNOFF FAIL blackcap_mdc (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, rebuilt   (--release, ccb53b4)
   SIGNOFF FAIL blackcap_mdc (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, rebuilt   (--release, 285470b)
   SIGNOFF PASS blackcap_mdc: 31 passed; not applicable: lock, antenna, rebuilt   (--release, 6284ab9)

The top's ``[frozen]`` check passed in every run, with 0 changes to the
base layers, the pins, the pin order and the outline against the rebuilt
base; it counts 45 nets rerouted and 3 cells added (see Not run, and
weaknesses). Lock had nothing to judge, since the clone stands outside the
project's folder; ``signoff lock`` from the project's root passes, with the
two bench files that this change may edit out of the lock. The partition's
release bench catches 26 of 30 mutants (2 others proved equivalent) and 20
of 20 in control logic, the top's 27 of 30 and 20 of 20. Both record checks
passed (25 and 36 figures within their tolerance).

The top's first release run failed three faults:

.. code-block:: text

   fail clock_report_no_sinks: the command exited with 2 and did not print 'clocks without sinks: jtag_tck'
   fail flat_spef_missing: the command exited with 2 and did not print 'error: missing inputs: build/quad/final_TT.spef'
   fail flat_spef_unannotated: the command exited with 0 and did not print '80 unannotated'

Sign-off plants each fault in a copy of the project without its files over
1 MB. ``make flat-timing`` and ``make clock-report`` listed the top's
``final.v`` as a prerequisite, which on the ECO path has a rule, so in each
copy make remade the released top and with it the release 1.3 base and the
partition, whose fresh files undid the planted faults or ended on another
error. Release 1.3 had no rule for that file, so its copies never rebuilt.
The two targets now have no prerequisites, and their scripts name each
missing input, which is what ``flat_spef_missing`` expects.

The second release run failed one fault:

.. code-block:: text

   fail flat_spef_unannotated: the command exited with 0 and did not print '80 unannotated'

The fault cuts the first 20 nets from the partition's SS parasitics. The
extraction that now writes the final SPEF lists the partition's port nets
first (``bist_done``, ``bist_fail[0]`` and on), and flat timing annotates
each such net from the top's parasitics too, so the cut left 0 nets
unannotated. Cutting the 1,001st to the 1,020th nets, which lie inside the
partition, gave the 80 unannotated drivers in a flat run at SS, and the
fault now cuts those.

The own tests passed in both ``make signoff`` runs: the reset check (1,389
checks), MBIST from the TAP on the final netlists (49), the LINK_STATUS
netlist test (39), the stuck-mask MBIST, the SLVT share (0.1% and 4.5%),
scan shift through 9 and 64 chains, the SRAM clock gates (69), the revision
ties (4 of 4, revision 0x5), the spare groups against the change list, the
review of the spares (32 and 2), flat timing (19) and the clock report.
``make power-targets`` read 8 runs and found no miss.

Specification and review
------------------------

*Blackcap-MDC interface*, section Register map, now makes LINK_STATUS a core
register that software can write. A write with bit 0 at 1 clears bit 0 at
the third ``core_clk`` edge after the request, the edge that raises the
core's acknowledge, and a response for a tag not in flight that sets the
bit at that same edge wins (section Where requests meet). A write of 0
changes nothing. ID and IDCODE read 0x5D444301, and section ECO readiness
gains a revision history (4: the release 1.3 base; 5: this change). The
reference model predicts both.

A review that read only the specification and the change gave eleven
findings (*Blackcap-MDC design review*, L1 to L11) and six cases without a
finding (L12 to L17). The one finding of high severity is older than the
change: a DESC3 write to a full thread holds the register port, so a lost
response that fills a thread leaves LINK_STATUS unreadable. It is not
mended in metal. The specification states it and gives the software check
and the recovery, and ``test=resets_fab`` covers it. Every other finding
was a statement that the specification lacked (the edges of the set and the
clear, the port's latency, a clear pending across a core reset, MBIST mode
as a fabric reset of the port, local writes).

RTL and bench
-------------

The RTL change (commit ``438f51f``) touches ``reg_port_fab``,
``reg_port_core``, ``reg_port``, ``noc_port``, the top and the ID constant.
Synthesis of the new RTL gave 28,973 cells (sign-off's count), the
netlist that sign-off's equiv compares the changed top with.

The bench gained the review's cases, each in mid-traffic where the case
allows, without a new run (``tb/README.rst``). Its workload figures are
unchanged: read, write and dual beats 1.000 a cycle, responses 0.997, fill
128 cycles, MBIST 2,807 cycles. Against release 1.1's
``tb/blackcap_mdc_tb.sv`` and ``tb/mdc_noc_stop.sv`` (commit ``1074bbc``),
the changed checks are these:

.. list-table::
   :header-rows: 1

   * - check
     - change and reason
   * - ``ID_VALUE``, and with it every ID and IDCODE check in the runs
       resets_fab, mbist, mbist_fault, tap and shift
     - 0x4D444301 to 0x5D444301: the specification's ID and IDCODE carry
       revision 5
   * - checks that LINK_STATUS ignores a write
     - none existed. The only write to an address other than a descriptor
       is to the unlisted 0x07, which stays
   * - ``tb/mdc_noc_stop.sv``
     - no check changed. It gained a stray response at a chosen cycle and
       the checks that guard it

The sign-off draw of the development run put one mutant on the changed
lines (``reg_port_core.sv:46``, the LINK_STATUS address compare stuck at
0), and the bench caught it. Six mutants made by hand on those lines all
failed the bench: the clear winning over a set, the clear ignoring bit 0, a
LINK_STATUS write never acknowledged, DESC3 written by a LINK_STATUS write,
a LINK_STATUS write that pushes a descriptor, and a clear never applied. So did seven more for the
review's cases (``tb/README.rst``).

``make link-status-netlist`` runs the clear, a write of 0, an eight-offset
sweep of a stray response around the clear's edge and the ID reads on the
final netlists. It passed 39 checks on the changed top with the pattern
``ccccSSSS``, and failed 18 of 39 on release 1.3's netlist
(``make link-status-netlist-case``), as it must.

The metal-only change
---------------------

``make eco-base`` took release 1.3's files with ``git archive a1ead88``
into ``build/base/src`` and ran that tree's own ``make final-top`` (11 min
44 s at eight threads in the working build). Its routed top equals run
r15's:

.. code-block:: text

   872c2aad7a47bed1d252c6e70244f766d218bdaa41d290ddebe670e73b442b07  build/base/src/build/top/final.def
   a5fd324681bc87c5fdf73694e1fdd54b396fbab330504331f7d1595cec7a50b5  build/base/src/build/top/final.gds

The change list ``eco/revision_5.eco`` uses 15 spare gates and 3 spare tie
cells of five groups, and swaps revision bit 0 to its tie-high. No spare
flop is used.

.. list-table::
   :header-rows: 1

   * - group (place, um)
     - cells used
     - function
   * - 0 (138, 14), fabric side
     - 2 AO22, 1 NAND2, TIEHI
     - a LINK_STATUS write is a core access, and only a DESC3 write writes
       DESC3 when the core acknowledges
   * - 1 (117, 28), core side
     - 2 NAND2, 2 NOR2, 1 AO22, 2 AOI22, 1 OAI22, 1 BUF, TIEHI, TIELO
     - push and acknowledge terms, the clear, and the first buffer of its
       wire
   * - 20 (123, 105) and 21 (123, 166)
     - 1 BUF each
     - the clear's wire up the spine
   * - 2 (129, 219), network port
     - 1 NOR2
     - the link error's hold term becomes ``link_error & !clear``

The clear is made in ``core_clk`` from ``request_sync``, the core's
acknowledge and the request fields that the fabric side holds
(``request_write``, ``request_addr`` and ``mem_stride[0]``, which carries
the write data's bit 0 in ``request_desc[13]``). The fields enter the core
domain through the crossing that the sign-off configuration already lists
as ``qualified`` from ``u_reg_port.u_fab.request_desc``, ``request_write``
and ``request_addr``, whose reason now names the clear, and they stay
bounded by the constraints' max delay of one ``core_clk`` period. The scan
chains are unchanged: no spare flop was put to use, the chain file is the
base's, and scan shift passes on the final netlist through all 64 chains.

.. list-table:: The changed top against its base
   :header-rows: 1

   * - figure
     - release 1.3 (run r15)
     - revision 5
   * - cells (fill), cells moved or resized
     - 96,350 (52,549)
     - 96,350 (52,549), 0
   * - pins moved, cells with a changed pin
     - 
     - 48, 25 (15 spare gates, 3 spare ties, 5 cells that take the
       change's nets and 2 that read revision bit 0)
   * - nets with changed pins (new)
     - 
     - 45 (18)
   * - nets whose wires changed
     - 
     - 45, the changed ones; 40,621 held
   * - layers with changed wires or vias (the masks to make again)
     - 
     - M2 to M7 and V1 to V6: 45 nets on M2, 44 on M3, 31 on M4, 21 on M5,
       10 on M6, 4 on M7
   * - setup at SS, hold at FF (sign-off)
     - +45.0 ps, +4.6 ps
     - +45.2 ps, +4.6 ps, on the base's worst paths
   * - worst path through the change (setup at SS, the stage's own timing)
     - 
     - +153 ps (``request_addr[3]`` through the push term)
   * - run time of ``make final-top`` after the base
     - 
     - 1 min 8 s (the stage 29 s, the GDS merge the rest)

What went wrong:

* The first change list gated the clear with the core's ``serve`` term.
  Sign-off's slack check failed it by 43.9 ps at SS, from
  ``u_core_rst_sync.u_sync.stage2`` to ``u_noc_port.link_error``: the core
  reset's buffer tree reached ``serve`` at 0.83 ns, and a ``NOR2x1`` drove
  the 77 um to the first buffer. The link error's next state already
  applies the reset, so the clear now takes ``request_sync`` and the
  acknowledge from their flops, the address enters last, and a spare
  ``BUFx2`` drives the wire. The stage's own timing then gave +234 ps of
  setup through the clear's wire, and sign-off's worst setup path stayed
  the base's.
* The router rerouted the neighbours of the changed nets to clear its
  violations: 192 nets had new wires on M2 to M7 for the first list (35
  changed) and 217 for the second (45 changed). The ECO stage now holds every net it does not change (special
  for the route, its shapes as blockages for global routing) and fails if a
  held wire moves. Only the 45 changed nets moved. The changed nets still
  use M6 and M7 where the router took them there, so the masks are those
  of M2 to M7.
* The rebuilt base's GDS first differed from run r15's, with the same DEF:
  the GDS merge orders the top's instances by the paths that it is given,
  and the base had been built with an absolute ``BUILD``. It is now built
  from inside its tree, as the release was.
* ``make eco-review-database`` found revision bit 0's new net without
  ``dont_touch``, because the swap moved the loads onto the tie-high's own
  unmarked net. The stage now marks it.
* The partition's views did not follow its SPEF, which the finish stage
  now writes through another extraction, so a build kept stale SS and FF
  views. The views now list the SPEF among their inputs.

``make next-top`` laid the new RTL out from synthesis in ``build/next``, as
the next full revision would start. It is not a release bar. Its flow
timing at finish: setup +58.3 ps at SS and hold +5.4 ps at FF in every
mode, 28,981 cells at synthesis and 37,331 in the final netlist, 263 hold
cells from the routed ECO.

Flat timing on sign-off's extraction
------------------------------------

The finish stage of both levels and the ECO stage now write their final
SPEF through OpenROAD's extraction, as sign-off extracts. The partition's
routed DEF and GDS still equal release 1.3's (``921d41a6...``,
``e431bacb...``), and so do its netlist and LEF. Its finish run takes 23 s
against 13 s. Its Liberty views changed as below (values at 40 ps slew and
23 fF, means with the range at SS):

.. list-table::
   :header-rows: 1

   * - arcs (count)
     - SS
     - TT
     - FF
   * - clock to output, ``core_clk`` (614)
     - -5.0 ps (-8.2 to -0.1)
     - -2.9 ps
     - -1.8 ps
   * - clock to output, ``fab_clk`` (134)
     - -2.3 ps (-3.9 to -0.9)
     - -1.4 ps
     - -1.0 ps
   * - setup, ``core_clk`` (664)
     - +2.1 ps (-1.0 to +3.8)
     - +1.3 ps
     - +0.7 ps
   * - hold, ``core_clk`` (658)
     - -2.2 ps (-3.7 to +0.8)
     - -1.2 ps
     - -0.8 ps
   * - setup and hold, ``fab_clk`` (188, 184)
     - +0.6 ps, -0.6 ps
     - +0.4 ps, -0.4 ps
     - +0.2 ps, -0.3 ps
   * - output transition (748)
     - +0.1 ps (up to +3.4)
     - +0.1 ps
     - +0.1 ps

Flat setup at SS rose from +27.0 ps to +44.8 ps, on the same endpoint
(``u_noc_port.rsp_data_q[23]``, from ``noc_rsp_data[23]``): the top's
``core_clk`` tree arrives about 15 ps later on OpenROAD's extraction. Flat
hold at FF is +4.6 ps in every mode, against +6.7 ps.

Release targets
---------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3 (run r15)
     - release 1.4 (run r16)
   * - sign-off setup at SS at least +40 ps at the top
     - +45.0 ps
     - +45.2 ps
   * - hold at FF at least 0 with 8 ps of uncertainty, every mode
     - +4.6 ps
     - +4.6 ps in every mode
   * - flat setup at SS at least +40 ps, flat hold at FF at least 0
     - +27.0 ps (missed), +6.7 ps
     - +44.8 ps, +4.6 ps in every mode
   * - functional peak at most 266 mW at the top
     - 258.18 mW
     - 258.17 mW
   * - drop at most 1.90% (top) and 0.25% (partition) on each rail
     - top 1.49% and 1.75%, partition 0.169% and 0.150%
     - top 1.49% and 1.75% at the peak, 1.36% and 1.34% in MBIST, 0.59%
       and 0.70% in shift; partition 0.169% and 0.150%, at most 0.169% in
       every mode
   * - power in the test modes (top, partition)
     - MBIST 202.87 and 41.16 mW, shift 103.36 and 21.29 mW
     - MBIST 202.64 and 41.16 mW, shift 103.34 and 21.29 mW
   * - MBIST from the TAP and scan shift on the final netlists
     - 36 of 36 macros, 9 and 64 chains
     - 49 checks, 36 of 36 macros; 9 and 64 chains
   * - the bench's throughput figures
     - fill 128 cycles, beats 1.000, 1.000, 0.997, MBIST 2,807 cycles
     - unchanged
   * - network port registers about their mean arrival (at most 46.85 ps)
     - -4.0 to +11.3 ps (SS)
     - -4.6 to +13.0 ps (SS), -3.1 to +19.6 ps (FF)

Not run, and weaknesses
-----------------------

* The change's own nets take M2 to M7, so the masks of M2 to M7 and V1 to
  V6 would be made again. A route held to M2 to M5 would have kept M6, M7,
  V5 and V6. It was not reached: a net that gains a load is rerouted in
  full, and a lower top layer stops the router at the base's guides.
* At 3 places a changed net runs at the layer's own spacing beside a held
  clock wire rather than at the clock's wider spacing. They pass DRC and are
  in the timed parasitics.
* Sign-off's frozen check counts 3 cells as added: the spare tie cells of
  groups 0 and 1 that drove no net in the base DEF, which it reads as a
  netlist. The ECO stage's own comparison finds every cell, fill included,
  at its base place and master.
* Flat timing's annotation count cannot see a partition's port nets
  missing from the partition's SPEF, since the top's parasitics annotate
  the same flat net. A cut of the first 20 nets passed unseen.
* The review's finding L5 (a DESC3 write to a full thread holds the port)
  is not mended, since the RTL changes only for this change.
* The bench's MBIST case cannot tell the clear from MBIST mode's own reset.
* The hand-made mutants ran on scratch copies of the RTL and are not part of
  any sign-off run. Sign-off's own draw put one mutant on the changed lines.
* The first clone of this release (``44f3676``) failed the top's equiv,
  size and gatesim, because ``make final-top`` did not synthesize the new
  RTL for ``files.synth`` on the ECO path; everything else passed there.
  The fix is commit ``41d552e``, and everything ran again in a new clone.
* The new netlist test repeats the MBIST netlist test's power-up sequence
  (17 lines) and the shape of its compile script. They were left as they
  are.
