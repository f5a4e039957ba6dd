Blackcap-MDC design specification
=================================

Blackcap-MDC is built as one top level (``blackcap_mdc``) that contains four
copies of one hardened partition (``mdc_quadrant``, instances ``u_quad0`` to
``u_quad3``). A central spine at the top holds the network port, the
transaction tracker, the store staging, the thread sequencer, both address
generators, the register port, the MBIST controller and the TAP. Each
partition holds the eight buffer SRAMs of one quadrant, both crossbars and the
fabric ports. You find the ports and registers that a user sees in
*Blackcap-MDC interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``noc_port``
     - top
     - request and response link registers at the north edge, both credit
       counters and the tags in flight (reset by ``noc_rst_n`` only)
   * - ``txn_tracker``
     - top
     - tag pool of 128, one 64-bit entry per read in ``sram_2p_128x64``,
       outstanding-beat counters per thread and slot
   * - ``rsp_steer``
     - top
     - tracker lookup of each response beat and delivery to its quadrant
   * - ``agu_load``
     - top
     - expands a load descriptor into 32-byte read requests and their
       tracker entries
   * - ``req_arb``
     - top
     - fills the read half and the write half of each request beat, each
       against its own credits
   * - ``agu_store``
     - top
     - expands a store descriptor into drain commands for a quadrant
   * - ``store_stage``
     - top
     - write beats waiting for write credit, in two ``sram_1p_64x256``
   * - ``thread_seq``
     - top
     - 16 queues of 16 descriptors in ``sram_1p_256x128``, ordering rules,
       round-robin pick, completion. A candidate that finds its output
       register taken keeps a claim on it, and claims are served in
       round-robin order from the thread after the last start there
   * - ``reg_port``
     - top
     - register port, descriptor assembly, handshake to the core domain
   * - ``mbist_ctrl``
     - top
     - March C- on the top's four SRAMs, start and result collection for the
       partitions
   * - ``tap_ctrl``
     - top
     - 1149.1 TAP with IDCODE, BYPASS, MBIST_RUN and MBIST_STATUS
   * - ``load_xbar``
     - partition
     - lane crossbar from a response beat to the four load SRAMs, byte masks
       to bit masks
   * - ``store_xbar``
     - partition
     - lane crossbar from the four store SRAMs and the carry row to one
       memory chunk, byte mask
   * - ``fab_rd_port``, ``fab_wr_port``
     - partition
     - 64-bit read port and 64-bit masked write port, registered at the
       outer edge
   * - ``quad_bist``
     - partition
     - March C- and mask test on the eight SRAMs, result bits

Wrappers hold every cell that is not plain logic: ``sram_2p_128x64``
(``fakeregfile_128x64``), ``sram_1p_256x128`` (``fakeram_256x128``),
``sram_1p_64x256`` (``fakeram7_64x256``), ``clock_gate``
(``ICGx1_ASAP7_75t_R``), ``sync_cell`` (two flops), ``reset_sync`` and
``clock_mux``. Each SRAM wrapper contains the BIST multiplexers in front of its
macro. Because the kit's models of these macros are wrong or empty,
``rtl/models/`` holds behavioural models of them with the pins of the LEF.

Lane width
~~~~~~~~~~

The crossbars have 32 byte lanes (``LANE_BYTES`` = 1). Every destination lane
can select any source byte, so unaligned transfers need no extra stage.
Sixteen two-byte lanes (``LANE_BYTES`` = 2) cannot move data between odd and
even byte addresses without an added byte rotate stage, and they would move
the partition further from its planned size. The RTL therefore builds byte
lanes only. The first synthesis gave 17,108 cells for the partition with byte
lanes, against the plan of 26,000.

Response pipeline
-----------------

