Integration notes
=================

Blackcap-MDC is delivered as one hardened top level (``blackcap_mdc``), a
square die of 265.32 um that holds four placed copies of the hardened
partition ``mdc_quadrant`` around a spine 60 um wide, and 36 SRAM macros in
all. You connect it to one router stop of the mesh, to the fabric's register
bus and block memory ports, to the test access and scan pins of the device,
and to the supply bumps. This document gives what the surrounding logic and
the package must provide. The behaviour at the ports is in the interface
specification (*Blackcap-MDC interface*), and the supply grid with its drop
analysis in *Power and IR drop*.

Partitions
----------

The four copies are placed two on each side of the spine, 6 um from the die
edge, with a channel of 11.976 um between the upper and the lower pair. Each
copy is mirrored so that its outer long edge, which carries the fabric
ports, faces the die edge, and its inner long edge, which carries the spine
ports, faces the spine. Placements of the routed top of run r10:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation (DEF)
     - lower left (um)
     - upper right (um)
   * - ``u_quad0``
     - R0 (N)
     - 6.000, 138.672
     - 102.660, 254.232
   * - ``u_quad1``
     - MY (FN)
     - 162.660, 138.672
     - 259.320, 254.232
   * - ``u_quad2``
     - MX (FS)
     - 6.000, 11.136
     - 102.660, 126.696
   * - ``u_quad3``
     - R180 (S)
     - 162.660, 11.136
     - 259.320, 126.696

A DEF position is the lower-left corner of the placed outline, whatever the
orientation. When you merge the partition's GDS into the top, place each
mirrored copy by that corner, not by the cell origin, or it lands a whole
width to the side (the top's GDS merge does this for you).

The spine SRAMs stand along the spine's east side with their pin edges
toward the spine logic: the tracker (``fakeregfile_128x64``) at the north
end, the two staging SRAMs (``fakeram7_64x256``) stacked in the middle with
4 um between them, and the queue SRAM (``fakeram_256x128``) at the south end.

A partition registers its spine inputs at its inner edge and its fabric
ports at its outer edge, and every output comes from a flop. The response bus (``ld_*``) and the drain command
bus (``st_cmd_*``) run as one bus each down the spine to all four copies,
with a valid for each copy. The store beats (``st_out_*``) come back on one
bus from each copy and are ORed at the top, since a copy drives 0 when it is
not valid. The fabric ports of each copy run straight to the die edge beside
it. The boundary budgets that the partition is built to:

.. list-table::
   :header-rows: 1

   * - partition ports
     - outside the partition
     - reason
   * - ``ld_*``, ``st_cmd_*``, ``bist_start`` (in)
     - 375 ps
     - the top's spine flop, its clock-to-output and the wire along the
       spine take 40% of the core_clk period
   * - ``st_out_*``, ``bist_done``, ``bist_fail`` (out)
     - 375 ps
     - as above, into a spine flop
   * - ``fab_*`` (in and out)
     - 1.05 ns
     - the top's 1.0 ns outside the block and 50 ps of wire and buffer
       between the partition and the die edge
   * - ``scan_in``, ``scan_out`` outside shift
     - 375 ps
     - no function there, the spine budget keeps the paths bounded

The data on ``ld_*``, ``st_cmd_*`` and ``bist_start`` must not change
earlier than 20 ps after the partition's mean clock arrival, since the
partition times its hold from there. The top's spine flops change them 32 ps
after it at the earliest (flat routed timing at FF, run r13), and
``make flat-timing`` proves the hold of every copy.

A partition's supply pins are its M6 straps, 42 for each rail, running the
whole width at a pitch of 2.7 um. The top joins them to its M7 straps, which
stand every 5.4 um with a VDD strap over the middle of each copy and a VSS
strap ending 0.4 um before it.
The partitions' clock pins are on the top's clock trees, which balance them
by the insertion delay of the partition's timing views.

Pins
----

Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. The top's own supply pins are its M9 straps (see
Supply). Pins by edge in the routed top of run r10:

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - pins
     - contents, in order along the edge
   * - west
     - 13.328 to 252.048
     - 354
     - from south to north: ``fab_q2_rd_*`` with ``fab_q2_wr_en`` and
       ``fab_q2_wr_ready`` (25.7 to 46.0), the other ``fab_q2_wr_*``
       (101.5 to 119.7), the other ``fab_q0_wr_*`` (145.7 to 163.9), and
       ``fab_q0_rd_*`` with ``fab_q0_wr_en`` and ``fab_q0_wr_ready`` (219.4
       to 239.5). Scan bits 0 to 8 and 18 to 26 are spread along the edge
   * - east
     - 13.328 to 252.048
     - 354
     - as the west edge, with ``fab_q3_*`` in the place of ``fab_q2_*``,
       ``fab_q1_*`` in the place of ``fab_q0_*`` and scan bits 9 to 17 and
       27 to 35
   * - north
     - 104.720 to 160.656
     - 663
     - the spine's north end: all 635 ``noc_*`` ports, ``noc_rst_n`` among
       them, and scan bits 50 to 63
   * - south
     - 104.748 to 160.656
     - 112
     - the spine's south end: ``core_clk``, ``fab_clk``, ``core_rst_n``,
       ``fab_rst_n``, ``test_mode``, ``scan_en``, the register port, the
       TAP and scan bits 36 to 49

