Blackcap-MDC test guide
=======================

Blackcap-MDC is tested through 64 scan chains and a memory BIST (MBIST) that
you start from the 1149.1 TAP. Each of the four partitions ``u_quad0`` to
``u_quad3`` (``mdc_quadrant``) holds 9 chains and the eight SRAMs of its
quadrant with a BIST engine. The top level ``blackcap_mdc`` holds 28 chains
over the remaining flops, the TAP and the MBIST controller. The controller
starts the partitions' engines and tests the top's four SRAMs itself. The test ports are listed in *Blackcap-MDC interface*, section
Resets and test.

Scan chains
-----------

After the floorplan each ``DFFHQNx1`` is replaced by the mux-D scan flop
``SDFHx1``. The chains are stitched after global placement, by clock domain
and then by place, and each chain begins and ends on ``core_clk`` flops so
that its ports stay in one clock domain. ``SDFHx1`` has only an inverted
output, so each flop inverts the bit that it passes on. Where a chain passes
from one clock to the other, a lockup latch (``DLLx1_ASAP7_75t_R``) clocked
by the clock of the flops before it holds their last bit through that
clock's low phase. Lockup latches add no shift cycle.

The TAP's state, instruction and mode flops (``DFFASRHQNx1``) have no scan
twin. The scan flops below are left off the chains, with their scan inputs
tied low:

.. list-table::
   :header-rows: 1

   * - level
     - flops kept off the chains
   * - partition
     - the reset synchronizers (``u_core_rst_sync``, ``u_fab_rst_sync``,
       ``u_bist_rst_sync``), the MBIST flag synchronizers
       (``u_bist_core_sync``, ``u_bist_fab_sync``), the SRAM select
       ``sram_bist`` and the synchronizers of the MBIST switch
       (``u_bist_drained_sync``, ``u_sram_bist_sync``)
   * - top
     - the TAP (``u_tap_ctrl``), the reset synchronizers, the MBIST flag
       synchronizers, ``u_core_ready_sync`` and the request and acknowledge
       synchronizers of the register port

The lengths below are those of the chain files that the stitch step writes
for the current layout (``flow/chains/``). The last column gives the
polarity at ``scan_out`` of a bit shifted in at ``scan_in``.

.. list-table:: Partition chains (each partition)
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` bit
     - flops
     - clocks along the chain
     - lockup latches
     - inverted at out
   * - 0 to 6
     - 0 to 6
     - 253
     - ``core_clk``
     - 0
     - yes
   * - 7
     - 7
     - 252
     - ``core_clk``
     - 0
     - no
   * - 8
     - 8
     - 252
     - ``core_clk`` (45 flops), ``fab_clk`` (162), ``core_clk`` (45)
     - 2
     - no

A partition has 2,275 chained flops. At the top, chain j of partition q
appears on ``scan_in`` and ``scan_out`` bit 9q + j, with the length and
polarity above. Its ports lie on the die edge beside the partition.

.. list-table:: Top chains
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` bit
     - flops
     - clocks along the chain
     - lockup latches
     - inverted at out
   * - 0 to 20
     - 36 to 56
     - 265
     - ``core_clk``
     - 0
     - yes
   * - 21 to 25
     - 57 to 61
     - 264
     - ``core_clk``
     - 0
     - no
   * - 26, 27
     - 62, 63
     - 264
     - ``core_clk`` (50 flops), ``fab_clk`` (164), ``core_clk`` (50)
     - 2
     - no

The 28 top chains hold 7,413 flops, the 29 spare flops among them, so the
die has 16,513 chained flops in 64 chains. The spare flops are stitched by
place like every other flop, with their data input tied low. Bits 36 to 49 take the south edge of the spine and bits 50 to
63 the north edge. The floorplan checks (``make check-quad`` and ``make
check-top``) hold each chain of both levels within 5% of the longest one
and at 300 flops or fewer.