A response beat reaches its SRAM at the eighth edge, counting the edge that
captures it at the port pins as the first. Eight edges is the limit. The path
never stalls, and a credit is returned for every beat as it is captured.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - stage
   * - 1
     - ``noc_port``
     - capture at the north-edge port registers, credit returned, tag
       cleared from the tags in flight
   * - 2
     - ``rsp_steer``
     - tracker SRAM read address registered, data held in parallel
   * - 3
     - ``rsp_steer``
     - entry decode into the ``ld_*`` fields, quadrant valid
   * - 4
     - ``rsp_steer``
     - spine register near the partition pins (``ld_*`` outputs)
   * - 5
     - ``load_xbar``
     - partition input register at its inner edge
   * - 6
     - ``load_xbar``
     - rotation to the first source byte and gather of packed rows
   * - 7
     - ``load_xbar``
     - placement at the buffer lanes and mask expansion into the SRAM input
       registers, behind the BIST multiplexer
   * - 8
     - SRAM
     - write

The crossbar takes two edges because its rotation, gather and placement
together missed the core_clk period by 63 ps in a trial synthesis of the
partition. A delay line in ``txn_tracker`` counts the beat as retired for its
thread and slot at edge 8, so a load completes only after its last byte is in
the SRAM.

The tracker entry of a load beat has 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 1:0
     - quadrant
     - 
   * - 13:2
     - ``buf_start``
     - buffer byte address of the first byte moved
   * - 18:14
     - ``src_start``
     - chunk offset of the first byte moved
   * - 24:19
     - ``length``
     - bytes moved, 1 to 32
   * - 27:25
     - ``row_log2``
     - L
   * - 30:28
     - ``stride_log2``
     - S
   * - 34:31
     - thread
     - 
   * - 35
     - slot
     - 
   * - 63:36
     - 
     - 0

Byte k of the beat (k = 0 to ``length`` - 1) goes to buffer byte
``buf_start + k`` (modulo 4096) from chunk offset
``src_start + ((k >> L) << S) + (k & (2^L - 1))``. An unpacked beat has
L = S = 5, so the source is ``src_start + k``.

Partition boundary
------------------

Every partition input is registered at the inner edge, and every output comes
from a flop. The response bus (``ld_*``) and the drain command bus
(``st_cmd_*``) each run as one bus down the spine to all four partitions, with
a valid for each. The store beats (``st_out_*``) come back on one bus from
each partition and are ORed at the top. A partition drives 0 on its bus while
its beat is not valid.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``fab_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     - functional resets from the top, asserted and released synchronously to
       their clocks, low during MBIST mode. Synchronized again inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains
   * - ``bist_rst_n``
     - in
     - 1
     - core reset without the MBIST term, for the BIST result registers,
       which are kept through leaving MBIST mode
   * - ``bist_mode``
     - in
     - 1
     - MBIST mode flag, synchronized inside into ``core_clk`` and ``fab_clk``.
       Stops the fabric ports and, once they have drained, selects
       ``core_clk`` for the fabric-side SRAM clocks
   * - ``bist_start``
     - in
     - 1
     - ``core_clk`` pulse from ``mbist_ctrl`` that starts the test. Held
       inside until the SRAMs are on the BIST side
   * - ``bist_done``
     - out
     - 1
     - the test has ended (held until the next start)
   * - ``bist_fail``
     - out
     - 8
     - one bit per SRAM, load 0 to 3 then store 0 to 3 (held)
   * - ``ld_valid``
     - in
     - 1
     - a response beat for this quadrant
   * - ``ld_data``
     - in
     - 256
     - the beat's 32 bytes
   * - ``ld_buf_start``
     - in
     - 12
     - tracker field ``buf_start``
   * - ``ld_src_start``
     - in
     - 5
     - tracker field ``src_start``
   * - ``ld_length``
     - in
     - 6
     - tracker field ``length``
   * - ``ld_row_log2``, ``ld_stride_log2``
     - in
     - 3
     - tracker fields L and S
   * - ``st_cmd_valid``
     - in
     - 1
     - a drain command for this quadrant
   * - ``st_cmd_read``
     - in
     - 1
     - read buffer row ``st_cmd_row`` into the window, moving the row read
       before it into the carry register
   * - ``st_cmd_row``
     - in
     - 7
     - buffer row
   * - ``st_cmd_emit``
     - in
     - 1
     - produce one store beat from the window after this command's read
   * - ``st_cmd_src_start``
     - in
     - 6
     - window offset of the first byte moved (0 to 63, carry row first)
   * - ``st_cmd_dst_start``
     - in
     - 5
     - chunk offset of the first byte moved
   * - ``st_cmd_length``
     - in
     - 6
     - bytes moved, 1 to 32
   * - ``st_cmd_row_log2``, ``st_cmd_stride_log2``
     - in
     - 3
     - L and S, as for loads
   * - ``st_out_valid``
     - out
     - 1
     - a store beat, four core_clk edges after the command was sampled at
       the partition's input register
   * - ``st_out_data``
     - out
     - 256
     - the chunk's bytes, 0 where not moved
   * - ``st_out_mask``
     - out
     - 32
     - the byte enables
   * - ``fab_rd_*``, ``fab_wr_*``
     - 
     - 
     - the quadrant's fabric ports, as ``fab_qN_*`` in the interface
       specification