The lower copies are mirrored top to bottom, so their read and write ports
change places along the edge. The upper copies have the read port at the
north end of their span and the lower copies at the south end.

The pin orders are kept in ``flow/pins/`` (``make pin-order``), one line a
pin with its edge, position along the edge, layer and centre. Both files
were written from the routed levels of run r14 (``make handoff`` compares
them with the final DEF). The pin
placer sets the order inside each edge's span at every rebuild, so take the
order from the views of the layout you integrate, and write the file again
after each rebuild.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 0.937 ns
     - the network clock, one eighth of the 8,533 MT/s memory rate
   * - ``fab_clk``
     - 2.5 ns
     - the fabric clock
   * - ``jtag_tck``
     - 20 ns
     - the device TAP clock

The three clocks are asynchronous to each other. Every port budget counts
from the mean clock arrival at the block's registers on that port's paths,
not from the clock pin. The router stop's own registers must therefore be
clocked at the same instant as the block's network port registers, which is
the clock pin plus the insertion delay below. The same holds for the fabric
and the TAP on their clocks. Mean insertion delays of the final top of run
r14, from ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - network port registers (633)
     - 435.7
     - 304.6
     - 230.1
   * - ``fab_clk``
     - the top's registers, register port among them (338)
     - 486.4
     - 337.9
     - 252.7
   * - ``fab_clk``
     - each partition's registers, fabric ports among them (167 a copy)
     - 477.8 to 485.6
     - 336.9 to 346.8
     - 255.8 to 266.3
   * - ``jtag_tck``
     - the TAP's registers (53)
     - 351.1
     - 246.0
     - 185.2

Sign-off requires the network port registers to lie within 5% of the
period (46.85 ps) of their mean arrival at every corner. They lie -3.0 to
+8.0 ps about their own mean at SS and -2.3 to +12.2 ps at FF (same
report).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, in and out
     - in scan shift
   * - ``noc_*``
     - ``core_clk``
     - 609 ps of 937 ps
     - 3 ns
   * - ``reg_*``, ``fab_q*_*``
     - ``fab_clk``
     - 1.0 ns of 2.5 ns
     - 3 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 8 ns of 20 ns
     - 3 ns
   * - ``scan_out``
     - ``core_clk``
     - 100 ps
     - 3 ns
   * - ``scan_in``
     - ``core_clk``
     - no function outside shift
     - 3 ns

The outside delay is at most the budget and at least 0 ps, so an input may
change from the mean clock arrival on, and an output holds its value until
then. Every input is timed from a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. ``jtag_tdo`` changes after the falling edge of ``jtag_tck``,
half a period before the tester samples it.

At the network port the setup uncertainty takes 28 ps of the period, which
leaves 300 ps inside the block for the clock-to-output of a port register and
its wire, or for the wire and setup of an input register. Every network
input is captured by a flop and every network output comes from a flop, both
within about 20 um of the pin. The clock insertion delay is not part of the
300 ps, because the budgets count from the mean arrival.

Resets
------

All four resets are low together at power-up. Hold each one low for at least
four cycles of its clock, and hold ``noc_rst_n`` low for four cycles of both
``core_clk`` and ``fab_clk``. ``core_rst_n``, ``noc_rst_n`` and
``fab_rst_n`` are asynchronous to the clocks. Each passes a reset
synchronizer in the clock of the flops it resets, and the partitions
synchronize the top's resets again. The interface specification, section
Resets, gives the edges at which each port stops and starts again. In
``test_mode`` the resets bypass their synchronizers. ``jtag_trst_n`` clears
the TAP without a clock.