Scan test
---------

Hold the TAP in reset (``jtag_trst_n`` low) for the whole scan test. This
keeps the MBIST mode bit low, and the constraints of both scan modes count
on it. With ``test_mode`` high, each reset synchronizer passes its port
straight to its flops and the clock gates are opened by ``scan_en``.

The mode constraints of both levels hold these values by case analysis and
time each mode at these clock periods. The MBIST flag is the output of the
two-flop synchronizers of the mode bit at the top (``u_mbist_core_sync`` and
``u_mbist_fab_sync``), and in each partition the SRAM select ``sram_bist``
and its fab_clk copy (``u_sram_bist_sync``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - MBIST flag
     - ``core_clk``
     - ``fab_clk``
     - ``jtag_tck``
   * - functional
     - 0
     - 0
     - 0
     - 0.937 ns
     - 2.5 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
     - 10 ns
   * - capture
     - 1
     - 0
     - 0
     - 0.937 ns
     - 2.5 ns
     - 20 ns
   * - MBIST
     - 0
     - 0
     - 1
     - 0.937 ns
     - 2.5 ns
     - 20 ns

Shift
~~~~~

Set ``test_mode`` and ``scan_en`` high and run ``core_clk`` and ``fab_clk``
from one clock at up to 100 MHz. The constraints leave 3 ns of the 10 ns
period to the tester on all ports (input and output delays of 3 ns), with
the scan ports timed against ``core_clk``. Change ``scan_in`` after the
falling edge and strobe ``scan_out`` before the next rising edge.
The shift test drives ``scan_in`` 1 ns after the falling edge and samples
``scan_out`` 1 ns before the rising edge, with ``core_rst_n``,
``noc_rst_n`` and ``fab_rst_n`` held high.

Every clock gate, the SRAM clock gates included, is held open by
``scan_en``, so the SRAMs are clocked on every shift edge. Their enables then
carry chain data, and their contents are lost during shift.

All chains shift in parallel, so loading a pattern takes as many cycles as
the longest chain has flops (264), which is 2.64 us at 100 MHz. A bit
shifted into a chain appears at its ``scan_out`` after as many rising edges
as the chain has flops, inverted where the tables say so.

Capture
~~~~~~~

Drop ``scan_en`` and keep ``test_mode`` high. Capture is timed at the
functional periods (``core_clk`` 0.937 ns, ``fab_clk`` 2.5 ns), so the
constraints cover a launch and capture at speed in both clocks. The resets
reach their flops without synchronizers in this mode, so change
``core_rst_n``, ``noc_rst_n`` and ``fab_rst_n`` only between captures. The
SRAM arrays are not on any chain. Each SRAM clock gate follows the access
enable that the captured state gives its port.

Test access port
----------------

The TAP follows the 1149.1 state diagram with a 4-bit instruction register.
Test-Logic-Reset, reached by ``jtag_trst_n`` low or by five ``jtag_tck``
edges with ``jtag_tms`` high, selects IDCODE. ``jtag_trst_n`` clears the
state, the instruction and the MBIST mode bit without a clock.
``jtag_tdo`` changes after the falling edge of ``jtag_tck`` and is driven 0
outside Shift-IR and Shift-DR. Capture-IR loads 0b0001. All registers
shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - Capture-DR loads
     - selects
   * - IDCODE
     - 0b0001
     - identification
     - 32
     - 0x5D444301
     - nothing else
   * - MBIST_RUN
     - 0b1000
     - bypass
     - 1
     - 0
     - MBIST mode, from Update-IR for as long as the instruction is current
   * - MBIST_STATUS
     - 0b1001
     - MBIST status
     - 37
     - bit 0 done, bit 1 + k fail of macro k (all 0 until done is set)
     - functional mode. The results are kept
   * - BYPASS
     - 0b1111 and every other code
     - bypass
     - 1
     - 0
     - functional mode

The TAP runs at a ``jtag_tck`` period of 20 ns (50 MHz). The constraints give
the tester 8 ns of that period on ``jtag_tms``, ``jtag_tdi`` and
``jtag_tdo``.

Memory BIST
-----------

All 36 SRAMs are tested at once at ``core_clk``. Each SRAM wrapper holds the
BIST multiplexers in front of its macro. While MBIST mode is on, the core
and fabric logic is held in reset (the link state is kept), all ports
refuse transfers, and the fabric-side clocks of the partition SRAMs are
switched to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - engine
     - SRAMs
     - words x bits
     - algorithm
     - operations
   * - ``u_quad_bist`` in each partition
     - four load and four store buffers (``fakeregfile_128x64``)
     - 128 x 64
     - March C- and mask test
     - 2,048
   * - ``u_tracker`` in ``mbist_ctrl``
     - transaction tracker (``fakeregfile_128x64``)
     - 128 x 64
     - March C-
     - 1,280
   * - ``u_queue``
     - descriptor queues (``fakeram_256x128``)
     - 256 x 128
     - March C-
     - 2,560
   * - ``u_stage0``, ``u_stage1``
     - store staging (``fakeram7_64x256``)
     - 64 x 256
     - March C-
     - 640 each

An engine performs one operation per ``core_clk`` cycle, and the engines
run side by side, so the descriptor queue SRAM sets the length of the test.
Each SRAM port is clocked through its clock gate only in the cycles in which
the engine accesses it. A partition's engine writes or reads, never both in
one cycle, so either its write ports or its read ports are clocked.
The operation counts are the words times 10 for March C-, and times 16 with
the mask test. A partition's engine drives its eight SRAMs with the same
addresses and data. It compares load SRAM 0 itself, and seven comparators
compare the other SRAMs against the word that it expects. A fail bit is set
on the first read that differs and held to the end.

.. list-table:: Elements (0 to 5 are March C-, 6 to 11 the mask test)
   :header-rows: 1

   * - element
     - address order
     - operations on each word
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0
   * - 6
     - up
     - write 0 with every mask bit set
   * - 7
     - up
     - write 1 with only the even mask bits set
   * - 8
     - up
     - read, expecting 1 in even bits and 0 in odd bits
   * - 9
     - up
     - write 0 with every mask bit set
   * - 10
     - up
     - write 1 with only the odd mask bits set
   * - 11
     - up
     - read, expecting 0 in even bits and 1 in odd bits

The mask test runs only on the 32 partition SRAMs, whose writes are
bit-masked. Every March C- write enables all bits, so a mask bit stuck
enabled passes March C- and is caught by element 8 or 11 (*Design review*,
finding R4).

Running the MBIST
~~~~~~~~~~~~~~~~~

Keep ``core_rst_n`` and ``noc_rst_n`` high. They reset the MBIST controller
and clear its results, so the test cannot run while either is low. Keep
``core_clk`` running at 0.937 ns.

#. Load MBIST_RUN. At Update-IR the mode bit is set. It passes a two-flop
   synchronizer into ``core_clk`` and ``fab_clk``, and a few ``core_clk``
   cycles later the controller starts all engines.
#. Wait in Run-Test/Idle for at least 20,000 ``core_clk`` cycles, the limit
   for done in *Blackcap-MDC interface*, section Test access port and
   MBIST.
#. Load MBIST_STATUS. Its Update-IR ends MBIST mode, which resets the core
   and fabric logic again, and the results are held.
#. Shift out the 37 bits of MBIST_STATUS. Bit 0 (done) must be 1 and bits
   1 to 36 must be 0.

The done flag passes a two-flop synchronizer into ``jtag_tck``, and
MBIST_STATUS captures the fail bits only once done is seen there. A status
of all zeros therefore means that the test had not ended, never that it
passed. Leaving MBIST_RUN before done stops the test, and only a new
MBIST_RUN starts it again. Done and the fail bits are kept until the next
MBIST_RUN and are cleared by ``core_rst_n`` or ``noc_rst_n``.

.. list-table:: Macro of each fail bit (bit 1 + k of MBIST_STATUS)
   :header-rows: 1

   * - macro k
     - SRAM
   * - 8q + j, j = 0 to 3
     - partition q, load buffer SRAM j
   * - 8q + 4 + j, j = 0 to 3
     - partition q, store buffer SRAM j
   * - 32
     - transaction tracker
   * - 33
     - descriptor queues
   * - 34, 35
     - store staging 0 and 1

Worked TAP sequence
~~~~~~~~~~~~~~~~~~~

This is the sequence of the MBIST netlist test, with ``jtag_tck`` at 20 ns.
The test itself waits about 19,500 cycles, so that its capture falls inside
the limit, and then tries earlier captures. Drive ``jtag_tms`` and
``jtag_tdi`` after the falling edge of ``jtag_tck`` and sample ``jtag_tdo``
at the rising edge. Each column lists one bit per ``jtag_tck`` rising edge,
first bit first.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - ``jtag_tms``
     - ``jtag_tdi``
     - ``jtag_tdo``
   * - reset the TAP
     - any state, Run-Test/Idle
     - 1 1 1 1 1 0
     - 0 0 0 0 0 0
     - 0
   * - read IDCODE
     - Run-Test/Idle, through Shift-DR, Run-Test/Idle
     - 1 0 0, then 31 times 0 and one 1, then 1 0
     - 0
     - 0x5D444301 in the 32 shift cycles, starting 1 0 0 0 0 0 0 0
   * - load MBIST_RUN
     - Run-Test/Idle, through Shift-IR, Run-Test/Idle
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 0 0 1, 0 0
     - 1 0 0 0 in the four shift cycles (Capture-IR value)
   * - wait
     - Run-Test/Idle
     - 0 for at least 20,000 ``core_clk`` cycles (18.74 us)
     - 0
     - 0
   * - load MBIST_STATUS
     - Run-Test/Idle, through Shift-IR, Run-Test/Idle
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 1 0 0 1, 0 0
     - 1 0 0 0 in the four shift cycles
   * - read MBIST_STATUS
     - Run-Test/Idle, through Shift-DR, Run-Test/Idle
     - 1 0 0, then 36 times 0 and one 1, then 1 0
     - 0
     - 1 then 36 times 0 in the 37 shift cycles on a pass (0x0000000001)

With every partition SRAM failing, for example, the status reads
0x01ffffffff, which holds done and the fail bits of macros 0 to 31.

MBIST and resets in the sign-off bench
--------------------------------------

The top's sign-off bench enters and leaves MBIST mode, and asserts
``fab_rst_n``, while a fabric master that no reset reaches reads and writes
every quadrant on every ``fab_clk`` edge. Each port must refuse from some
edge after the event until the mode or the reset ends. A read may go
unanswered only when it was in progress as the reset acted, every answered
read must return the buffer's bytes, and every write that a port takes must
reach the store buffer, except where the MBIST itself overwrites it. The
phases, the edges at which the ports refuse and are ready again, and the
failures of release 1.4 are given in *Blackcap-MDC testbenches*, section
Fabric master outside the resets.

Reset check
-----------

Every reset except ``jtag_trst_n`` reaches its flops through a two-flop
synchronizer that delays the assertion as well as the release, and those
flops reset synchronously. In the partitions a second synchronizer follows
the top's. The TAP's state, instruction and ``jtag_tdo`` flops are cleared by
``jtag_trst_n`` without a clock. *Blackcap-MDC interface* says that every
output changes only after a rising edge of its clock (section Clocks) and
that a port's outputs are low while its logic is in reset (section Resets).

``make reset-xcheck`` simulates the top's RTL in four states from a start
with every flop and memory unknown. It applies all resets together, as at
power-up, and then each reset alone. ``jtag_tck`` stays stopped for the whole
run, and the inputs of every port in reset are driven unknown until four
``fab_clk`` cycles before the release. The control outputs are sampled every
100 ps in the windows below. Each output counts once in each window, and each
register access counts once.

The check takes one rule from these. An output that is known stays known
until a rising edge of its clock, so every output is judged while the clocks
are stopped, except after power-up, when only ``jtag_tdo`` can be known.
Once the clocks run, an output whose reset is asserted may be unknown until
the first rising edge of its clock at which its flops sample that reset, and
must be known from then on. Before that edge its port still samples the
unknown inputs. Every other output must be known at all times.

.. list-table::
   :header-rows: 1

   * - window
     - length
     - outputs judged
   * - reset asserted, clocks stopped
     - 5 ns
     - ``jtag_tdo`` at power-up, every output when one reset is asserted
       alone
   * - reset asserted, clocks running
     - 8 ``fab_clk`` cycles
     - each output from the first edge that samples its reset asserted, and
       outputs whose reset is not asserted throughout
   * - reset asserted, inputs idle
     - 4 ``fab_clk`` cycles
     - every output
   * - released
     - 60 ns at power-up, 100 ns after one reset
     - every output
   * - after traffic
     - 40 ns
     - every output

Before a single reset is asserted, the clocks are stopped low, so that the
reset is asserted between edges. The traffic after each release is one
register write, three register reads, reads and writes on every fabric port
and a response for a tag that is not in flight. The bench takes the reset of
each output from the nets below, so a renamed reset net stops the
compilation rather than loosening the check.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - reset seen by the flops
   * - ``noc_rd_valid``, ``noc_wr_valid``
     - ``core_clk``
     - ``core_func_rst_n`` (``core_rst_n`` or ``noc_rst_n``)
   * - ``noc_rsp_credit``
     - ``core_clk``
     - ``link_rst_n`` (``noc_rst_n``)
   * - ``reg_ack``
     - ``fab_clk``
     - ``fab_func_rst_n`` (``fab_rst_n``)
   * - ``fab_qN_rd_ready``, ``fab_qN_rd_valid``, ``fab_qN_wr_ready``
     - ``fab_clk``
     - ``u_quadN.fab_rst_sync_n`` (``fab_rst_n``)
   * - ``u_quadN.st_out_valid``
     - ``core_clk``
     - ``u_quadN.core_rst_sync_n`` (``core_rst_n`` or ``noc_rst_n``)
   * - ``u_quadN.bist_done``, ``u_quadN.bist_fail``
     - ``core_clk``
     - ``u_quadN.bist_rst_sync_n`` (``core_rst_n`` or ``noc_rst_n``)
   * - ``jtag_tdo``
     - none
     - ``jtag_trst_n``, without a clock

A flop that has lost its reset but whose D input is known during reset, such
as ``noc_rd_valid`` on ``rd_send``, becomes known one edge later than its
port's other flops. It is caught only in the window with the clocks running
after power-up, where the failure reads as follows.

.. code-block:: text

   XCHECK FAIL power-up, clocks running: noc_rd_valid unknown at 7.4 ns, its flops in reset from 7.3 ns

LINK_STATUS clear on the netlists
---------------------------------

``make link-status-netlist`` runs the final top netlist with the final
partition netlist and drives them through their ports alone, so the test
also runs on the netlist of a metal-only change. It is part of ``make
tests``. After a reset of every domain it sets LINK_STATUS bit 0 with a
response for a tag that is not in flight, clears it with a write of 1, sets
it again and checks that a write of 0 leaves it set.

The clear is then repeated eight times with a stray response whose capture
edge (the ``core_clk`` edge that samples ``noc_rsp_valid`` high) moves from
4 cycles before the first edge of the clear's serving cycle to 3 cycles
after it. A response captured before that edge is cleared (c), and one
captured at it or later leaves bit 0 set (S), so the sweep must give
``ccccSSSS``. Every write must raise ``reg_ack`` at the third ``fab_clk``
edge after the clear's core edge, and every response must return its credit
in the cycle after capture. No LINK_STATUS write may submit a descriptor or
send a request. The test ends by reading ID through the register port and
IDCODE through the TAP, both 0x5D444301.

``make link-status-netlist-case`` runs the same bench on the release 1.3
top netlist (``LINK_STATUS_BAD_TOP``, by default that of the rebuilt base),
which has revision 4 and no clear. The bench must run to its end and fail.
On that netlist it failed 18 of its 39 checks: the clear, the ``reg_ack``
edge of every write, the four offsets before the clear, the sweep pattern,
ID and IDCODE.

Hand-off against release 1.3
----------------------------

A metal-only change leaves the top's abstract and pin order as they were,
and replaces its layout and everything extracted from it. ``make handoff``
therefore writes ``checks/base.txt``, which compares files of the hand-off
folder with release 1.3's hand-off (run r15) by SHA-256 and joins the
verdict of the hand-off.

.. list-table::
   :header-rows: 1

   * - must equal release 1.3
     - must differ from release 1.3
   * - the top's LEF, and the pin orders of the top and of the partition
     - the top's GDS, netlist, SS SPEF and Liberty at SS, TT and FF

``make handoff-base-case`` gives the check the base's own GDS as a replaced
view, which it must fail.

Running the checks
------------------

The project's checks run through make (targets in ``make/tests.mk`` and
``make/checks.mk``). They print their steps, end with ``N passed, N
failed`` and exit non-zero on a failure or on a check that cannot run. The
simulations run the netlists in four states with zero-delay cell models.
Results go to ``build/tests/`` and ``build/flat/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make scan-shift-quad``, ``make scan-shift-top``
     - shifts random bits through all chains of the final netlist and
       compares each ``scan_out`` with its ``scan_in`` delayed by the chain's
       flops and inverted as listed
   * - ``make mbist-netlist``
     - runs the worked TAP sequence on the final netlists of both levels,
       then repeats the MBIST with earlier status captures to bound the time
       until done
   * - ``make mbist-mask``
     - runs the partition's MBIST on the RTL once with good SRAM models and
       once with write-mask bit 12 stuck enabled, which must set all eight
       fail bits
   * - ``make reset-xcheck``
     - starts the top's RTL with every flop and memory unknown and applies
       each reset, with the inputs of every port in reset driven unknown
   * - ``make vt-share``
     - the SLVT share of the cells of both final netlists, at most 32%
   * - ``make check-quad``, ``make check-top``
     - the floorplan checks, among them chain balance and the channels
       between the partitions
   * - ``make flat-timing``, ``make clock-report``
     - the routed top timed flat in all modes with the partition in each
       copy, and the clock insertion delay and skew by level
   * - ``make spares-report``
     - the top's spare groups in the final netlist and DEF: each group's
       mix, its inputs on its own tie cells, open outputs, the flops' clock,
       scan input and enable, the area, and the distance from every top cell
       to its nearest group. The spares that the change lists in ``eco/``
       use are exempt from the ties and open outputs only on the pins that
       the lists move, and those pins must be where the lists put them
   * - ``make revision-ties``
     - both tie cells of each revision bit in the final netlist, the value
       they give, the TAP and register port registers that each bit reaches,
       and at most 5 um between the cells of a pair in the DEF
   * - ``make link-status-netlist``
     - the LINK_STATUS clear, a write of 0, the sweep of a stray response
       around the clear and the ID on the final netlists
   * - ``make handoff``
     - among its checks, the top's hand-off views against release 1.3 by
       SHA-256 (``checks/base.txt``)
   * - ``make eco-review``, ``make eco-review-database``
     - the spares and the revision field against the documents: a
       gate-level bench of the final top through reset, functional use,
       MBIST, TAP reads, scan shift and capture that watches every spare
       flop and reads ID and IDCODE, the connections of every spare pin,
       and in the final database the spares' dont_touch, fixed places and
       power. The expected revision is bits 31:28 of ``IDCODE_VALUE`` in
       the RTL, and the spares in use are judged against the change lists
       as in ``make spares-report``