For a store beat, byte k (k = 0 to ``length`` - 1) comes from window offset
``src_start + k`` and goes to chunk offset
``dst_start + ((k >> L) << S) + (k & (2^L - 1))``. Window offsets 0 to 31 are
the carry row and 32 to 63 the row read last. Chunk offsets and source offsets
wrap modulo 32. The top sends only L < S <= 4 or L = S = 5, but the partition
takes any L and S. Where a command with L >= S maps two bytes to one chunk
offset, that offset carries the OR of the bytes.

Core-domain interfaces between top units
----------------------------------------

A descriptor travels as the bundle ``desc_t`` (in ``rtl/common/mdc_pkg.sv``),
which holds the decoded fields of the interface specification and ``slot``
(0 or 1). Each thread has two slots, so at most two descriptors of a thread
are started and not complete.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``ld_desc_valid``, ``ld_desc_ready``, ``ld_desc``
     - ``thread_seq`` to ``agu_load``
     - start a load descriptor
   * - ``ld_issued_valid``, ``ld_issued_thread``, ``ld_issued_slot``
     - ``agu_load`` to ``thread_seq`` and ``txn_tracker``
     - every read of that descriptor has been accepted
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr``, ``rd_req_entry``
     - ``agu_load`` to ``req_arb``
     - one read request and its tracker entry
   * - ``ld_done_valid``, ``ld_done_thread``, ``ld_done_slot``
     - ``txn_tracker`` to ``thread_seq``
     - the load is issued and its last beat is in the SRAM
   * - ``st_desc_valid``, ``st_desc_ready``, ``st_desc``
     - ``thread_seq`` to ``agu_store``
     - start a store descriptor
   * - ``st_issued_valid``, ``st_issued_thread``, ``st_issued_slot``
     - ``agu_store`` to ``thread_seq``
     - every drain command of that descriptor is out
   * - ``wr_beat_valid``, ``wr_beat_ready``, ``wr_beat_*``
     - ``store_stage`` to ``req_arb``
     - one write beat with address, mask, data, thread, slot and last
   * - ``st_done_valid``, ``st_done_thread``, ``st_done_slot``
     - ``req_arb`` to ``thread_seq``
     - the last write beat of that store has left the port
   * - ``push_valid``, ``push_ready``, ``push_desc``
     - ``reg_port`` to ``thread_seq``
     - a submitted descriptor. ``push_ready`` is low while its thread is full
   * - ``status_thread``, ``status_value``
     - ``thread_seq`` to ``reg_port``
     - THREAD_STATUS of one thread

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - domains
   * - ``core_clk``
     - network port, tracker, staging, sequencer, address generators,
       crossbars, SRAM core side, MBIST
   * - ``fab_clk``
     - register port front end, fabric ports, SRAM fabric side
   * - ``jtag_tck``
     - TAP controller and its data registers