You can assert ``core_rst_n`` and ``fab_rst_n`` alone at any time. A reset of
one domain alone does the following (the interface specification, section
Resets, gives every case):

.. list-table::
   :header-rows: 1

   * - reset alone
     - cleared
     - kept, and what the other domains see
   * - ``core_rst_n``
     - queued and running descriptors, their status, the tracker entries,
       store beats not yet sent, LINK_STATUS bit 0, the MBIST result
     - buffers, credit counters and tags in flight are kept. Responses to
       reads sent before the reset are dropped and their credits returned.
       The fabric ports keep working, and core register accesses and DESC3
       writes wait until the core is ready again
   * - ``noc_rst_n``
     - all that ``core_rst_n`` clears, and the credit counters and tags in
       flight
     - the first request leaves once the router stop has returned credits
   * - ``fab_rst_n``
     - the register access and fabric reads in progress, DESC0 to DESC3
     - the core goes on with every queued descriptor. A DESC3 write in
       progress is queued once or not at all
   * - ``jtag_trst_n``
     - the TAP state and MBIST mode
     - leaving MBIST mode acts as a core and fabric reset

``noc_rst_n`` belongs to the router stop. Assert it only together with the
router stop's own reset, and only when the network holds no read request from
this stop and no response to one. The block forgets every tag in flight at a
link reset, so a response that arrives later would be taken for a new read.

Router stop
-----------

The router stop must:

- return the initial request credits of each half as credit pulses after the
  link reset, and never more than its buffers hold (the block counts up to 63);
- start with 4 response credits after the link reset and send a response beat
  only with a credit in hand;
- send no credit pulse and no response beat that the block samples before the
  third ``core_clk`` edge after ``noc_rst_n`` rises (the fourth when the rise
  falls within the setup time of the first edge);
- keep the order of requests from this stop to one memory byte.

Fabric
------

The register port is a request and acknowledge port on ``fab_clk``. Keep
``reg_req`` and its inputs stable until ``reg_ack``. A DESC3 write and the
core registers wait while the core is in reset or MBIST mode, and a DESC3
write waits while its thread holds 16 descriptors, so a fabric master that
needs a time-out must provide its own.

Write the store buffer before you submit the store descriptor that drains it,
and read the load buffer only after THREAD_STATUS shows the load complete.

Test
----

Scan uses 64 chains (``scan_in`` and ``scan_out``), shifted with
``test_mode`` and ``scan_en`` high at up to 100 MHz on every clock. Chains
9q to 9q + 8 lie in quadrant q, and chains 36 to 63 hold the top's own
flops. The TAP and the synchronizers are on no chain. Where a chain passes
between ``core_clk`` and ``fab_clk`` flops (chain 8 of each partition,
chains 62 and 63 at the top) a lockup latch holds the last bit.

MBIST runs from the TAP. Load MBIST_RUN into the instruction register, wait at
least 20,000 ``core_clk`` cycles with ``core_clk`` running, load MBIST_STATUS
and shift out its 37 bits. Bit 0 is done and bit 1 + k is the fail bit of
macro k. Loading MBIST_STATUS leaves MBIST mode, which resets the core and
fabric logic again. Done was seen within 2,807 cycles in the bench run
``test=mbist`` of run r14, and within 2,679 cycles on the final netlists of
run r14 (``make tests``). Each SRAM port is clocked only in the cycles in
which the MBIST engine or the function accesses it (*Blackcap-MDC design
specification*, section SRAM clock gates).

Supply
------

The block has one supply, VDD at 0.7 V against VSS. It is fed from a 5 x 5
array of bumps on a 50 um pitch, centred on the die, so the bump centres lie
at 32.66, 82.66, 132.66, 182.66 and 232.66 um in x and in y. The bumps
alternate between VDD and VSS, with VDD at the corners (13 VDD and 12 VSS
bumps). Each pad is taken as 16 um across.

M8 and M9 carry power only. The block routes no signal above M7, and you
connect to it on M9 for the supply and at its edge pins (M4 to M7) for
signals. Connect each pad to the M9 straps of its own rail that lie under
it:

