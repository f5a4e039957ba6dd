Blackcap-MDC interface
======================

Blackcap-MDC (top level ``blackcap_mdc``) moves data between one mesh router
stop and four quadrant buffers of 4 KB that the fabric reads and writes. The
fabric writes transfer descriptors through a 32-bit register port. A load
descriptor reads memory over the network and fills a quadrant buffer. A store
descriptor drains a quadrant buffer and writes memory. You can verify the
block from this document alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed by it
   * - ``core_clk``
     - 0.937 ns (1.067 GHz)
     - ``noc_*``, and the link and core logic
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - ``reg_*``, ``fab_*``
   * - ``jtag_tck``
     - 20 ns (50 MHz)
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``

The three clocks are asynchronous to each other. Every input is sampled on the
rising edge of its clock, and every output changes only after a rising edge of
its clock, except ``jtag_tdo``, which changes after the falling edge of
``jtag_tck`` as 1149.1 requires.

``fab_clk`` may run at any period of 2.5 ns or more. A bound of N cycles after
an event means that the output has changed by the Nth rising edge of its clock
after the event. Where edges are counted from an asynchronous event (a reset
port, the MBIST mode flag or an edge of another clock), edge 1 is the first rising edge of the named
clock after it. When the event falls within the setup time of edge 1, every
edge given counts one later.

Ports
-----

Resets and test
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to every clock
   * - ``noc_rst_n``
     - in
     - 1
     - link reset, active low. Resets the link state and the core domain,
       not the fabric side of the register port
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, active low
   * - ``jtag_trst_n``
     - in
     - 1
     - TAP reset, active low, clears the TAP asynchronously
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use. 1 during scan test, when resets follow their
       ports directly and clock gates are opened by ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 64
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - scan chain outputs

Each reset must be held low for at least four cycles of its clock, and
``noc_rst_n`` for at least four cycles of both ``core_clk`` and ``fab_clk``. All resets
are low together at power-up.

Network port
~~~~~~~~~~~~

All ``noc_*`` ports are timed by ``core_clk``. A request beat carries a read
half and a write half side by side. Each half has its own valid and its own
credit counter.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``noc_rd_valid``
     - out
     - 1
     - a read request is on ``noc_rd_addr`` and ``noc_rd_tag`` this cycle
   * - ``noc_rd_addr``
     - out
     - 35
     - address of the 32-byte memory chunk (byte address bits 39 to 5)
   * - ``noc_rd_tag``
     - out
     - 7
     - tag of the read, returned with its response
   * - ``noc_rd_credit``
     - in
     - 1
     - one read-request credit returned to the block in this cycle
   * - ``noc_wr_valid``
     - out
     - 1
     - a write request is on the ``noc_wr_*`` ports this cycle
   * - ``noc_wr_addr``
     - out
     - 35
     - address of the 32-byte memory chunk
   * - ``noc_wr_mask``
     - out
     - 32
     - byte enables, bit i for byte i of the chunk
   * - ``noc_wr_data``
     - out
     - 256
     - write data, byte i in bits 8i+7 to 8i
   * - ``noc_wr_credit``
     - in
     - 1
     - one write-request credit returned to the block in this cycle
   * - ``noc_rsp_valid``
     - in
     - 1
     - a read response beat is on ``noc_rsp_tag`` and ``noc_rsp_data``
   * - ``noc_rsp_tag``
     - in
     - 7
     - tag of the read that this beat answers
   * - ``noc_rsp_data``
     - in
     - 256
     - the 32 bytes of the chunk, byte i in bits 8i+7 to 8i
   * - ``noc_rsp_credit``
     - out
     - 1
     - one response credit returned to the router stop in this cycle

Fabric register port
~~~~~~~~~~~~~~~~~~~~

All ``reg_*`` ports are timed by ``fab_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - an access is requested. Held high, with the other inputs stable,
       until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - high for exactly one cycle when the access completes
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle that ``reg_ack`` is high, and 0
       otherwise

