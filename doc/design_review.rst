Design review
=============

This document lists the findings against the plan, read against the requirements.
For each finding the tables give the case that failed, its severity, the fix
that the design now carries and the bench run or layout run that covers it.
Bench runs are named by their plusargs (``test=NAME``), which you find listed
in the design description (``design.json``).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Quadrant 0 loads 4 KB while quadrant 1 stores 4 KB. With one request
       beat a cycle, given round robin to load and store, the load takes about
       255 cycles and the store runs at half rate.
     - high
     - A request beat carries a read half and a write half side by side,
       each with its own valid and credit counter.
     - ``test=workload`` (both streams near one beat a cycle)
   * - O2
     - A 4 KB load from 0x1005 to buffer offset 0 needs SRAM 3 at rows 0 and
       1 in one cycle. Out-of-order responses prevent pairing the halves.
     - high
     - A load beat may span two buffer rows only where no SRAM needs both.
       Otherwise the request is split at the buffer row boundary. Rates are
       stated in the interface specification.
     - ``test=unaligned_loads`` (every offset modulo 8, data and beat count),
       ``test=packed``
   * - O3
     - A 4 KB store from buffer offset 0 to 0x2005 split at row boundaries
       doubles the write beats.
     - high
     - The drain reads rows in order and keeps the previous row in a carry
       register, so a store takes one beat per memory chunk.
     - ``test=unaligned_stores`` (bytes, masks and beat count)
   * - O4
     - Thread 5 queues a 4 KB load and then a 64 B load to the same buffer
       bytes. Out-of-order responses leave the older data in the buffer.
     - medium
     - A descriptor starts when the previous one of its thread has issued
       everything, and waits for it to complete when either is a store or
       both are loads into overlapping bytes of one quadrant.
     - ``test=ordering``
   * - O5
     - Two back-to-back 4 KB stores leave the staging empty for 4 to 6
       cycles at each descriptor boundary.
     - medium
     - The store address generator takes the next descriptor while the
       previous one drains.
     - ``test=workload`` (store beats per cycle across boundaries)
   * - L1
     - Read tag 17 is in flight when ``core_rst_n`` pulses. The tag is
       reissued, and the old response steers 32 wrong bytes.
     - high
     - Credits and tags in flight are link state on ``noc_rst_n``. After a
       core reset the tags in flight stay out of the pool until their
       responses arrive, which are dropped with their credits returned.
     - ``test=resets``, the message model in the protocol models
   * - L2
     - ``fab_rst_n`` alone resets the write pointer of a fabric-to-core FIFO.
       The core sees a multi-bit Gray change and queues a descriptor never
       written.
     - high
     - The register port reaches the core through a four-phase handshake,
       not a FIFO. A side in reset drops its request or acknowledge, and a
       new request starts only after the acknowledge is seen low. The
       register port acknowledges core accesses only while the core is
       ready.
     - ``test=resets`` (fabric reset and core reset alone, first access
       right after each)
   * - L3
     - ``MBIST_RUN`` is loaded with 60 reads outstanding. Responses read
       March data from the tracker.
     - high
     - MBIST mode holds the core and fabric logic in reset and every port
       refuses. Leaving it acts as a core and fabric reset and keeps the link
       state.
     - ``test=mbist``
   * - L4
     - At power-up ``jtag_trst_n`` is low with TCK stopped. Synchronously
       reset TAP flops keep their power-up values.
     - high
     - The TAP controller, instruction register and MBIST mode bit are
       cleared asynchronously by ``jtag_trst_n``.
     - ``test=tap``, the four-state reset simulation
   * - L5
     - Load SRAM read data feeds the fabric port (``fab_clk``) and the BIST
       comparator (``core_clk``), an unsynchronized crossing in one mode or
       the other.
     - medium
     - Each path is gated by the MBIST flag synchronized into its own clock,
       with case analysis in every mode.
     - sign-off crossings and constrained checks in all four modes
   * - B1
     - The two staging SRAMs and the tracker cannot sit side by side in the
       52 um spine, and stacked at the north end they face the upper
       quadrants' spine pins.
     - high
     - Tracker at the north end, staging SRAMs stacked in the middle, queue
       SRAM at the south end.
     - placed top with its congestion map
   * - B2
     - With one feed point per bump the top's drop scales to about 2.1%,
       over a 1.9% share.
     - medium
     - The drop is split into 2.1% at the top and 0.3% in the partition.
       Feed points lie across each bump's pad, and M8 and M9 carry wide
       straps.
     - static IR estimate on the first placed top, sign-off ``ir`` at both
       levels

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tag 5 is in the network when ``noc_rst_n`` clears the tags in
       flight. After release tag 5 is reused, and the old response fills the
       new load's bytes.
     - high
     - The interface specification makes it an integration rule that
       ``noc_rst_n`` is asserted only when no read from this stop is left in
       the network. The block cannot tell old from new responses after a
       link reset.
     - ``test=resets`` (the bench's router stop obeys the rule), the message
       model's counterexample without the rule
   * - R2
     - ``core_rst_n`` falls just before a clock edge. A flop with a
       synchronous reset taken straight from the port settles late, and the
       live link state sees a read that never left, losing a tag and a
       credit.
     - high
     - ``reset_sync`` synchronizes assertion as well as release, so every
       flop that uses a synchronous reset sees it change only after a clock
       edge. Only the TAP uses an asynchronous clear.
     - ``test=resets``, sign-off crossings (reset scheme)
   * - R3
     - The network output budget of 300 ps seems to leave no room for the
       clock insertion delay from the south edge.
     - medium
     - Port budgets are measured from the mean clock arrival at the port
       registers, so the insertion delay is not part of the 300 ps. The
       integration notes give the insertion delay that the router stop's
       clock must match, and the port registers are held to 30 ps of skew.
     - sign-off ``clocks`` (port skew) and ``slack`` on ``noc_*``
   * - R4
     - A write-mask bit stuck enabled passes March C-, because every March
       write enables all bits.
     - high
     - The MBIST of the 32 quadrant SRAMs adds a mask test. It writes a
       background, writes its complement under alternating masks and reads
       it back, and then repeats this with the inverse masks.
     - ``test=mbist``
   * - R5
     - Rows of one load overlap in the buffer (row length 64, pitch 32). The
       final bytes depend on the response order.
     - medium
     - The interface specification declares the overlapping bytes free
       (either row's data), and the reference model accepts either.
     - ``test=strided``
   * - R6
     - With two-byte lanes, a load from memory byte 1 to buffer offset 0
       cannot shift data by one byte.
     - high
     - ``LANE_BYTES`` stays 1 (32 byte lanes). The value 2 is not offered.
     - ``test=unaligned_loads``

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A store beat needs 256 data bits and 67 bits of address and mask, but
       the staging macros have 256 bits and no write mask.
     - medium
     - The two staging SRAMs form one 64 x 512 memory, data in one and the
       header in the other.
     - ``test=credits`` (write credits starved, staging filled and drained)
   * - D2
     - A single-port staging SRAM cannot take a beat and give one in the
       same cycle, which halves the store rate.
     - high
     - A beat goes straight to the port when the staging is empty and a
       credit is in hand.
     - ``test=workload``, ``test=credits``
   * - D3
     - MBIST mode asserts the core reset, which would clear the BIST results
       that must be read after leaving the mode.
     - medium
     - The BIST result registers use a reset without the MBIST term
       (``bist_rst_n`` at the partition).
     - ``test=mbist`` (status read after leaving MBIST)
   * - D4
     - The top with a 52 um spine and 2 um at the die edge overflows in
       global routing by 24,272 tracks, at the staging SRAMs, where 2,747
       nets cross an edge of 2,581 tracks, and in the strips at the die edge.
     - high
     - The spine is 60 um wide and the die edge 6 um, which makes the die a
       square of about 265 um.
     - top global route with its congestion map
   * - D5
     - The drop was judged at the mean power of the whole workload run, in
       which the full-rate streams take a quarter of the cycles, not at the
       heaviest draw that the limit is stated for.
     - high
     - Both levels take their power over the full-rate window that their
       workload run prints (``peak_from_ns`` to ``peak_to_ns``), and the
       partition's from its own bench, whose workload keeps ``ld_*``, the
       store stream and both fabric ports busy on every cycle.
     - ``test=workload`` of both benches, sign-off power and ir
   * - D6
     - In MBIST mode the fabric-side ports of the 32 partition SRAMs run on
       ``core_clk``, which by the SRAM models adds about 14 mW a partition
       over the functional peak, and the top's VSS drop then exceeds its
       share.
     - high
     - The partition's M6 supply pins stand every 2.7 um instead of 5.4 um,
       so each pin carries half the current into the top, and the top's VSS
       M7 straps end 0.4 um before the line through each partition's pin
       middles instead of 0.528 um. The drop is then met at the MBIST power
       (0.264% and 2.089%), and the test architecture is unchanged.
     - MBIST and shift power configurations of both levels
   * - D7
     - The partition's spine inputs were timed for hold from the mean clock
       arrival, although the top's spine flops change them 32 ps later at the
       earliest, and about 290 hold buffers a partition padded them.
     - low
     - Hold on ``ld_*``, ``st_cmd_*`` and ``bist_start`` is timed from 20 ps
       after the mean arrival, which flat timing proves at FF in every mode.
     - ``make flat-timing``
   * - D8
     - The top's clock tree, routing and finish stages read the partition's
       FF view without listing it as an input, so a rebuilt partition left a
       top timed against the earlier view, and two builds of one commit
       differed.
     - medium
     - The views are inputs of the stages that read them.
     - two builds of one commit with equal routed DEF

Findings on the SRAM clock gates
--------------------------------

These findings come from a review of the SRAM clock gates that read only the
design specification and the plan of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate adds its delay to the macro's clock, which removes the lead
       that the SRAM inputs' 50 ps of hold rely on. An ICGx1 took 190 ps to
       drive a macro's clock pin, and the partition's clock tree step then
       added 1,428 hold buffers.
     - high
     - The clock tree step sizes each SRAM gate to ``ICGx4_ASAP7_75t_R`` and
       places it beside its macro's clock pin. The partition's gates hang
       where the macro pins hung, and the top's three levels above a leaf
       net instead of one. The tree's hold repair at the top then took 1,361
       buffers, against 2,723 one level above a leaf net on an earlier
       placement. The fabric-side macros, behind the clock mux,
       are still clocked after the fabric port's registers and take hold
       buffers on their inputs.
     - sign-off ``slack`` (hold at FF in every mode), hold cells by class in
       the run record
   * - G2
     - Stopping the deselected clock by a broad name could stop a clock at a
       core-side gate, which would leave its paths untimed.
     - high
     - The stop names the load SRAMs' read gates and the store SRAMs' write
       gates alone.
     - ``make sram-gate-clocks`` (one clock at each gate in every mode, and a
       failure on constraints that let both through), sign-off
       ``constrained``
   * - G3
     - In scan shift ``scan_en`` holds every gate open, so shift saves no
       SRAM clock power.
     - low
     - Kept, so that every clock gate follows one scan convention. Shift
       power is measured and stays well below the functional peak.
     - shift power configurations of both levels
   * - G4
     - The gate's clock arrives before the registers that launch its
       enable, which shortens the enable's setup, and at the top some
       enables are decoded from several flops.
     - medium
     - None needed. The gating checks are timed at SS and FF in every mode.
     - sign-off ``slack`` (gating setup and hold)
   * - G5
     - When the MBIST flag changes, the clock mux switches the fabric-side
       SRAM clocks between fab_clk and core_clk. The mux can cut a pulse of
       any width at the eight SRAM clock pins of a partition, and a fabric
       transfer taken near the change is done on the wrong clock or lost.
     - high
     - The fabric ports stop on the partition's fab_clk copy of the flag,
       and the select (``sram_bist``) moves the SRAM clocks and selects only
       after the ports' last transfers have clocked their SRAMs. The BIST
       engine starts only once the select has moved. When the flag falls,
       the engine's enables close on the core_clk copy, the select returns
       one edge later, and the ports restart only once its fab_clk copy is
       back. The mux therefore switches with every enable behind it low, and
       a cut pulse stops at the closed clock gates.
     - ``test=mbist`` (fabric reads and writes of every quadrant through
       entry and exit), partition ``test=mbist``, MBIST on the final
       netlists
   * - G6
     - In test mode a shifted clock mux select would move the fabric-side
       gates between clocks.
     - low
     - The select (``sram_bist``) stays off the scan chains, as the
       synchronizers do, and holds its value in shift.
     - ``make scan-shift-quad``, ``make scan-shift-top``
   * - G7
     - Power follows activity once the clocks are gated, so a workload that
       leaves ports idle reads low, and MBIST could become the peak.
     - medium
     - Both levels take power over the full-rate window of their workload,
       and each test mode is measured beside it.
     - sign-off ``power``, MBIST, shift and capture power configurations
   * - G8
     - In zero-delay simulation a macro clocked through a gate could take
       its inputs after the registers that drive them have changed.
     - medium
     - None needed. The gate passes the edge in the same time step, ahead of
       the registers' updates.
     - every bench run on the RTL, sign-off ``gatesim``; the bench figures
       equal those of release 1.1 (``bench_fill_4k_cycles`` 128,
       ``bench_mbist_cycles`` 2,807)
   * - G9
     - A gate stays open in reset wherever its enable comes from logic that
       another reset clears, such as the tracker's read on the network
       response valid.
     - low
     - The design specification states the reset of each gate's enable.
     - reading of the RTL
   * - G10
     - A gate stuck open costs only power, since a macro that is clocked
       with its enable low keeps its contents and read data. Neither MBIST
       nor scan observes it.
     - low
     - None. This is listed as a test escape.
     - none
   * - G11
     - The gates change the function at every macro clock pin, so the claim
       that no cycle count changes needs more than equivalence of the final
       netlist with its own RTL.
     - medium
     - None needed.
     - sign-off ``equiv`` and ``rtl``, ``make sram-gates`` (each macro clock
       pin behind one gate whose enable is the macro's enable), the bench
       figures above

Findings on the spares and the revision field
---------------------------------------------

These findings come from a review of the top's spare groups and revision
field that read only *Blackcap-MDC interface*, sections ECO readiness, Test
access port and MBIST, Scan and Resets, and *Blackcap-MDC design
specification*, section ECO readiness. Every claim was then tried on the
final top netlist and layout and on a gate-level bench of that netlist.
Findings E1 to E4 were found on the first build of release 1.3 and are fixed
in the released top, whose rerun of ``make eco-review`` and ``make
eco-review-database`` passed. The finding marked open is left for a later
release. The others record what was tried and what the run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The cells of revision bit 0 stand 6.11 um apart (centres), against
       the 5 um that the interface specification allows.
       ``g_revision[0].u_tie.u_high`` is at (141.642, 28.080) and
       ``u_low`` at (139.374, 33.750). Bits 1 to 3 measure 0.91, 2.15 and
       4.39 um. The distance was already 6.11 um after detailed placement,
       and a build of the last commit (see E3) gave 4.72 um, so the distance
       follows the placement and nothing holds it.
     - medium
     - After detailed placement the unused cell of each pair is placed
       against the used one again and both are fixed there. The released
       top has every pair 0.16 um apart (run r15).
     - ``make eco-review`` (``revision-distance``), ``make revision-ties``,
       cases ``eco_revision_pair_apart`` (must fail) and
       ``eco_revision_pair_beside`` (must pass)
   * - E2
     - Three spare flops are ``SDFHx2_ASAP7_75t_R`` in the final netlist:
       ``spare_7_sdfhx1_3``, ``spare_9_sdfhx1_0`` and
       ``spare_10_sdfhx1_0``. They are ``SDFHx1`` in the stitched netlist and
       ``SDFHx2`` from detailed placement on, whose timing repair resized
       8,026 cells (1,917 up). The flops are marked dont_touch only at the
       clock tree step, so the claim that every repair leaves the spares at
       their size does not hold, and groups 7, 9 and 10 lack one flop of the
       mix.
     - low
     - The spare flops are marked dont_touch once the scan stitch has
       joined them and freed only for the clock tree builder. The released
       top has every group's mix (run r15).
     - ``make eco-review`` (``spare-mix``), ``make spares-report``, case
       ``eco_spare_resized``
   * - E3
     - The base cannot be rebuilt from the committed files. A fresh clone
       of the last commit, built from synthesis to detailed placement, gives
       a synthesized netlist equal byte for byte to the base's and the same
       704 spare and revision cells with the same drivers on their inputs,
       but 703 of them stand elsewhere, by up to 4.19 um. Two such builds
       gave the same DEF byte for byte, so the layout steps that made the
       base differed from the committed ones. The committed chain file also
       predates the spares: it lists 264 flops on each top chain and no
       spare flop, while the netlist has 267 or 268 and 116 spare flops, and
       the scan shift test fails all 28 top chains with it.
     - high
     - The release is built in a fresh clone of one commit, the chain file
       is committed with it, and the run record gives the SHA-256 of the
       released ``final.def`` and ``final.gds``, which a metal-only change
       compares with its base (run r15).
     - ``tests/eco_review/compare.py`` on the base and a rebuild after
       detailed placement, ``make eco-base-compare`` and its case, ``make
       eco-review`` (``chain-claim`` with the committed chain file)
   * - E4
     - The spare and revision cells have the status PLACED, not FIXED, in
       the final database, and 143 of the 704 moved by up to 1.45 um between
       detailed placement and the final layout. Their dont_touch keeps
       their size and connections but not their place, so an incremental
       placement in a later change could move them and alter the base
       layers.
     - low
     - The final layout fixes every spare cell, and the revision pairs are
       fixed after detailed placement. The ECO stage also fails when any cell
       has moved (run r15).
     - ``make eco-review-database`` (``fixed-places``), ``make
       eco-base-compare``
   * - E5
     - The spare flops are clocked in every mode. In the bench each of the
       116 ``CLK`` pins saw every ``core_clk`` edge in reset (41 edges),
       functional use (400), MBIST mode (3,000) and after scan (100), while
       no ``QN`` changed. At TT, without vectors, the 116 flops take
       0.202 mW (0.193 mW internal), which is 0.36% of the top's own
       55.35 mW in the same run.
     - low
     - None needed. A gated spare clock would cost one more change for
       every flop that a change uses.
     - ``make eco-review`` (``*-clocked``, ``*-hold-zero``), ``make
       eco-review-database``
   * - E6
     - The spare flops have no reset, so all 116 are unknown from power-up
       until the first ``core_clk`` edge. With every reset low and
       ``core_clk`` running they load 0 at the first edge. Their outputs
       reach only scan inputs of other flops and ``scan_out``, so no port
       or functional register depends on them.
     - none
     - None needed.
     - ``make eco-review`` (``spare-fanout``, ``reset-*``), case
       ``eco_spare_used``
   * - E7
     - Scan shift and capture were tried with the spares on the chains. All
       28 top chains gave their input back after the length traced in the
       netlist, every spare flop took its scan input at each of 300 shift
       edges and took both values, and the chain file written by the build
       matched the stitching. Before the capture edge 61 of the 116 spare
       flops held a 1. After it all 116 held 0, and each 0 came out of
       ``scan_out`` at the cycle and polarity that its place predicts.
     - none
     - None needed.
     - ``make eco-review`` (``scan-flush``, ``shift-*``, ``capture-*``,
       ``scan-capture-out``), ``make scan-shift-top``, cases
       ``eco_spare_scan_enable``, ``eco_spare_d_high`` and
       ``eco_spare_off_chain``
   * - E8
     - The revision was read under scan and through the TAP. ID and IDCODE
       read 0x4D444301 after reset, IDCODE after MBIST mode and during scan
       shift, and both after scan. Each bit is driven by its tie alone and
       reaches only D pins, of four TAP capture flops that are on no chain
       and of four register port flops that are. Capture therefore observes
       the field, and scan cannot drive it. Note that a bit taken from the
       ``scan_en`` tree reads 1 during shift, so a reading in shift alone
       cannot tell it from a tie-high. The readings in functional use do.
     - none
     - None needed.
     - ``make eco-review`` (``revision-ties``, ``id-*``, ``idcode-*``),
       case ``eco_revision_logic``
   * - E9
     - A metal-only step of the revision was tried on the netlist. Moving
       the loads of each bit to the other cell of its pair changes 11 pin
       connections and no cell, and ID and IDCODE then read 0xBD444301 in
       every mode. The wiring of such a change in the layout was not tried.
       The unused output of each pair is a net of one pin without
       dont_touch.
     - none
     - None needed.
     - case ``eco_revision_step`` (must pass)
   * - E10
     - The connections of every spare pin were traced. Every gate input and
       flop data input is on one of its group's three ``TIELOx1`` cells, with
       at most 16 inputs on each. No gate or spare tie output has a load in
       the netlist or the layout. Each flop is clocked from ``core_clk``
       through 6 to 8 tree cells and takes ``scan_en`` on SE. All 704 cells
       and the four used revision nets are dont_touch.
     - none
     - None needed.
     - ``make eco-review`` (``spare-*``), ``make eco-review-database``
       (``dont-touch``), cases ``eco_spare_clock``, ``eco_spare_used`` and
       ``spares_db_unmarked``
   * - E11
     - STATUS bit 1 (MBIST mode active) can never be read as 1 over the
       register port, because every port refuses transfers while MBIST mode
       is on. In the bench the register port gave no acknowledge in 400
       ``fab_clk`` cycles of MBIST mode. The bit is readable only before
       and after the test, when it is 0.
     - low
     - Open. The interface specification should say that MBIST mode is
       observed through the TAP (``MBIST_STATUS``), not through STATUS.
     - ``make eco-review`` (``mbist-active``)

Findings on the LINK_STATUS clear
---------------------------------

Revision 5 lets a LINK_STATUS write clear bit 0 (*Blackcap-MDC interface*,
section Register map). A review that read only the interface specification
and the change tried the cases below against it. Rows L1 to L11 are its
findings, and rows L12 to L17 the cases that it tried without a finding,
each with the run that now covers it. Each new check of those runs was
seen to fail on a copy of the RTL broken for its case. Every fix is a change of the
specification, because the RTL carries the change as the revision 5 patch
and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The specification gave neither the edge at which a stray response
       sets bit 0 nor the edge of the clear, and spoke of a set in the
       "same core_clk cycle". A set that lands on the edge that serves the
       clear reads as a tie to one verifier and as one cycle early to
       another, so two benches disagree on the case the change was made
       for.
     - medium
     - A response sampled at edge C sets bit 0 at C+1. The clear takes
       effect at the third core_clk edge after the request, the one that
       raises the core's acknowledge. A set at that edge wins, an earlier
       one is cleared, and a read returns the bit as it stood in its own
       serving cycle.
     - ``test=credits`` (a stray swept from two edges before to two after
       the serving edge, for a read and for a clear),
       ``make link-status-netlist`` (the same sweep on the final netlist)
   * - L2
     - A clear that is pending when a core reset comes is served after the
       reset and then clears an error that arrived after the reset. The
       specification did not say so, and did not say whether a clear
       served just before the reset runs again.
     - medium
     - The specification states both: a clear not yet served waits and is
       served after the reset, and one already served is not served
       again, because the core keeps its acknowledge through the reset.
     - ``test=resets_core`` (clears written during and in the first
       ``fab_clk`` cycle after a core and a network reset, and a clear
       served just before a core reset, after which an error set after the
       reset stays)
   * - L3
     - "No error is lost" claimed too much. An error between a read and the
       following clear is cleared unseen, and errors during a core reset or
       MBIST mode are never recorded.
     - medium
     - The claim is limited to a set at or after the clearing edge. The
       specification says that errors in reset or MBIST mode are dropped
       unrecorded, and gives the software sequence: read, and write 1 if
       bit 0 is 1.
     - ``test=credits`` (clears in mid-traffic with stray responses)
   * - L4
     - A core access had no stated latency, so a bench could not place the
       clear's edge from ``reg_req``.
     - medium
     - The register map gives the handshake edge by edge: request at the
       second ``fab_clk`` edge, two synchronizer edges, the serving cycle,
       the acknowledge at the third ``core_clk`` edge, and ``reg_ack`` at
       the third ``fab_clk`` edge after it.
     - ``test=credits`` and ``make link-status-netlist``, which predict
       the edge from the ports and check ``reg_ack`` against it
   * - L5
     - A DESC3 write to a full thread waits, and the port then takes no
       other access, so LINK_STATUS can be neither read nor cleared. A lost
       response can fill a thread this way, which hangs the port on the
       very error that the clear reports. This holds since release 1.0.
     - high
     - Not changed in metal. The specification states it, tells software
       to check THREAD_STATUS bits 12:8 before a DESC3 write, and gives the
       recovery: ``fab_rst_n`` frees the port, and ``noc_rst_n`` drops the
       lost read.
     - ``test=resets_fab`` (a DESC3 write to a full thread gets no
       acknowledge for 200 ``fab_clk`` cycles, ``fab_rst_n`` frees the
       port, a LINK_STATUS read is then answered, and ``noc_rst_n`` drops
       the held loads)
   * - L6
     - "Waits in MBIST mode" contradicted the MBIST section, in which the
       register port's fabric side is held in reset.
     - medium
     - The specification treats MBIST mode as a fabric reset of the port:
       ``reg_req`` is not sampled, and a request held through the mode
       starts after it.
     - ``test=mbist`` (a clear written in MBIST mode is acknowledged only
       after the exit, and LINK_STATUS then reads 0)
   * - L7
     - Writes to read-only core registers were not classified.
     - medium
     - Writes to ID, STATUS, THREAD_STATUS and unmapped addresses are local
       accesses with no effect, acknowledged two ``fab_clk`` edges after
       ``reg_req``. Only DESC3 and LINK_STATUS writes are core accesses.
     - ``test=resets_core`` (writes to THREAD_STATUS, ID and STATUS during
       a core reset are acknowledged two edges after ``reg_req`` and change
       nothing)
   * - L8
     - Section ECO readiness still called every spare inert, which revision
       5's spare gates are not.
     - medium
     - The section says that the spares a change uses are listed in its
       change list, that revision 5 uses gates of groups 0, 1, 2, 20 and
       21 and no flop, and that the other spares stay as described.
     - ``make spares-report`` and ``make eco-review``, which read the
       change lists and check the used spares against them
   * - L9
     - "Bit 0 is already 0 when ``reg_ack`` is seen" is false when a set
       lands on the clearing edge.
     - low
     - The sentence now ends "unless an error set it at or after the
       clearing edge".
     - ``test=credits``
   * - L10
     - ``reg_rdata`` in a write's acknowledge cycle was not stated, and a
       LINK_STATUS write now takes the path that returns core reads.
     - low
     - ``reg_rdata`` is 0 in the acknowledge cycle of every write.
     - ``test=credits`` (the register driver checks ``reg_rdata`` on every
       acknowledge)
   * - L11
     - It was not said whether ``noc_rst_n`` resets the fabric side of a
       LINK_STATUS write.
     - low
     - ``noc_rst_n`` resets the link state and the core domain only, and a
       LINK_STATUS write waits through it as through a core reset.
     - ``test=resets_core`` (the network reset cases)
   * - L12
     - Tried, no finding: a write of 0, and a write with other bits set and
       bit 0 at 0, leave bit 0 set.
     - none
     - None needed.
     - ``test=credits``, ``make link-status-netlist``
   * - L13
     - Tried, no finding: two clears back to back are two core accesses,
       and a stray between them is cleared by the second.
     - none
     - None needed.
     - ``test=credits``
   * - L14
     - Tried, no finding: a clear in the first ``fab_clk`` cycle after each
       reset waits for the core and then clears.
     - none
     - None needed.
     - ``test=resets_core``, ``test=resets_fab``
   * - L15
     - Tried, no finding: a clear in mid-traffic loses no descriptor,
       credit, tag or data, and DESC0 to DESC3 keep their values.
     - none
     - None needed.
     - ``test=credits`` (all traffic then completes and is checked)
   * - L16
     - Tried, no finding: ID and IDCODE read 0x5D444301 (revision 5),
       from the same tie pairs.
     - none
     - None needed.
     - ``test=tap``, ``test=resets_fab``, ``test=mbist``, ``test=shift``,
       ``make link-status-netlist``, ``make revision-ties``
   * - L17
     - Tried, no finding: a LINK_STATUS write never waits for room in a
       thread queue, because it submits nothing.
     - none
     - None needed.
     - ``test=resets_fab`` (a LINK_STATUS write while its thread is full is
       acknowledged in 4 edges, and the thread's pending count stays 16)
