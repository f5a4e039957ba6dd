Release 1.3: spare cells, a metal-programmable revision, the metal-only ECO stage, and hold cells and drop at their causes
=========================================================================================================================

Commit ``a1ead88`` was cloned into an empty folder with an empty
``build/``. These ran there, with eight threads for each layout step:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8     (exit 0, 66 min 34 s)
   make pin-order                                                  (no change)
   git pull (to 6ec7c9f: the recorded figures and the chain file the build wrote)
   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8    (exit 0, 48 min 51 s)
   make handoff THREADS=4, beside the release run                  (exit 0, 9 min 46 s)

Both ``make signoff`` runs ran through without a stop. The recording run
built both levels from synthesis, signed them off, ran the test-mode power
beside the top's sign-off, then the own tests, flat timing, the clock
report and the power targets. The commit that the clone was then brought to
changes no input of a layout stage, so the release run started from the
same databases. ``make handoff`` passed its four reports, and its manifest
names commit ``6ec7c9f`` with no file changed from it. The recorded figures
are committed in ``runs/signoff.csv``, and the top picture in ``doc/`` is
drawn from this clone's layout.

An earlier fresh clone, of commit ``578bad3`` with two spare flops a group,
passed its recording run at both levels, but the partition's release run
failed its faults check: the clean run of ``make check-quad`` found the
partition's chains 7 and 8 (252 flops) under 95% of the top's longest
(266), and CI failed the same check. Its release run was stopped, one spare
flop a group was given (commit ``a1ead88``), and everything was run again in
a new clone. The figures below come from that clone alone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mdc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blackcap_mdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mdc_quadrant: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS blackcap_mdc: 30 passed; not applicable: lock, frozen, antenna, rebuilt   (--release)

Lock had nothing to judge, since the clone stands outside the project's
folder; ``signoff lock`` from the project's root passes. The partition's
release bench catches 26 of 30 mutants (2 others proved equivalent) and 20
of 20 in control logic, the top's 26 of 30 and 20 of 20. The top's release
run passed its 9 faults and its record, 36 of 36 figures within their
tolerance of the recording run's. The own tests passed in both runs: the
reset check (1,389 checks), MBIST from the TAP on the final netlists (49),
the stuck-mask MBIST, the SLVT share (0.1% and 4.5%), scan shift through 9
and 64 chains, the SRAM clock gates (69), the revision ties (4 of 4), the
spare groups, the review of the spares (31 and 2), flat timing (19) and the
clock report. ``make power-targets`` read 8 runs and found no miss.

Spare cells
-----------

Spare groups are added after global placement (``flow/spares.tcl``): one at
the median place of the registers of each of the seven units where a late
change would land (register port, thread sequencer, both address
generators, tracker, network port, TAP), and one at the centroid of the
top's cells in each 30 um square that holds 60 of them or more, unless a
unit's group lies within 18 um. Each group has one ``SDFHx1``, two each of
``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1`` (the kit has no
MUX2), ``AOI22x1`` and ``OAI22x1``, one ``XOR2x1``, one ``TIEHIx1`` and one
``TIELOx1``, and three ``TIELOx1`` that tie its inputs.

The first builds had four and then two flops a group. With four the top's
28 chains came to 268 flops, with two to 266, and the partition's chains of
252 flops then lay under 95% of the longest, which the floorplan check's
chain balance fails. One a group keeps the top's chains at 264 and 265.
The first build also had three spare flops resized to ``SDFHx2`` by the
placement repair, before they were marked dont_touch, and one revision pair
6.1 um apart after legalization. Both are fixed: the flops are marked once
the scan stitch has joined them, and the revision pairs are placed side by
side again after legalization and fixed. Sign-off's frozen check could not
read that build's DEF, because each spare tie net had its tie cell's name;
the nets are now ``spare_N_tie_k_out``.

.. list-table:: Spares of the released top (``make spares-report``)
   :header-rows: 1

   * - figure
     - value
   * - groups, cells (input ties)
     - 29, 609 (87)
   * - area
     - 63.4 um2
   * - share of the top's own cells
     - 1.6% of 37,103
   * - largest distance from a top cell to a group
     - 54.7 um (a port buffer on the north edge); 41.3 um for any other
       cell
   * - spare flops on the chains
     - 29, top chains of 264 and 265 flops

Revision field
--------------