- the M8 (horizontal) and M9 (vertical) straps are 2 um wide, and each rail
  has one every 6.25 um on both layers, a pitch that divides the bump pitch;
- the VDD straps stand 1.5625 um before each bump centre and the VSS straps
  as far past it (west and south are before), so two straps of the pad's own
  rail lie wholly under every 16 um pad in each direction, and a third
  partly;
- sign-off feeds each bump at points 1 um apart along both of its M9 straps
  under the pad, 32 points a bump, 416 for VDD and 384 for VSS.

The pads must land on all of that metal, because the drop rises quickly
when the current enters at a few points. With four feed points a bump the
top's drop was 3.80% (run r07), and with straps that missed nine of the
pads the estimate of run r05 gave 7.27%.

Below M8 the top has M7 straps every 5.4 um over the whole die, and M5 and
M6 straps every 5.4 um outside the partitions. The partitions and the SRAMs
take their supply through these. The straps, vias and drops are tabulated in
*Power and IR drop*.

Power
-----

At the peak (the full-rate window of bench run ``test=workload``, every
quadrant streaming with every fabric port reading and writing), the block
draws 293.1 mW at TT, 418.7 mA at 0.7 V (run r13). Each partition counts
with the 60.46 mW of its own full-rate run. MBIST mode draws more, 305.6 mW,
because the fabric-side ports of the partition SRAMs run on ``core_clk``
there, and scan shift at 10 ns draws 103.4 mW. The figures are estimates,
because most of the power is SRAM power from the macros' typical-only
models and the configured macro figures. The static drop at the peak is
1.83% on VDD and 2.04% on VSS at the top and 0.21% inside a partition, and
in MBIST mode 2.09% on VSS at the top and 0.26% inside a partition, within
the shares of 2.1% and 0.3%. *Power and IR drop* derives the limits and
lists the worst nodes.

Hand-off views
--------------

Chip integration and the test floor take both routed levels from one
folder, ``build/handoff/``, which ``make handoff`` builds from the final
databases in ``build/quad/`` and ``build/top/``. The target first copies each
level's final database, DEF, netlist, SPEF and GDS into the folder, and then
makes every other view from those copies, so that a level rebuilt in the
meantime never mixes into one hand-off. The layout databases themselves are
read and never written. Each level has a folder of its own
(``mdc_quadrant/`` and ``blackcap_mdc/``). The top's GDS already holds the
four partitions.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made by
   * - layout
     - ``DESIGN/final.gds``
     - copy of ``build/LEVEL/final.gds`` (``scripts/handoff_snapshot.py``)
   * - database and DEF
     - ``DESIGN/final.odb``, ``DESIGN/final.def``
     - copy of the routed level (``scripts/handoff_snapshot.py``)
   * - scan-inserted netlist
     - ``DESIGN/final.v``
     - copy of the routed level (``scripts/handoff_snapshot.py``)
   * - parasitics at SS, TT and FF
     - ``DESIGN/final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``
     - copy of the routed level (``scripts/handoff_snapshot.py``)
   * - abstract
     - ``DESIGN/DESIGN.lef``
     - ``flow/handoff_views.tcl`` in the SS session
   * - timing views
     - ``DESIGN/DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
     - ``flow/handoff_views.tcl``, one session for each corner
   * - constraints as timed
     - ``constraints/DESIGN/MODE.sdc`` with ``clocks.sdc``, ``ports.sdc``,
       ``crossings.sdc``, ``constraints/flat/blackcap_mdc.sdc`` and
       ``constraints/mean_arrival.tcl``
     - copies of ``constraints/``, listed in ``constraints/timing_use.csv``
   * - constraints written by the timer
     - ``DESIGN/sdc/DESIGN_MODE.sdc`` for ``func``, ``shift``, ``capture``
       and ``mbist``
     - ``flow/handoff_sdc.tcl`` (``write_sdc``)
   * - pin order
     - ``pins/DESIGN.pins``
     - copy of ``flow/pins/``
   * - scan chains
     - ``chains/DESIGN.chains``
     - copy of ``flow/chains/``
   * - MBIST result map
     - ``mbist/mbist_map.csv``, ``mbist/mbist_result.txt``,
       ``mbist/mbist_sim.log``
     - ``tests/mbist_netlist/run.py`` on the copied netlists, then
       ``scripts/handoff_mbist.py``
   * - checks
     - ``checks/views.txt``, ``checks/sdc.txt``, ``checks/dft.txt``,
       ``checks/base.txt``
     - ``scripts/handoff_check_views.py``, ``handoff_sdc_check.py``,
       ``handoff_check_dft.py``, ``handoff_check_base.py``
   * - manifest
     - ``MANIFEST.csv``
     - ``scripts/handoff_manifest.py``