Fabric ports of quadrant N (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ``fab_qN_*`` ports are timed by ``fab_clk``. The read port reads the load
buffer of quadrant N. The write port writes its store buffer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fab_qN_rd_ready``
     - out
     - 1
     - the read port accepts a read in this cycle
   * - ``fab_qN_rd_en``
     - in
     - 1
     - read request. A read is accepted at a rising edge where
       ``fab_qN_rd_en`` and ``fab_qN_rd_ready`` are both high
   * - ``fab_qN_rd_addr``
     - in
     - 9
     - word address (word w holds buffer bytes 8w to 8w+7)
   * - ``fab_qN_rd_valid``
     - out
     - 1
     - ``fab_qN_rd_data`` holds the data of a read accepted two edges
       earlier
   * - ``fab_qN_rd_data``
     - out
     - 64
     - read data, buffer byte 8w+i in bits 8i+7 to 8i. 0 while
       ``fab_qN_rd_valid`` is low
   * - ``fab_qN_wr_ready``
     - out
     - 1
     - the write port accepts a write in this cycle
   * - ``fab_qN_wr_en``
     - in
     - 1
     - write request, accepted with ``fab_qN_wr_ready`` high
   * - ``fab_qN_wr_addr``
     - in
     - 9
     - word address in the store buffer
   * - ``fab_qN_wr_data``
     - in
     - 64
     - write data
   * - ``fab_qN_wr_mask``
     - in
     - 8
     - byte enables, bit i writes byte 8w+i

A read accepted at rising edge t returns its data with ``fab_qN_rd_valid``
high in the cycle after edge t+2 (two cycles of latency), one result for every
accepted read, in order. A write accepted at edge t is in the store buffer by
edge t+2, so a store descriptor whose DESC3 write is accepted after that sees
it.

Test access port
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``jtag_tck``
     - in
     - 1
     - test clock
   * - ``jtag_tms``
     - in
     - 1
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - test data out, driven 0 outside Shift-IR and Shift-DR

Buffers and addressing
----------------------

Each quadrant holds a load buffer and a store buffer, each of 4,096 bytes. A
buffer byte address b (0 to 4095) lies in row b[11:5], SRAM b[4:3] and byte
b[2:0] of that SRAM word. Buffer byte arithmetic is modulo 4096. Memory byte
addresses have 40 bits and wrap modulo 2^40. The content of a buffer after
power-up is unknown, and no reset changes it.

Descriptor
----------

A descriptor has four 32-bit words, written to DESC0 to DESC3. Writing DESC3
submits it.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - meaning
   * - DESC0
     - 31:0
     - ``mem_addr[31:0]``
     - memory byte address of row 0, low bits
   * - DESC1
     - 7:0
     - ``mem_addr[39:32]``
     - memory byte address, high bits
   * - DESC1
     - 19:8
     - ``buf_offset``
     - buffer byte address of row 0
   * - DESC1
     - 21:20
     - ``quadrant``
     - quadrant 0 to 3
   * - DESC1
     - 22
     - ``store``
     - 0 for a load (memory to load buffer), 1 for a store (store buffer to
       memory)
   * - DESC1
     - 27:24
     - ``thread``
     - thread queue 0 to 15
   * - DESC2
     - 12:0
     - ``row_len``
     - bytes in each row, 1 to 4096
   * - DESC2
     - 28:16
     - ``row_count``
     - number of rows, 1 to 4096
   * - DESC3
     - 19:0
     - ``mem_stride``
     - signed memory distance from one row to the next, in bytes
   * - DESC3
     - 31:20
     - ``buf_pitch``
     - buffer distance from one row to the next, in bytes (0 to 4095)

Other bits are ignored. Row r (0 to ``row_count`` - 1) moves ``row_len``
bytes. Byte i of row r has memory address ``mem_addr + r * mem_stride + i``
and buffer address ``(buf_offset + r * buf_pitch + i) mod 4096``. A load
copies each memory byte to its buffer byte, and a store the reverse. A
descriptor whose ``row_len`` or ``row_count`` is 0 moves nothing and
completes as soon as it starts.

Register map
------------

``reg_addr`` is a word address. Unlisted addresses read 0, and writes to them
are acknowledged and ignored. Bits that the map does not name read 0, and
DESC0 to DESC3 read back every bit written to them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - DESC0
     - RW
     - descriptor word 0
   * - 0x01
     - DESC1
     - RW
     - descriptor word 1
   * - 0x02
     - DESC2
     - RW
     - descriptor word 2
   * - 0x03
     - DESC3
     - RW
     - descriptor word 3. A write submits DESC0 to DESC3 as one descriptor
   * - 0x04
     - STATUS
     - R
     - core ready (bit 0) and MBIST mode active (bit 1)
   * - 0x05
     - ID
     - R
     - 0x6D444301, with the revision in bits 31:28 (see ECO readiness)
   * - 0x06
     - LINK_STATUS
     - RW, core
     - bit 0 is set when a response arrives for a tag that is not in
       flight. It stays set until a write with bit 0 at 1 clears it, or
       until a core reset (``core_rst_n``, ``noc_rst_n`` or MBIST mode).
       Bits 15:8 hold the reads in flight in the serving cycle, counting a
       read from the cycle in which ``noc_rd_valid`` carries it to the cycle
       after the edge that captures its response. A write with bit 0 at 0
       changes nothing, and the other bits of a write are ignored
   * - 0x10 + t
     - THREAD_STATUS t
     - R, core
     - bits 7:0 count the descriptors of thread t completed since the last
       core reset, modulo 256. Bits 12:8 count the descriptors of thread t
       submitted and not yet complete (0 to 16)

DESC0 to DESC3 hold their values after a submit. A DESC3 write is
acknowledged once the descriptor is in its thread queue. When a core reset
comes between the two, the write is acknowledged after the reset and its
descriptor is discarded with the rest of the queue, so THREAD_STATUS counts it
neither pending nor complete.

Registers marked *core* are read from the core domain, and DESC3 and
LINK_STATUS writes are core accesses too. Every other access is local, and
the second fab_clk edge after the one that samples ``reg_req`` high sets
``reg_ack``. Writes to ID, STATUS, THREAD_STATUS and unlisted addresses are
such local accesses and have no effect. ``reg_rdata`` is 0 in the acknowledge cycle of every write.
The port ignores ``reg_req`` at the edge that ends the cycle in which
``reg_ack`` is high, so a registered master can lower it there. A ``reg_req``
that is still high at the next edge starts the next access.

A core access is a handshake between the fabric side of the port and the
core. The fab_clk edge that samples ``reg_req`` starts the decode, and the
next fab_clk edge raises the request. The request is a level, held until the
fabric side sees the acknowledge, and it passes a two-flop synchronizer
clocked by ``core_clk``. The core serves the access in the core_clk cycle
after the second edge that samples the request high, and the next edge (the
third) raises the core's acknowledge. The acknowledge passes a two-flop
synchronizer clocked by ``fab_clk``. The third fab_clk edge after the core's
acknowledge edge sets ``reg_ack`` and lowers the request, so ``reg_ack`` is
high in the cycle after that edge. With the core ready, this is the whole
latency. The core drops its acknowledge when it sees the request low, and a
following core access raises its request only once the synchronized
acknowledge is low. A core access waits while the core is in reset (see
Resets), and a DESC3 write also waits for room in its thread queue.

A LINK_STATUS write with bit 0 at 1 clears bit 0 at the third core_clk edge,
the one that raises the core's acknowledge. An error that sets bit 0 at that
same edge wins, and bit 0 stays 1. A set at an earlier edge is cleared, and a
set at a later edge stays. Bit 0 is therefore already 0 when ``reg_ack`` is
seen, unless an error set it at or after the clearing edge. A LINK_STATUS read
returns the value that bit 0 holds during the core cycle in which the read is
served, which ends at the edge that raises its acknowledge.

A LINK_STATUS write submits nothing and leaves DESC0 to DESC3 as they are.
Unlike a DESC3 write, it never waits for room in a thread queue. A
LINK_STATUS write that has not been served when a core reset comes
(``core_rst_n``, or ``noc_rst_n``, which also resets the core) waits and is
served after the reset. It then clears bit 0, including an error set between
the end of the reset and its serving cycle. A write that was served before the
reset (its acknowledge raised) is not served again, because the core keeps its
acknowledge through a reset while the request stays high. A read served before
a core reset returns the value of its serving cycle. Its ``reg_ack`` comes
either while STATUS bit 0 is still 1 or once the core is ready again.

Errors that arrive while the core is in reset or in MBIST mode are dropped and
not recorded, because the reset holds bit 0 at 0. To collect the other errors,
read LINK_STATUS and, if bit 0 is 1, write it with bit 0 at 1. A 1 read this
way means at least one error since the previous clear, and an error set at or
after the clearing edge stays for the next read.

Network link
------------

Request link
~~~~~~~~~~~~

The block holds one credit counter for each half of the request link. Both
are 0 after ``noc_rst_n``, and the router stop gives its initial credits as
credit pulses, at most one per cycle and half. A credit pulse adds one. A
beat's half is sent only with a credit in hand, and sending it takes one. A
counter holds at most 63 credits. The router stop must never return more
credits than it has buffer space for.

The network must keep the order of requests from this stop to one memory
byte, so two writes, or a write and a later read, to one byte take effect in
the order in which they leave the port. Writes never wait for an
acknowledgment. A store descriptor is complete when its last write beat has
left the port.

Response link
~~~~~~~~~~~~~

The block never stalls a response. The router stop may send a response beat
only with a response credit in hand. After ``noc_rst_n`` it holds 4 response
credits, and ``noc_rsp_credit`` returns one for each beat that the block
captures, in the cycle after the beat. Responses come back in any order. Each
carries the tag of its read.

Tags
~~~~

There are 128 tags. A tag is in flight from the cycle its read leaves the port
to the cycle its response is captured. A tag in flight is never reused. The
tags in flight and both request credit counters are link state, reset only by
``noc_rst_n``.

A response whose tag is not in flight is dropped, its credit is returned, and
LINK_STATUS bit 0 is set. A beat that the block samples at core_clk edge C
(``noc_rsp_valid`` high before C) sets bit 0 at edge C+1.

Data steering and beat counts
-----------------------------

A load request reads one 32-byte chunk and fills a set of buffer bytes from it.
In one beat, the buffer bytes may lie in two buffer rows only where no SRAM
(8-byte column) needs both rows. Where a request would break this rule, it is
split at the buffer row boundary into two requests. A store write beat covers
one memory chunk.

The beat counts below are exact for the cases named, and the bench checks
them. Other cases are only bounded.

.. list-table::
   :header-rows: 1

   * - case
     - read or write beats
   * - load, one row, ``mem_addr`` and ``buf_offset`` equal modulo 8
     - one per memory chunk that the row touches
   * - load, one row, otherwise
     - at most two per memory chunk that the row touches
   * - load, aligned 4 KB (``mem_addr`` and ``buf_offset`` multiples of
       32, ``row_len`` 4096, ``row_count`` 1)
     - exactly 128
   * - store, one row, any alignment
     - one per memory chunk that the row touches
   * - packed rows, load or store, with ``row_len`` = 2^L and
       ``mem_stride`` = 2^S with L < S <= 4, ``buf_pitch`` = ``row_len``,
       ``mem_addr`` a multiple of ``row_len``
     - one per memory chunk that the rows touch (a load may split once more
       at a buffer row boundary, as above)
   * - several rows, otherwise
     - the sum over the rows, each taken as one row

For a load of one row, the read beats leave in order of memory address. The
load address generator sends at most one read a cycle and the store side at
most one write a cycle, and both run together.

Fill rate
~~~~~~~~~

With credits and tags available and the memory answering at full rate, an
aligned 4 KB load takes exactly 128 response beats, one per core cycle, and
the figure ``fill_4k_cycles`` (core cycles from the first to the last response
beat, inclusive) is 128. A response beat is written into its buffer SRAM at
the eighth rising edge of ``core_clk``, counting the edge that captures it at
the port as the first. Eight is the limit.

Descriptors, threads and completion
-----------------------------------

There are 16 threads. Each holds up to 16 descriptors that are submitted and
not complete. A DESC3 write to a thread that already holds 16 waits, with
``reg_ack`` low, until one of them completes. While it waits the register
port accepts no other access, so LINK_STATUS can be neither read nor cleared.
A response lost in the network leaves its load incomplete and can fill its
thread in this way. To avoid this, check that THREAD_STATUS bits 12:8 of the
thread are below 16 before writing DESC3. A port held by such a write is freed
by ``fab_rst_n``, which ends the write without an acknowledge, and the load
that waits for the lost read is discarded by ``noc_rst_n``.

The descriptors of one thread complete in order, and THREAD_STATUS counts them
in that order. A load is complete when all its response beats are in the
buffer. A store is complete when its last write beat has left the port. A
descriptor starts only when the previous one of its thread has issued all its
requests. It also waits for the previous one to complete when either of them is
a store, or when both are loads into one quadrant whose buffer spans overlap.
The span of a load is the buffer bytes from ``buf_offset`` to
``buf_offset + (row_count - 1) * buf_pitch + row_len - 1``, modulo 4096. A
span of 4096 bytes or more overlaps every load of that quadrant.

Loads and stores take their turns separately, each round robin among the
threads. While a thread has a load that may start, no other thread starts two
loads, and the same holds for stores. A descriptor that moves nothing takes
no turn. A thread has at most two descriptors started and not complete.
Descriptors of different threads run in any order and may interleave beat by
beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two loads of one thread into overlapping buffer bytes of one quadrant
     - the later one waits for the earlier to complete. The buffer ends with
       the later data
   * - rows of one load overlap in the buffer (``buf_pitch`` < ``row_len``)
     - each overlapping byte ends with the data of one of the rows that
       cover it. Which one is free
   * - rows of one store overlap in memory
     - the later row's bytes win, since writes leave in row order and the
       network keeps their order
   * - a store of a thread after any descriptor of that thread, or any
       descriptor after a store
     - waits for the earlier one to complete
   * - two threads touch the same buffer bytes or the same memory bytes
     - order free. Each byte ends with the value of one of them
   * - fabric read of load-buffer bytes while a load fills them
     - order free. The read returns the old or the new byte. Read after
       THREAD_STATUS shows the load complete
   * - fabric write of store-buffer bytes while a store drains them
     - order free. Write the store buffer before submitting the store
   * - thread queue full
     - the DESC3 write waits, as above
   * - read credits exhausted
     - loads stop issuing. Stores continue
   * - write credits exhausted
     - store beats wait in the staging buffer (64 beats). When it is full
       the store side stops. Loads continue
   * - tag pool empty (128 reads in flight)
     - loads stop issuing until a response frees a tag
   * - response for a tag not in flight
     - dropped, its credit returned, LINK_STATUS bit 0 set
   * - a response for a tag not in flight sets LINK_STATUS bit 0 at the
       core_clk edge at which a LINK_STATUS write clears it
     - bit 0 ends set, so the error is kept. The write is acknowledged as
       usual
   * - MBIST entered with traffic in flight
     - as a core and fabric reset (below)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - discarded
     - what the other domains see
     - first transfer again
   * - ``core_rst_n``
     - every queued and running descriptor, its status, the tracker entries,
       store beats not yet sent and LINK_STATUS bit 0. The buffers, both
       credit counters and the tags in flight are kept
     - responses that arrive during or after the reset for reads issued
       before it are dropped and their credits returned, and their tags
       become free when they arrive. The fabric ports keep working. Core
       accesses wait (DESC3 and LINK_STATUS writes too)
     - ``noc_rd_valid`` and ``noc_wr_valid`` may rise again from the third
       core_clk edge after ``core_rst_n`` rises. STATUS bit 0 rises, and core
       accesses are acknowledged, within 8 fab_clk cycles after the core is
       out of reset
   * - ``noc_rst_n``
     - all that ``core_rst_n`` discards, and the credit counters and tags in
       flight
     - as for ``core_rst_n``
     - as for ``core_rst_n``, once the router stop has returned credits.
       Credit pulses and response beats count from the third core_clk edge
       after ``noc_rst_n`` rises, and ``noc_rsp_credit`` may rise from that
       edge
   * - ``fab_rst_n``
     - the register port's access in progress (no ``reg_ack`` is given for
       it) and the fabric ports' reads in progress (their data is not
       returned). A DESC3 write in progress is either queued once or not at
       all, and a LINK_STATUS write in progress may or may not clear bit 0.
       DESC0 to DESC3 are cleared to 0
     - the core goes on with every queued descriptor
     - a ``reg_req`` is sampled from the third fab_clk edge after it (the
       fourth when the rise falls within the setup time of the first edge).
       ``fab_qN_rd_ready`` and ``fab_qN_wr_ready`` rise at the fifth edge, so
       the fabric ports accept transfers from the sixth
   * - ``jtag_trst_n``
     - TAP state (Test-Logic-Reset, IDCODE selected), MBIST mode
     - if MBIST mode was on, leaving it acts as a core and fabric reset
     - the TAP follows ``jtag_tms`` from the first ``jtag_tck`` edge after
       release