The revision (IDCODE and ID bits 31:28) comes from four ``revision_tie``
wrappers, each a kept ``TIEHIx1`` and ``TIELOx1``. ``make revision-ties``
on the released netlist and DEF passed all four bits (value 0x4, 2 or 3
loads reaching the TAP's and the register port's registers, the cells of
each pair 0.16 um apart). ``make revision-ties-case`` synthesizes the RTL
with the field as a plain constant (``tests/cases/revision_folded.patch``)
and the check fails on that netlist, 0 of 4 bits, as it must. The locked
bench passed on the new RTL with the ID at 0x4D444301.

Metal-only ECO stage
--------------------

The base is the released top of this clone:

.. code-block:: text

   872c2aad7a47bed1d252c6e70244f766d218bdaa41d290ddebe670e73b442b07  build/top/final.def
   a5fd324681bc87c5fdf73694e1fdd54b396fbab330504331f7d1595cec7a50b5  build/top/final.gds

A later ECO shows that it starts from this base by these checksums of the
files it reads. Two scratch change lists, which are not released, ran on it
from the project's checkout, each into a folder of its own outside the
clone:

.. code-block:: text

   make eco ECO_BASE=<clone>/build/top ECO_LIST=tests/cases/eco_revision_step.eco ECO_BUILD=<trials>/revision_step THREADS=4
   make eco ECO_BASE=<clone>/build/top ECO_LIST=tests/cases/eco_register_clone.eco ECO_BUILD=<trials>/register_clone THREADS=4
   make eco-signoff (the same three variables), checks frozen, slack and electrical

The revision step moves the three loads of bit 0 (IDCODE bit 28) from
``g_revision[0].u_tie.u_low`` to ``u_high``, which reads revision 0x5. The
register clone joins the ``D`` of ``spare_6_sdfhx1_0`` to the ``D`` net of
``u_agu_load.u_walker.rows_left[0]$_DFFE_PP_``, 1.9 um away, and drives two
of the register's seven loads (``_49116_/B2``, ``_49120_/B2``) from the
clone's ``QN`` through ``spare_6_bufx2_1``. The clone keeps its ``CLK``,
``SI`` and ``SE``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision step
     - register clone
   * - wall time of ``make eco`` (stage alone)
     - 51 s (9 s)
     - 51 s (10 s)
   * - pins moved, cells changed
     - 3 pins, 2 cells
     - 4 pins, 4 cells
   * - nets changed (made)
     - 2 (0)
     - 5 (1)
   * - routing violations, wiring faults
     - 0, 0
     - 0, 0
   * - cells in place (fill)
     - 96,350 (52,549), as in the base
     - 96,350 (52,549), as in the base
   * - frozen (base_layers, pins, pin_order, outline)
     - PASS, 0 changes each; 0 cells added, removed, resized or moved, 2 nets rerouted
     - PASS, 0 changes each; 0 cells added, removed, resized or moved, 5 nets rerouted
   * - setup at SS, hold at FF (base +45.0 ps, +4.6 ps)
     - +45.0 ps, +4.6 ps
     - +45.0 ps, +4.6 ps
   * - sign-off run of the three checks
     - 6 min 37 s, slack and electrical PASS
     - 6 min 49 s, slack and electrical PASS

In both trials the worst setup and hold paths stayed those of the base, and
the nets routed again were only the changed ones. Sign-off's equiv check of
the register clone's netlist against the synthesized netlist passed (6 of 6,
compared with ``scan_en`` at 0, scan outputs left out), so the clone keeps
the function. ``make eco-case`` on the same base refused
``tests/cases/eco_bad_names.eco`` with one line for each of its three faults
and wrote no database.

What went wrong: the first try of the trials, on a top of commit
``3986de0``, could not be judged, because sign-off's frozen check reads the
base DEF as a netlist and each spare tie net had its tie cell's name
(``Cannot add cell spare_0_tie_0 because a signal with the same name was
already created``). The nets were renamed before the release build. DRC and
LVS of the changed GDS and hand-off views built from it were not run.

Hold cells
----------

The top's hold repairs now use the kit's hold cells ``HB1xp67`` to
``HB4xp67`` (freed only around hold repair, as in the partition), and the
routed ECO takes for each end the hold cell whose delay covers the need,
swapping a placed one for a slower one before it adds another. Hold repair
keeps 30 ps of setup at SS that it may not spend: without it an
``HB4xp67`` on a 5.5 fF SRAM address net took 175 ps at SS and left that
path 8 ps over setup.