Every crossing uses a ``sync_cell`` (two flops) or a four-phase
request/acknowledge handshake whose data is held stable while the request is
high. The register port's core accesses use the handshake. A reset of either
side returns it to idle without replaying a transfer, because the side in
reset drops its request or acknowledge, and a new request starts only after
the acknowledge has been seen low.

Each domain's reset is taken through a ``reset_sync`` in that domain. Its
output is asserted and released synchronously, two edges after the port
changes, so no flop that stays live sees a reset arrive in the middle of a
cycle. In ``test_mode`` the output follows the port directly. Because ASAP7
scan flops have no asynchronous clear, all flops but the TAP's use a
synchronous reset. The TAP controller, instruction register and MBIST mode bit
use ``DFFASRHQNx1_ASAP7_75t_R`` and are cleared asynchronously by
``jtag_trst_n``, which keeps them safe with ``jtag_tck`` stopped.

The core functional reset is the OR of ``core_rst_n`` low, ``noc_rst_n`` low
and MBIST mode, each synchronized into ``core_clk``. The link state (credit
counters and tags in flight in ``noc_port``) uses ``noc_rst_n`` alone. The
fabric functional reset is ``fab_rst_n`` low or MBIST mode synchronized into
``fab_clk``. A fabric port's ready output is its ready register ANDed with the
partition's synchronized fabric reset, so that it is low from the edge at
which the port's logic is in reset and every accepted write reaches the
store buffer.

Each partition moves its fabric-side SRAM ports between the fabric and the
BIST engine in a fixed order, so that no transfer is lost and the clock muxes
switch with every enable behind them low:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - signal
   * - the fabric ports stop (``fab_qN_*_ready`` low one edge later)
     - ``fab_clk``
     - ``bist_fab``, the flag synchronized
   * - the ports' last transfers clock their SRAMs, two edges after the flag
     - ``fab_clk``
     - ``bist_drained``
   * - the SRAM clock muxes, SRAM selects and comparator gate move to the
       BIST side, and the held ``bist_start`` is let through
     - ``core_clk``
     - ``sram_bist``, set from ``bist_drained`` synchronized and the flag
   * - when the flag falls, the engine's enables close
     - ``core_clk``
     - ``bist_core``, the flag synchronized
   * - one edge later the SRAMs return to the fabric side
     - ``core_clk``
     - ``sram_bist``
   * - the fabric ports restart once the select is back
     - ``fab_clk``
     - ``sram_bist`` synchronized

The select returns before the partition's core logic leaves the reset that
MBIST mode holds, since that reset is synchronized twice, at the top and
again in the partition.

Read data of a load SRAM feeds the fabric read port (``fab_clk``) and the BIST
comparator (``core_clk``). Each path passes a gate, and the gates are opened
by the SRAM select in the clock of each path: the comparator's by
``sram_bist`` and the fabric port's by the inverse of its ``fab_clk`` copy. In
every mode both are held by case analysis, and the SRAM read data forms no
unsynchronized crossing. Store SRAM read data is gated the same way
(``core_clk`` in both uses).

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - wrapper
     - count
     - clocks
   * - quadrant load buffer
     - ``fakeregfile_128x64``
     - ``sram_2p_128x64``
     - 4 a partition
     - write ``core_clk``, read ``fab_clk``
   * - quadrant store buffer
     - ``fakeregfile_128x64``
     - ``sram_2p_128x64``
     - 4 a partition
     - write ``fab_clk``, read ``core_clk``
   * - transaction tracker
     - ``fakeregfile_128x64``
     - ``sram_2p_128x64``
     - 1
     - both ``core_clk``
   * - descriptor queues
     - ``fakeram_256x128``
     - ``sram_1p_256x128``
     - 1
     - ``core_clk``
   * - store staging
     - ``fakeram7_64x256``
     - ``sram_1p_64x256``
     - 2
     - ``core_clk``