Each of ``core_rst_n``, ``noc_rst_n`` and ``fab_rst_n`` passes a two-flop
synchronizer in the clock of the flops that it resets. The top's flops are
cleared from the third edge after the port falls and run from the third edge
after it rises, so the core is out of reset from the second core_clk edge
after its reset port rises. The partitions synchronize the top's resets again,
which puts their logic, the fabric ports among them, two edges later. The
table above gives the edges at which the ports start again. They stop at these
edges after the reset port falls:

.. list-table::
   :header-rows: 1

   * - reset port falls
     - ports stop
   * - ``core_rst_n`` or ``noc_rst_n``
     - ``noc_rd_valid`` and ``noc_wr_valid`` are raised last at core_clk edge
       2, and the core serves no core access from edge 3. STATUS bit 0
       falls at the second fab_clk edge after core_clk edge 3, and a core
       access is acknowledged only while STATUS bit 0 is 1
   * - ``noc_rst_n``
     - the link state is cleared at core_clk edge 3, so ``noc_rsp_credit``
       stays low from that edge
   * - ``fab_rst_n``
     - ``reg_ack`` is raised last at fab_clk edge 2, and ``reg_req`` is
       ignored from edge 3. ``fab_qN_rd_ready`` and ``fab_qN_wr_ready`` fall
       at edge 4, so the fabric ports accept transfers last at edge 4. A read
       accepted at edge 3 or 4 returns no data, and a write accepted at edge 4
       is written