The 8.5 ps by which the routed ECO timed ``noc_rsp_data[229]`` above
sign-off at FF in run r14 is the parasitics. Run r14's layout was not at
hand, so the terms were compared on a routed top of this release's first
build, where the ECO timed ``rsp_data_q[221]`` at +10.1 ps and sign-off at
-6.9 ps. The capture clock arrived 19.2 ps later at sign-off, 13.0 ps of it
in the wires of the long ``core_clk`` nets of the tree and 6.2 ps in cells
slowed by the larger slews, and the mean arrival's reference came 2.1 ps
later. Derates, uncertainty, reconvergence credit (0 in both) and the
timing mode did not differ. With sign-off's own SPEF read into the flow's
session, all 266 network input ends agreed with sign-off within 0.45 ps,
against -1.0 to +17.9 ps on the router's extraction. The routed ECO and the
slew ECO now extract the routes with OpenROAD and the kit's via resistances
(``flow/open_parasitics.tcl``), which gave sign-off's SPEF but for its date line,
and the ECO aims 4 ps over hold. In the released build it timed hold at FF
at +4.8 ps, and sign-off read +4.6 ps in every mode.

In that first build 36 network input registers on one branch of the tree
came 10 to 34 ps after the mean arrival that their hold budget counts from,
which took up to 50 ps of hold cells each at FF and the setup of those
inputs down to +5 ps at SS. After the tree the flow now moves each such
register clocked more than 8 ps after the mean to the nearest earlier leaf
net within 30 um; it moved 4 in the released build, whose network port
registers lie within -2.8 and +10.3 ps of their mean at FF (``make
clock-report``; -2.3 and +12.2 ps in run r14).

The fabric inputs' 1,010 hold cells of run r14 were not seen again. On the
first build of this release the partitions' 368 fabric pins met hold with
no cell: their clock pins lie about 92 ps before the mean ``fab_clk``
arrival, since the tree balances them by the view's insertion delay (62 to
108 ps at FF), which exceeds the view's hold need (31 to 43 ps) and the
8 ps uncertainty. Cells return when a pin comes within about 26 ps of the
mean. The cause of run r14's count could not be traced without its layout.

.. list-table:: Hold cells of the top by class, with their power at the peak (TT)
   :header-rows: 1

   * - class
     - run r14
     - run r15
   * - network inputs
     - 998
     - 265 (231 HB4xp67, 17 HB3xp67, 12 HB2xp67, 5 HB1xp67), one a port,
       all from the routed ECO
   * - fabric inputs
     - 1,010
     - 40 (37 HB3xp67), 34 of them on the way of ``reg_req`` to the
       register port; none at a partition pin
   * - scan and other inputs
     - 66
     - 30
   * - internal
     - 1,385
     - 310 (248 HB1xp67, 36 HB2xp67, 19 HB3xp67, 1 HB4xp67, 6 BUFx2 or
       BUFx4), 37 of them at SRAM pins
   * - all, power
     - 3,459, 589.9 uW
     - 645, 76.0 uW

The network inputs now take one hold cell each, where run r14 gave most of
them four ``BUFx2``. The internal hold cells fell from 1,385 to 310, most of
them ``HB1xp67`` in place of buffers, and the hold cells' power from
589.9 to 76.0 uW. Builds differ: a working build with four spare flops a
group had 973 hold cells, 361 of them at partition fabric pins, and the
build of commit ``578bad3``, with two, had 1,042, none there.

Drop at the tracker
-------------------

The tracker SRAM drew its supply through its M4 stripes from one or two M5
pairs of each rail that crossed its 8.36 um, and sign-off fed each stripe at
its middle, up to 2.9 um of thin M4 from the nearest pair. It now has a macro
grid of its own (``power(instance_grids)``): M5 pairs every 2.7 um, three
over it with one across the middle of its stripes, and M6 pairs every
2.7 um. For each rail it now has 132 vias down to its M4 stripes against 88,
and 36 from M5 to M6 against 12 (counted in the power stage's database over
the tracker and 4 um beside it). The path to M8 and M9 was left as it was, since the drop map
put the tracker below the partitions' pins once the local grid was in.

.. list-table:: Drop at the peak (sign-off ir, TT)
   :header-rows: 1

   * - node
     - run r14 (VDD, VSS)
     - run r15 (VDD, VSS)
   * - tracker SRAM
     - 1.87%, 2.07%
     - 1.43%, 1.43% (10.01 and 10.03 mV)
   * - worst node of the top
     - 1.87%, 2.07% (tracker)
     - 1.49% (``u_quad1`` pins), 1.75% (``u_quad2`` pins)
   * - partition
     - 0.169%, 0.150%
     - 0.169%, 0.150%