The two staging SRAMs are used as one 64 x 512 memory. The first holds the
data, and the low bits of the second hold the address, mask, thread, slot and
last flag. A beat goes straight to the port when the staging is empty and a
write credit is in hand, and into the staging otherwise.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM port is clocked through a ``clock_gate`` (``ICGx1_ASAP7_75t_R``) in
its wrapper, because the macros' views charge clock energy on every edge
whatever the enable. The gate's enable is the port's access in that cycle,
taken after the BIST select: the write enable of a write port, the read
enable of a read port and the chip enable of a single-port macro. The macro's
own enable pin takes the same signal. The test enable is ``scan_en``, as for
the crossbars' gates. The gates are ``u_wr_gate`` and ``u_rd_gate`` in
``sram_2p_128x64`` and ``u_gate`` in the single-port wrappers.

.. list-table::
   :header-rows: 1

   * - state
     - SRAM clock gates
   * - reset
     - closed once the reset of the logic that drives the enable has taken
       effect. The tracker's read gate follows the network response valid,
       which only ``noc_rst_n`` clears, and the fabric-side gates follow
       ``fab_rst_n``.
   * - functional
     - open in each cycle that writes or reads that port
   * - MBIST
     - open in each cycle of the engine's own accesses. A partition's engine
       writes or reads all eight SRAMs in one cycle, so only the write gates
       or only the read gates open.
   * - scan shift
     - open, forced by ``scan_en``. The macros' enables then carry chain data,
       and their contents are lost, as without the gates.
   * - scan capture
     - open where the captured state asserts an access enable

The gate's latch takes the enable while the clock is low, and the edge that
follows clocks the macro. An access therefore needs no extra edge, and a
response beat still reaches its SRAM at the eighth edge: the SRAM input
register takes the write enable at edge 7, and the gate passes edge 8.

The layout sizes every SRAM gate to ``ICGx4_ASAP7_75t_R`` and places it
beside its macro's clock pin, which is the gate's only load. The clock tree
builder leaves the gates' clock pins out, and each is hung on the tree
afterwards through a buffer of its own, as the macro pins were before:

.. list-table::
   :header-rows: 1

   * - gates
     - hung on
   * - partition, ``core_clk`` ports
     - the root buffer's output, through a buffer beside the gate
   * - partition, fabric-side ports
     - the clock mux, whose inputs hang on the clock ports
   * - top, spine SRAMs
     - the tree three levels above the nearest leaf net

The SRAMs are therefore clocked ahead of the registers that launch into
them, except the fabric-side ports, whose path through the clock mux and the
gate reaches them after the fabric ports' registers. Their inputs take hold
buffers. The enable's setup at the gate is timed at SS and its hold at FF in
every mode.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a portrait rectangle, 1.2 high to 1 wide, at 46%
utilization (cells, taps and macros over the core). Its size follows from the
plan of 26,000 cells. About 3,000 scan flops at 0.36 um2
(``SDFHx1_ASAP7_75t_R``), 23,000 other cells at about 0.09 um2 and eight
macros of 8.36 x 33.6 um (2,247 um2) come to about 5,400 um2, so the core is
about 11,700 um2, or 99 x 119 um. The first synthesis sets the final figure,
which the flow computes from the netlist.

The fabric ports lie on the outer long edge, and the spine ports (``ld_*``,
``st_*``, ``bist_*``, clocks and resets) on the inner long edge. The four load
SRAMs stand in a row along the north edge and the four store SRAMs along the
south edge, in pairs whose pin edges face a common channel. The load crossbar
is placed between the spine pins and the load row, and the store crossbar
between the store row and the spine pins. Signals use M1 to M6, and the
supply pins are M6 straps.

Top
~~~