You may assert ``noc_rst_n`` only when no read from this stop is left in the
network. The router stop must be in reset too, and every earlier read must
have been answered or discarded by the network, because after a link reset
the block has no way to tell an old response from a new one.

While a port's logic is in reset, the port accepts nothing: ``noc_rd_valid``,
``noc_wr_valid`` and ``noc_rsp_credit`` are low (except the credit returns for
dropped responses, which are link state), ``reg_ack`` is low, and the
``fab_qN_*_ready`` outputs are low.

Test access port and MBIST
--------------------------

The TAP follows 1149.1 with a 4-bit instruction register. Capture-IR loads
0b0001. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x6D444301 (shifted LSB first), with the revision in
       bits 31:28
   * - MBIST_RUN
     - 0b1000
     - 1-bit bypass. While this instruction is current, MBIST mode is on
   * - MBIST_STATUS
     - 0b1001
     - 37 bits, captured in Capture-DR, with the done flag in bit 0 and the
       fail flag of macro k in bit 1 + k
   * - BYPASS
     - 0b1111 and every other code
     - 1-bit bypass

MBIST mode starts when Update-IR makes MBIST_RUN current and ends when another
instruction becomes current or ``jtag_trst_n`` is asserted. While it is on, the
core and fabric logic is held in reset (the link state is kept), every port
refuses transfers, and all 36 SRAMs are tested at once at ``core_clk``, with
the fabric-side SRAM clocks switched to ``core_clk``. The test is March C-
(ten operations on every word). On the 32 quadrant SRAMs, whose writes are
bit-masked, a mask test follows. The array is written with a background, then
written with its complement under alternating mask bits and read back, and
then the same is done with the inverse masks. A macro fails when any read
differs from the expected word.