Results
-------

Each figure is given once, in this table, with the run that produced it.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - scan shift through all 64 chains of the final netlists
     - each chain shifts with its length and polarity
     - r16 (``make tests``)
   * - MBIST from the TAP on the final netlists
     - done set and all 36 fail bits 0; done read at a capture 2,679
       ``core_clk`` cycles after Update-IR of MBIST_RUN and not at 2,529
     - r13 (``make mbist-netlist``)
   * - MBIST in the sign-off benches
     - 2,807 ``core_clk`` cycles at the top (``bench_mbist_cycles``); the
       partition's bench runs it twice back to back, each done 2,050 edges
       after its start
     - r13 (``runs/signoff.csv``)
   * - stuck write-mask bit
     - fail bits 0x00 with the good model and 0xff with the stuck model
     - r13 (``make mbist-mask``)
   * - four-state reset check
     - 1,389 checks passed, 0 failed
     - r16 (``make reset-xcheck``)
   * - SLVT share of the final netlists
     - 0.1% (partition, 11 cells), 4.5% (top)
     - r16 (``make vt-share``)
   * - slack in the shift, capture and MBIST modes
     - passed at SS and FF in all four modes at both levels (84 items at
       the top)
     - r13 (sign-off slack)
   * - flat timing across both levels, all modes
     - setup +44.8 ps (SS), hold +4.6 ps (FF), on the SPEF of sign-off's
       extraction of both levels
     - r16 (``make flat-timing``)
   * - spare groups of the final top
     - 29 groups of the one mix, flops on ``core_clk`` and the chains; 609
       cells, 63.4 um2; the 45 pin moves of ``eco/revision_5.eco`` where the
       list puts them, and every other spare input on its tie and output
       open
     - r16 (``make spares-report``)
   * - revision ties of the final top
     - 4 of 4 bits, value 0x5, pairs 0.16 um apart
     - r16 (``make revision-ties``)
   * - review of the spares and the revision field
     - 32 of 32 checks on the netlist, the layout and the gate-level bench,
       and 2 of 2 in the database
     - r16 (``make eco-review``, ``make eco-review-database``)
   * - LINK_STATUS clear on the final netlists
     - 39 of 39 checks, pattern ``ccccSSSS``, ID and IDCODE 0x5D444301;
       18 of 39 fail on release 1.3's netlist
     - r16 (``make link-status-netlist``, ``link-status-netlist-case``)
   * - top's hand-off views against release 1.3
     - 11 of 11: LEF and both pin orders equal, GDS, netlist, SS SPEF and
       the three Liberty views replaced
     - r16 (``make handoff``, ``checks/base.txt``)
   * - mutants caught, partition
     - 28 of 30 over all modules, 20 of 20 in control logic, with the
       extra bench; 26 of 30 and 20 of 20 by the release bench alone
     - r13 (sign-off mutants, release run)
   * - mutants caught, top
     - 29 of 30 and 20 of 20; 27 of 30 by the release bench alone
     - r13 (sign-off mutants)
   * - bench coverage, both levels
     - 100% of lines and 100% of branches
     - sign-off coverage, as given in *Blackcap-MDC*, section Status