The top is a square of about 265 um. The partitions stand two on each side of
a vertical spine 60 um wide, with a 12 um channel between the upper and lower
ones and 6 um at the die edge. The upper-left copy is R0, the upper-right MY,
the lower-left MX and the lower-right R180, so every outer edge faces the die
edge.

The spine and the edge were first 52 um and 2 um. Global routing of that
floorplan overflowed by 24,272 tracks, because 2,747 nets had to pass the
staging SRAMs on an edge with 2,581 tracks and the fabric port buffers
crowded the 2 um strips at the die edge. With a 60 um spine and a 6 um edge
the overflow fell to 184 tracks in the same trial.

The network port takes the north edge of the spine, and the register port,
TAP, resets and clocks take its south edge. Each quadrant's fabric ports go to
the die edge beside it, and the scan ports go to the die edge nearest their
chains. The tracker sits at the north end of the spine beside the port
registers. The two staging SRAMs are stacked in the middle (about y 89 to 187,
with 4 um between them), facing the channel and the quadrants' store rows. The
queue SRAM sits at the south end beside the register port, MBIST controller
and TAP.

The SRAM column closes off the east half of the channel and of the north and
south margins, and those areas have no rows. Cells placed there could reach
the spine only through 2 um gaps, which overflowed in global routing. This
leaves logic room in front of each quadrant's spine pins, which lie between
its two SRAM rows. The SRAMs' pin edges face the logic.

Supply grid
~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry only supply, fed from bumps on a 50 um
pitch (5 x 5, alternating VDD and VSS), with the feed points across each
bump's pad.

The M8 and M9 straps are 2 um wide and stand every 6.25 um for each rail.
That pitch divides the bump pitch, so every 16 um pad lands on two or three
straps of its own rail in each direction. The M7 straps stand every 5.4 um,
the pitch of the partitions' M6 supply pins, with a VDD strap over the middle
of each partition. A partition's current enters the top's grid at the middle
of each of its supply pins, and with M7 every 10.8 um that point lay 2.9 um of
M6 from a strap, which took 9 mV. The spine has M5 and M6 straps every 5.4 um.
The tracker SRAM, which is read and written in nearly every cycle of the
peak, has M5 and M6 pairs of its own every 2.7 um, with an M5 pair across the
middle of its M4 supply stripes, where the drop analysis feeds the macro.
With only the spine's straps, one or two M5 pairs of each rail crossed its
8.36 um and its VSS drop was 2.07% at the peak.

Clock trees
~~~~~~~~~~~

The clock trees of the top are built with a skew limit of 40 ps. The network
port registers must lie within 5% of the period (46.85 ps) of their mean
clock arrival at every corner, because the port budgets count from that mean.
Without a limit the tree builder skews registers on purpose for setup at SS,
and sign-off then found two registers of the port 76 ps (SS) and 74 ps (FF)
after the mean.

The limit still lets a branch of the tree come late. The network input
registers take their hold budget from the mean arrival, so each ps that a
register is clocked after the mean needs a ps of hold cells, which cost two
to three times as much setup at SS. After the tree is built, each network
input register clocked more than 8 ps after the mean is moved to the nearest
leaf net within 30 um whose driver gives it an arrival nearer the mean, with
at most six more loads on a leaf. In one build 36 registers of one branch lay
10 to 34 ps after the mean at FF. A tree built again on that placement with
the step moved 15 registers, from 15 to 27 ps after the mean to within
2.2 ps of it for 13 of them.

Hold at the network ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The hold of the network ports is repaired only on the routed top, at FF on
the extracted wires, because hold cells placed on estimated wires overshoot
and every ps of hold cell at FF costs about twice as much setup at SS. Their
nets are left alone from the clock tree through global routing. The routed
ECO then aims 4 ps over hold at each port and takes the fastest hold cell
that covers the need. Its cells come from all three thresholds, since an
SLVT hold cell costs about 1.7 ps at SS for each ps at FF and an RVT one
about 2.1. Where the slowest cell falls short, a second one is added.