Run ``make handoff THREADS=4`` from the repository's root once both levels
have finished routing. The target never starts a layout stage. It stops
with an error when a level's final files are not those of one finished
run: ``finish.odb`` older than ``final.odb`` (a finish run under way), for a
top made by the ECO stage a log older than ``final.odb`` or without the
stage's last result line, or ``final.gds`` older than ``final.def``. It waits and tries again when a file changes while it is
copied. A second run copies only what changed and remakes only the views
that depend on it, so you can run it again after a level is rebuilt. The
target fails when a check fails: a Liberty file that ``sta`` cannot read, a
fast view whose clock to output is not below the typical and the slow one,
an SDC with a name that the final netlist lacks or that reads a file
outside the folder and the kit, a pin
order that differs from the one written from the final DEF, a chain element
missing from the netlist, or an MBIST run that is not done or has a failing
macro. ``MANIFEST.csv`` lists every file with its sha256, the rule or
script that made it and the commit it was built from (``-dirty`` when a
tracked file differed from that commit). Logs and scratch files stay in
``work/`` and are not part of the hand-off. A check that finds a fault
still writes its report under ``checks/``, so the folder and its manifest
are complete, and the target then fails on the verdict.

After both levels had been rebuilt, so that every view was made again, the
target took 13 min 18 s of wall time with ``THREADS=4``. Most of it goes to
the 20 constraint sessions. A partition session takes about 40 s and a top
session about 1 min, both with SPEF, and each flat read takes about 1.5 min.
The six view sessions take about 20 s each and the MBIST simulation 11 s. A
run on unchanged databases took 9.5 s, which is spent hashing the copies.

The SDC files in ``constraints/`` are the ones that the routed timing read.
Each level's mode files timed that level, and the top's timed it with the
partition as a Liberty block. Flat timing read the top's mode file and then
``flat/blackcap_mdc.sdc``. There both ``ports.sdc`` files source the
sign-off command's ``/opt/signoff/sdc.tcl`` to place the port budgets at the
mean clock arrival. The hand-off copies source ``constraints/mean_arrival.tcl``
instead, the project's own procedure, so every file in the folder reads with
the folder and the kit alone. It measures the mean arrival at the registers
in the session that reads the file and gives the register nearest it as the
reference pin of the port delays. Read each corner in a session of its own,
with ``clock_tree_built`` set to 1 and that corner's Liberty files and
``final_CORNER.spef`` read before the constraints. The budgets then count
from the mean arrival at that corner, as sign-off timed each corner. The
written files in ``DESIGN/sdc/`` hold the same constraints resolved on
``final.v`` at SS with ``final_SS.spef`` and need nothing else. Their
reference registers are the ones chosen at SS, so at TT and FF a budget
counts from a register that lies a little off that corner's mean. They leave
out ``set_dont_touch``, which sets no timing, and give the ``core_clk``
period as 937.0001 ps.

The constraint sessions of ``make handoff`` read each file from inside the
folder and note every file that it sources or opens, and
``checks/sdc.txt`` fails a session that reads outside the folder and the
kit. ``make handoff-sdc-case`` reads the bad input
``tests/cases/handoff_outside_source.sdc``, which sources
``/opt/signoff/sdc.tcl``, in the same way and fails on it
(``tests/README.rst``).


Metal-only changes
------------------

A late fix of the top can be made in metal alone, on the masks above the
base layers, when it needs no more than the top's spare cells and the tie
pairs of the revision field (*Blackcap-MDC interface*, section ECO
readiness). The top has 29 spare groups of 21 cells, each with one scan flop
and the gates and ties that *Blackcap-MDC design specification*, section ECO
readiness, lists. Seven stand beside the register port, the thread
sequencer, both address generators, the tracker, the network port and the
TAP, and the others along the spine, the channel and the south margin, and
at the port buffers of the die's east and west edges. No top cell lies more
than 54.7 um from a group. ``make spares-report`` prints each group's
place, and the cells of group N are named ``spare_N_<cell>_<k>``, with
their input ties ``spare_N_tie_<k>``. The revision field's ties are
``g_revision[K].u_tie.u_high`` and ``u_low`` for bit 28 + K, each pair side
by side. To step the revision, move the bit's loads from the tie that drives
it to the other one of its pair (``swap K`` in a change list), which routes
the bit's nets again and changes no cell.