Each of these checks is also shown to fail on a bad input in the release
run, where the sign-off check ``faults`` plants the input in a copy of the
project and its build and looks for the script's failure line.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - the script reports
   * - ``make mbist-mask``
     - the stuck-mask SRAM model in place of the good one
     - the good-model case fails
   * - ``make mbist-mask``
     - the partition's engine built without the mask test
     - the stuck-mask case fails
   * - ``make mbist-netlist``
     - the stuck-mask SRAM model under the final netlists
     - fail bits of macros 0 to 31
   * - ``make scan-shift-quad``, ``make scan-shift-top``
     - the second flop of chain 0 bypassed in the final netlist
     - chain 0 (partition) or chain 36 (top) one flop short
   * - ``make reset-xcheck``
     - ``fab_rd_valid`` of the partitions without its reset
     - ``fab_qN_rd_valid`` unknown
   * - ``make reset-xcheck``
     - ``noc_rd_valid`` without its reset
     - ``noc_rd_valid`` unknown
   * - ``make vt-share``
     - a netlist with three SLVT cells in four as the partition's
     - SLVT share over the limit
   * - ``make check-quad``, ``make check-top``
     - chain 0 of the level listed at 240 flops
     - chain balance fails
   * - ``make flat-timing``
     - ``core_clk`` at 700 ps, a missing SPEF, 20 nets taken out of the
       partition's SPEF
     - negative setup slack, the missing input, unannotated drivers
   * - ``make clock-report``
     - ``jtag_tck`` defined on a port that clocks nothing
     - a clock without sinks