An output is delayed at the input of its port buffer, where the hold cell
drives one pin and not the port's 10 fF load. Once the new cells are routed
and extracted, each one is stepped down to faster cells while its path keeps
the margin. In run r17 no output needed a hold cell, and the inputs ended
3.3 to 10.0 ps over hold at FF (5.6 ps median) with their setup at SS at
+55.6 ps or more.

ECO readiness
-------------

A late change is most likely to land in the top's own units: the register
port, the thread sequencer, both address generators, the tracker, the
network port and the TAP. The top therefore carries spare cells and a
revision field that metal alone can change. The partitions carry no spares,
because their outline is set by the 46% utilization of the floorplan and the
die goal of the limits.

Spare cells
~~~~~~~~~~~

Spare groups are added after global placement. One group stands at the
median place of each of the seven units' registers, and one more stands at
the centroid of the top's cells in each 30 um square of the core that holds
at least 60 of them, unless a unit's group lies within 18 um. The squares
cover the spine, the west part of the channel and of the south margin, and
the port buffers along the die's east and west edges. The top has 29 groups,
609 cells (63.4 um2), which is 1.6% of its 37,103 own cells, and no top cell
lies more than 54.7 um from a group (a port buffer on the north edge;
41.3 um for any other cell). Every group has the same mix:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 1
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``
     - 2 each
   * - ``AO22x1`` (a multiplexer with a spare inverter, because the kit has
       no MUX2), ``AOI22x1``, ``OAI22x1``
     - 2 each
   * - ``XOR2x1``, ``TIEHIx1``, ``TIELOx1``
     - 1 each
   * - ``TIELOx1`` for the group's inputs, one for each 16 inputs
     - 3

The gates' inputs are tied low by the group's own tie cells and their
outputs are left open. The spare ``TIEHIx1`` and ``TIELOx1`` give a changed
circuit its constants. Gates and ties are marked dont_touch when they are
created, and the flops once the scan stitch has joined them. The flops are
freed only while the clock tree is built, since a dont_touch flop stops the
tree builder. Every repair therefore leaves the spares at their size, and the
final layout fixes every spare cell in place.

The spare flops are clocked from the ``core_clk`` tree and stitched into the
top's chains by place like every other flop, with their data input tied low.
A spare flop that a change uses is then clocked and scanned already.

.. list-table::
   :header-rows: 1

   * - state
     - spare flops
     - spare gates
   * - reset
     - not reset, load 0 at each ``core_clk`` edge
     - constant
   * - functional and MBIST
     - load 0 at each ``core_clk`` edge (QN at 1)
     - constant
   * - scan shift
     - shift with their chain
     - constant
   * - scan capture
     - load 0
     - constant

``make spares-report`` measures the groups on the placed and routed top:
their count, cells, area and mix, the distance from every top cell to its
nearest group, and the connections (inputs on the group's ties, open
outputs, flops on the clock and chain). It fails when a group lacks a cell
or a spare is connected to logic that no change list in ``eco/`` names. The
spares that a list uses are listed with the nets they drive, and each pin
that the list moves must be on the net that the list gives it.

Revision field
~~~~~~~~~~~~~~

Each bit of the revision field (IDCODE and ID bits 31:28) comes from a
``revision_tie`` wrapper, which contains one ``TIEHIx1`` and one ``TIELOx1``
and connects its output to the one that gives the bit's value. Synthesis
keeps both cells (dont_touch), so the constant never reaches the logic. The
layout stands the unused cell beside the used one and marks both cells and
the bit's net dont_touch. Legalization can part them, so after detailed
placement the unused cell is placed against the used one again and both are
fixed there (0.16 um apart). A metal-only change moves the bit's net from one
cell to the other. ``make revision-ties`` checks the final netlist and
layout: both cells of each pair, the value that each bit reads, the TAP's and
the register port's registers behind it, and at most 5 um between the cells.