The fabric side of the register port is held in reset too, so ``reg_req`` is
not sampled and no access is acknowledged during MBIST mode. A master that
holds ``reg_req`` through MBIST mode has its access started after the mode
ends, as for an access held through a fabric reset.

The done bit and fail bits are kept until the next MBIST_RUN, also through
leaving MBIST mode, and are cleared by ``core_rst_n`` or ``noc_rst_n``. Done
rises within 20,000 core_clk cycles after Update-IR of MBIST_RUN. Leaving
MBIST mode acts as a core and fabric reset. Loading MBIST_RUN while it is
current changes nothing. If MBIST_RUN is still current when a ``core_rst_n``
or ``noc_rst_n`` reset ends, the test starts again.

.. list-table::
   :header-rows: 1

   * - macro k
     - SRAM
   * - 8q + j, j = 0 to 3
     - quadrant q load buffer SRAM j (bytes 8j to 8j+7 of each row)
   * - 8q + 4 + j
     - quadrant q store buffer SRAM j
   * - 32
     - transaction tracker
   * - 33
     - descriptor queues
   * - 34, 35
     - store staging 0 and 1

The mode flag changes at the rising ``jtag_tck`` edge that ends Update-IR, or
when ``jtag_trst_n`` falls. Counted from that change as in section Clocks, the
ports stop at these edges when the mode starts:

- ``noc_rd_valid`` and ``noc_wr_valid`` are raised last at core_clk edge 2.
  ``noc_rsp_credit`` still returns a credit for every response beat, because
  the link state runs on.
- ``reg_ack`` is raised last at fab_clk edge 2, and ``reg_req`` is ignored from
  edge 3.
- ``fab_qN_rd_ready`` and ``fab_qN_wr_ready`` fall at fab_clk edge 3, so the
  fabric ports accept transfers last at edge 3. A transfer accepted at edge 3
  reaches its SRAM at edge 4 (a write is written, a read returns no data).
  The fabric-side SRAM clocks move to ``core_clk`` at the third core_clk edge
  after fab_clk edge 4.

When the mode ends, the ports start again at these edges:

- ``noc_rd_valid`` and ``noc_wr_valid`` may rise from core_clk edge 3.
- ``reg_req`` is sampled from fab_clk edge 3.
- ``fab_qN_rd_ready`` and ``fab_qN_wr_ready`` rise at fab_clk edge 5, so the
  fabric ports accept transfers from edge 6. The SRAM clocks move back to
  ``fab_clk`` at core_clk edge 3, and the partition keeps its fabric ports
  stopped until the fab_clk copy of that select has fallen, at the second
  fab_clk edge after it. This edge depends on the ratio of the clocks. With
  ``core_clk`` at 0.937 ns and a ``fab_clk`` period of 2.5 ns or more, it
  comes by fab_clk edge 4, before the fabric ports leave their reset, and adds
  no edge.