These bad inputs are run by make targets of their own, outside sign-off,
and each was seen to fail in run r15:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - the script reports
   * - ``make revision-ties-case``
     - the RTL with the revision as a plain constant
       (``tests/cases/revision_folded.patch``), synthesized
     - 0 of 4 bits pass
   * - ``make spares-case``
     - a spare removed and a spare input taken by logic
       (``tests/cases/spares_repaired.edit``), and a load of the revision 5
       change moved to a spare that no list names while a spare that the
       list uses is put back on its tie (``tests/cases/spares_unlisted.edit``)
     - 2 problems for the first, and for the second the two list lines
       whose pins moved and the unnamed spare's load
   * - ``make eco-review-cases``
     - twelve edits of the final top (``tests/cases/eco_*.edit``): a
       revision bit driven by logic or its pair parted, a spare flop clocked
       from ``fab_clk``, off its chain, with its enable tied or its data
       input high, a spare resized or used, a spare that the change list
       uses put back on its tie or replaced by one that no list names, and a
       revision step that must pass
     - each edit fails exactly the checks that its file names
   * - ``make eco-review-database-case``
     - dont_touch cleared on a spare gate and a revision tie
     - the dont-touch check fails
   * - ``make eco-case``
     - a change list with an unknown cell, an unknown net and a logic pin
       moved onto a net that no spare drives
     - one line for each of the three faults, and nothing written

What is not covered
-------------------

- No ATPG is run. There is no pattern set and no stuck-at or transition
  fault coverage figure. The only capture simulated is that of
  ``make eco-review``, which watches the spare flops. Capture is otherwise
  only timed.
- The spare gates are not tested by scan, since their outputs are open.
  The spare flops capture 0 in every pattern, and a flop that a metal-only
  change puts to use needs new patterns.
- The scan shift and MBIST simulations use zero-delay cell models. Shift
  timing at 100 MHz rests on static timing alone.
- The TAP, the synchronizers listed under Scan chains and the SRAM arrays
  are not tested by scan.
- An SRAM clock gate stuck open (its ``ENA`` pin stuck at 1) escapes both
  MBIST and scan. A macro clocked with its enable low
  keeps its contents and its read data, so the fault costs only power. A
  gate stuck closed fails MBIST.
- The SRAMs are simulated with behavioural models that have the pins of the
  kit's LEF, because the kit's own models are wrong or empty. Apart from the
  stuck write-mask bit, no SRAM fault is injected, and MBIST gives one fail
  bit per macro with no failing address or bit.
- The TAP has no boundary scan register and no EXTEST or SAMPLE/PRELOAD
  instruction, and no 1149.1 compliance suite has been run on it.