Revision 5
~~~~~~~~~~

Release 1.4 is revision 5, the release 1.3 top with the change list
``eco/revision_5.eco`` applied in metal. It lets a LINK_STATUS write with bit
0 at 1 clear the link error. The nets named in the list are those of the
release 1.3 netlist.

On the fabric side of the register port, group 0 changes the decode. A
LINK_STATUS write becomes a core access, and DESC3 is loaded on the core's
acknowledge only for a DESC3 write. On the core side, group 1 takes a
LINK_STATUS write out of the push term and adds it to the acknowledge term.
The write is then acknowledged when it is served and queues nothing.

The clear is made in the core domain, also in group 1, from
``request_sync``, the core's acknowledge and the request fields that the
fabric side holds (``request_write``, ``request_addr`` == 6, and
``mem_stride[0]``, which is ``request_desc[13]`` and carries bit 0 of the
write data). The core reset is left out of the gate, because the link
error's own next state applies it, and this keeps the reset tree off the
path. The address enters last, through ``request_addr[3:0]`` != 6. Group 1's
buffer drives the clear up the spine through the buffers of groups 20 and 21
to the network port at the north edge, about 190 um. There group 2 makes the
link error's hold term ``link_error & !clear``, so a set in the clear's cycle
still wins.

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - function
   * - 0
     - 2 ``AO22x1``, 1 ``NAND2x1``, ``TIEHIx1``
     - LINK_STATUS write as a core access, DESC3 loaded only by a DESC3
       write
   * - 1
     - 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AO22x1``, 2 ``AOI22x1``,
       1 ``OAI22x1``, 1 ``BUFx2``, ``TIEHIx1``, ``TIELOx1``
     - push and acknowledge terms, the clear, its first buffer
   * - 2
     - 1 ``NOR2x1``
     - hold term of the link error
   * - 20, 21
     - 1 ``BUFx2`` each
     - the clear up the spine

Revision bit 0 (IDCODE bit 28) is moved from its tie-low to its tie-high,
which steps the field from 0x4 to 0x5. No spare flop is used, and the scan
chains are unchanged.

The request fields reach the clear over the existing crossing of the
register port's handshake into ``core_clk``. Sign-off lists it as a
qualified crossing from ``u_reg_port.u_fab.request_desc``,
``request_write`` and ``request_addr``, whose reason now names the
LINK_STATUS clear, and the existing max delay of one ``core_clk`` period from
those fields bounds the path. The change adds no timing exception.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - top
     - partition
   * - planned cells (ceiling of the limits)
     - 17,000 (34,000)
     - 26,000 (52,000)
   * - static IR drop at the workload's power
     - 2.1%
     - 0.3%
   * - SLVT share of cells
     - at most 32%
     - at most 32%

The drop limit of 3% holds at 1.25 times peak power. The workload run is the
peak case (full-rate load and store streams in all quadrants with every fabric
port busy), so the limit at the workload's power is 3% / 1.25 = 2.4%. The
levels' drops add, so the top takes 2.1% and each partition 0.3%. The SRAMs
are counted at 1.8 mW (128 x 64), 3.0 mW (256 x 128) and 4.0 mW (64 x 256).

At the network port 609 ps of the 937 ps period lie outside the block, and
the setup uncertainty takes 28 ps, which leaves 300 ps for the clock-to-output
of a port register and its wire, or for the wire and setup of an input
register. Port delays count from the mean clock arrival at the port
registers, so the clock insertion delay is not part of this budget. Every
network input is captured by a flop, and every network output comes from a
flop, both within about 20 um of the pin.

Every partition input is registered at the partition's inner edge, and every
output comes from a flop. The top drives ``ld_*`` and ``st_cmd_*`` from spine
flops and captures ``st_out_*`` in a flop, so each boundary path is one flop
to flop transfer split between the levels. The partition's port budgets are
derived from this in its own constraints.