Scan
----

Scan uses mux-D flops, stitched after placement into 64 chains. Each
quadrant has 9 (``scan_in`` and ``scan_out`` bits 9q to 9q+8), and the top's
own flops have 28 (bits 36 to 63). These counts give chains of nearly equal
length at both levels (about 250 flops each, none over 300). With ``test_mode`` and
``scan_en`` high, each chain shifts one bit per rising edge of its clocks. The
TAP and the reset synchronizers are not on any chain. In functional use
``scan_out`` is not defined.

ECO readiness
-------------

The revision field is bits 31:28 of IDCODE and of the ID register, which is
the version field of 1149.1. Both read the same four bits. The other fields
are fixed: part number 0xD444 in bits 27:12, manufacturer identity 0x180 in
bits 11:1, and bit 0 at 1. The manufacturer identity 0x180 is a placeholder,
not a JEP106 code. This release has revision 0x6, so both read
0x6D444301.

Each revision bit is driven by one of a pair of tie cells, a tie-high and a
tie-low that stand within 5 um of each other. Both cells of every pair are
kept in each netlist and layout. A metal-only change steps the revision by
moving a bit from one cell of its pair to the other, without any change to
the base layers, so silicon with such a change reads a revision other than
that of its base.

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - change
   * - 0x4
     - 1.3
     - base layout
   * - 0x5
     - 1.4
     - LINK_STATUS bit 0 is cleared by a write of 1. Made metal-only on the
       release 1.3 top with spare cells. Revision bit 0 (IDCODE bit 28)
       moves to its tie-high
   * - 0x6
     - 1.5
     - new base layout of both levels. The fabric ports refuse from the edge
       at which their reset acts, MBIST mode stops the fabric ports before
       the SRAM clocks switch, and threads are served round robin at the
       address generators. Holds the change of revision 5 in its RTL

The top also contains groups of spare cells for metal-only changes. The
spares that a change uses carry its logic and are listed in its change list.
Revision 6 is a base layout and uses no spare, so no spare has any effect on
a port. The spare flops are clocked by
``core_clk`` and sit on the top's scan chains with their data input tied low.
They have no reset. In functional and MBIST mode they load 0 at every
``core_clk`` edge, in shift mode they shift with their chain, and in capture
mode they load 0. The unused spare gates have their inputs tied low and their
outputs unconnected.