Such a change is written as a change list of reconnections and is applied
by ``make eco`` to a copy of the routed top. Every cell keeps its
master, place and orientation, fill included, and only the nets that the
list touches are routed again. Every other net keeps each wire and via of
the base, so only the masks of the layers that the changed nets use are
remade (for revision 5, 45 nets on M2 to M7 and V1 to V6). The
layout is then judged by sign-off's frozen check against the base DEF, with
the base layers, the pins, the pin order and the outline held. A change
that steps the revision field moves one bit from its tie-low to its tie-high
cell or back, so silicon with the change reads a revision other than 0x4 in
IDCODE and in the ID register.

A metal-only change leaves the top's outline, pins and blockages as they
were, so you keep these views of the base:

* the abstract ``blackcap_mdc/blackcap_mdc.lef``, whose obstructions cover
  every occupied layer over the whole block;
* the pin order ``pins/blackcap_mdc.pins``;
* the partition's views, since the partitions are not changed;
* the constraints, which name only ports and registers of the base.

It replaces the views that follow the connections and the wires. Take all
of these from the changed layout, never from the base:

.. list-table::
   :header-rows: 1

   * - view
     - why it changes
   * - ``final.v``
     - the changed pins of spare cells and revision ties
   * - ``final.def``, ``final.odb``
     - the new routes of the changed nets
   * - ``final.gds``
     - the wires and vias of the changed nets
   * - ``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``
     - the wires of the changed nets
   * - ``blackcap_mdc_SS.lib``, ``_TT.lib``, ``_FF.lib`` and the written
       constraints in ``sdc/``
     - timing on the new netlist and parasitics

The stage holds every cell. It reads the base's ``final.odb``, checks the
whole list before it edits anything (a name that matches nothing, or a pin
that is neither a spare's nor a revision tie's, fails the run with one line
for each fault), makes the connections, routes only the changed nets
while it holds the wires of every other net, fails if any cell moved or
changed master, the fill differs from the base or a held net's wires
changed, and writes ``final.odb``, ``final.def``, ``final.v``
and the SPEF of each corner into its own folder, whose DEF the target merges
into ``final.gds``. ``make eco-signoff`` then runs sign-off's frozen check
and the timing checks on that folder against the base::

    make eco ECO_BASE=build/top ECO_LIST=changes.eco ECO_BUILD=build/eco/fix THREADS=4
    make eco-signoff ECO_BASE=build/top ECO_LIST=changes.eco ECO_BUILD=build/eco/fix

The base must be the released layout. The run record of the release gives
the SHA-256 of its ``final.def`` and ``final.gds``, which you compare with
the base before the first change.

The scan chains keep their order. A spare flop that takes over part of a
register's fan-out stays at its place in its chain, so the chain file stays
valid, and its ``QN`` drives both the next flop of the chain and the moved
loads. The scan patterns must be generated again, because a spare flop in
use no longer captures 0.

Release 1.4
~~~~~~~~~~~

Release 1.4 was the first such change: revision 5, in which a LINK_STATUS
write clears bit 0 (*Blackcap-MDC interface*, section Register map). Its
change list is ``eco/revision_5.eco``. ``make/release.mk`` rebuilt the
release 1.3 top from the files of its commit (``a1ead88``) in a tree of its
own, held the rebuilt ``final.def`` and ``final.gds`` to run r15's SHA-256,
and applied the change list with the ECO stage. These files run at commit
``db0f05a``. Release 1.5 is a new base layout of both levels built from its
RTL, which holds the change of revision 5, so the build no longer includes
``make/release.mk``.

Of the hand-off views, release 1.4 kept the top's LEF and both pin orders
of release 1.3, and replaced the top's GDS, netlist, SPEF and Liberty. Its
hand-off checked both by SHA-256 against release 1.3's (run r16). Release
1.5 replaces the hand-off views of both levels, so its hand-off has no such
check.