``make power-targets`` read the eight runs of the recording run and found no
miss. The top's drop in MBIST mode is 1.36% and 1.34%, in scan shift 0.59%
and 0.70%, and in capture equal to the peak, which capture reads from the
functional window. The partition's is at most 0.169% in every mode. The
top's worst nodes are now the partitions' pins, with the drop that they had
in run r14.

Timing and power
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r14
     - run r15
   * - sign-off setup at SS, top
     - +53.8 ps
     - +45.0 ps (``noc_rsp_data[23]``, through its hold cell)
   * - sign-off hold at FF, top, every mode
     - +2.9 ps
     - +4.6 ps
   * - flat setup at SS (``make flat-timing``)
     - +53.0 ps
     - +27.0 ps (``noc_rsp_data[23]``, in the functional, capture and
       MBIST modes): missed
   * - flat hold at FF
     - +9.2 ps
     - +6.7 ps
   * - functional peak, top
     - 258.36 mW
     - 258.18 mW
   * - top cell area (sign-off)
     - 5,605.6 um2
     - 5,504.0 um2
   * - cells at synthesis, top
     - 28,985
     - 29,282
   * - SLVT share of the top's cells
     - 3.6%
     - 4.5%

``make flat-timing`` reads the top's SPEF that the finish stage writes with
the router's extraction, which times the long nets of the network inputs
slower than sign-off's. The finish stage's own report gives +24.3 ps on the
same paths, where the slew ECO, on sign-off's extraction, gives +44.9 ps and
sign-off +45.0 ps. With both levels extracted by OpenROAD as
sign-off extracts them (``flow/open_extraction.tcl`` on each ``final.def``),
flat timing of the same netlists gave +44.9 ps in the functional, capture
and MBIST modes at SS, in a scratch run beside the clone that is not a make
target. The target is judged by ``make flat-timing`` and stays missed; the
fix is to write the routed levels' SPEF with the same extraction, which
changes the partition's SPEF and views and was left for a later release. On every extraction the worst
paths are the network response inputs: each carries one hold cell, 231 of
them an ``HB4xp67``, which takes two to three times at SS what it gives at
FF.

The spares cost 63.4 um2, 1.2% of the top's cell area, and their 29 flops
draw 0.054 mW with every ``core_clk`` edge (vectorless, ``make
eco-review-database``); the gates, whose inputs are tied, switch nothing.
The hold cells cost 76.0 uW at the peak, against 589.9 uW in run r14, and
their setup cost is that of the network inputs above.

Partition
---------

The partition's routed DEF and GDS equal release 1.2's by checksum:

.. code-block:: text

   921d41a6f5a9d916a6c9356d69d857b6bfec89177de116fc6af4de3e30bdc628  build/quad/final.def
   e431bacb0fb211d7174f96864eaaf70513537da2c153d6feee5805f5a1b368e8  build/quad/final.gds

Not checked, or missed
----------------------

- Flat setup at SS is +27.0 ps by ``make flat-timing``, against the +40 ps
  target: missed. On sign-off's extraction of both levels it is +44.9 ps
  (see Timing and power).
- The partitions carry no spares. Their outline is set by the
  specification's 46% utilization and the die goal of the limits, and their
  layout is kept equal to release 1.2's.
- The cause of run r14's 1,010 fabric-input hold cells was not traced,
  since that layout was not kept. Builds of this release had 361 and 0 at
  partition pins.
- The ECO trials were judged by frozen, slack, electrical and, for the
  register clone, equiv. DRC, LVS, power and the hand-off views of a
  changed layout were not run, and no scan patterns exist to regenerate.
- The top's pin order on the north edge differs from release 1.2's: the
  pin placer ordered the network response bits differently once the
  revision field changed the synthesized netlist.
- STATUS bit 1 (MBIST mode active) cannot be read as 1 over the register
  port, which refuses transfers in MBIST mode (*Blackcap-MDC design
  review*, E11).
- The 8.5 ps of run r14 was traced on this release's first build, not on
  run r14's layout, which was not kept.
- The top's setup after the tree does not repeat between builds: builds of
  nearly the same settings gave +40.0, +45.0 and +51.4 ps at sign-off.
