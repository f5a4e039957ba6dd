Protocol models
===============

Two Murphi models check the network link of Blackcap-MDC with Rumur. The
message model (``model/murphi/link_messages.m``) follows reads, write beats,
responses and credits between the block and the router stop one message at a
time, across core and link resets. The cycle model
(``model/murphi/response_pipeline.m``) follows the response pipeline of
*Blackcap-MDC design specification*, section Response pipeline, edge by edge,
from capture at the port to the SRAM write, together with the read side that
allocates tags and writes tracker entries.
Both models are small enough to be checked exhaustively in seconds, and their
sizes are chosen so that tags, credits and slots are reused.

Running the models
------------------

Run these commands from the top of the checkout to build and check each
configuration in a scratch folder (here ``build/models``):

.. code-block:: sh

   W=build/models
   mkdir -p $W

   rumur --threads 4 -o $W/link_messages.c model/murphi/link_messages.m
   cc -O2 -mcx16 -o $W/link_messages $W/link_messages.c -lpthread
   $W/link_messages > $W/link_messages.log

   sed 's/^  THREADS: 2;/  THREADS: 1;/; s/^  SLOTS: 1;/  SLOTS: 2;/' \
       model/murphi/link_messages.m > $W/link_order.m
   rumur --threads 4 -o $W/link_order.c $W/link_order.m
   cc -O2 -mcx16 -o $W/link_order $W/link_order.c -lpthread
   $W/link_order > $W/link_order.log

   sed 's/^  NOC_RESET_RULE: true;/  NOC_RESET_RULE: false;/' \
       model/murphi/link_messages.m > $W/link_norule.m
   rumur --threads 4 -o $W/link_norule.c $W/link_norule.m
   cc -O2 -mcx16 -o $W/link_norule $W/link_norule.c -lpthread
   ! $W/link_norule > $W/link_norule.log
   grep -q "stale response steered by the entry of a reused tag" $W/link_norule.log

   rumur --threads 4 -o $W/response_pipeline.c model/murphi/response_pipeline.m
   cc -O2 -mcx16 -o $W/response_pipeline $W/response_pipeline.c -lpthread
   $W/response_pipeline > $W/response_pipeline.log

   for v in 1 2; do
     sed "s/^  VARIANT: 0;/  VARIANT: $v;/" \
         model/murphi/response_pipeline.m > $W/pipeline_v$v.m
     rumur --threads 4 -o $W/pipeline_v$v.c $W/pipeline_v$v.m
     cc -O2 -mcx16 -o $W/pipeline_v$v $W/pipeline_v$v.c -lpthread
     ! $W/pipeline_v$v > $W/pipeline_v$v.log
   done
   grep -q "tracker entry read and written at one edge" $W/pipeline_v1.log
   grep -q "beat of a read from before the core reset steered" $W/pipeline_v2.log

A verifier exits with 0 when it finds no error. The three rule-breaking
configurations must fail, and the ``grep`` lines check that each of them fails
with its own counterexample. You find the error trace at the top of the log.

Message model
-------------

The block side holds the thread sequencer (one record per thread and slot,
started in order and counted complete in order), the tracker entries and
outstanding counters, the LINK_STATUS flag, and the link state (tags in
flight, stale marks and both request credit counters). The router stop holds
the credits it owes the block, its response credits and the reads that the
memory still has to answer. Every step is one rule, so the steps of different
units interleave in every order. Responses come back in any order.

A descriptor is a load or a store of 1 to ``BEATS`` beats. A descriptor
starts when its thread has a free slot and the previous descriptor of the
thread has issued every request. It also waits for the previous one to
complete when either is a store or when the new load is chosen to overlap
it. A read takes a read credit and any free tag, writes the tracker entry and
counts one beat outstanding. A load is done once it has issued every read and
its outstanding count is 0. A store is done when its last write beat leaves.

A response is handled in one step. A tag not in flight is dropped and sets
the flag. A stale tag is dropped and freed. Any other tag is steered by its
tracker entry and retires one beat. The response credit is returned in every
case and reaches the router stop in a later step.

The core reset discards the descriptors, the tracker entries and the flag,
and marks every tag in flight stale. ``noc_rst_n`` does the same and also
clears the tags in flight, the stale marks and both counters, and resets the
router stop, which then owes the block its full credits again. With
``NOC_RESET_RULE`` true it is allowed only when the memory holds no read of
this stop. With it false the reads held by the memory survive the reset and
are answered afterwards.

The model leaves out:

* the store staging
* the router stop's request buffer (a read and a write pass the router stop
  in the step that sends them)
* the order of writes in the network
* the response pipeline latency
* the length of a core reset
* MBIST mode and the fabric reset
* zero-length descriptors
* queue entries beyond the slots

Round robin is replaced by a free choice of thread.

Cycle model
-----------

One rule is one rising edge of ``core_clk``. Its inputs are chosen freely at
every edge: the tag of a response at the pins (if the router stop holds one of
its response credits), a read credit pulse, a descriptor start with its length
and overlap, and the synchronized core reset. Every register takes its next
value from the values before the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - modelled as
   * - 1
     - capture, response credit returned in the next cycle, tag cleared
       from the tags in flight, stale and unknown tags dropped
   * - 2
     - tracker entry read for the captured tag, the tag returns to the pool
   * - 3 to 7
     - decoded entry (slot) carried to the SRAM input register
   * - 8
     - SRAM write, beat retired on its slot's outstanding counter

The read side has one load address generator. It takes a started descriptor
and sends one read per edge while it holds a read credit and the pool has a
tag, picking the lowest free tag. The read leaves the port, sets the tag in
flight, writes the tracker entry and counts the beat at the same edge. The
edge after the last read sets ``ld_issued`` for the slot. The tracker raises
``ld_done`` when ``ld_issued`` is set and the outstanding counter is 0, and
clears ``ld_issued`` at that edge. The sequencer marks the slot done at the
next edge and counts the oldest done slot complete.

A core reset edge clears the sequencer, address generator, tracker counters,
events and pipeline registers, including the beat captured at that edge. It
keeps the tags in flight and the read credits, and marks every tag still in
flight after the edge stale. A response may be captured at any edge after
its read leaves.

The model has one thread and leaves out stores, the write half,
``noc_rst_n`` and the data bytes. A beat carries its read's identity (slot and
beat index) instead of data. A core reset may last a single edge, and a read
may leave at the first edge after it. Both are looser than *Blackcap-MDC
interface*, section Resets, so the model covers more cases than the design
can meet.

``VARIANT`` selects a design that breaks one of the rules below, so that its
counterexample can be shown. Variant 1 returns a tag to the pool at capture.
Variant 2 lets a read leave at the edge where the core reset asserts and
takes the stale marks from the tags in flight before that edge.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - configuration
     - tags
     - threads
     - slots
     - beats
     - read credits
     - write credits
     - response credits
   * - ``link_messages``
     - 3
     - 2
     - 1
     - 1 to 2
     - 2
     - 1
     - 2
   * - ``link_order``
     - 3
     - 1
     - 2
     - 1 to 2
     - 2
     - 1
     - 2
   * - ``response_pipeline``
     - 2
     - 1
     - 2
     - 1 to 2
     - 2
     - none
     - 2

Three tags against two read credits let the pool run dry while credits
remain, and the reverse. The message model with two threads of two slots each
did not finish within five minutes (over 6 million states and still growing),
so it is checked as two configurations, one for threads that share tags and
one for the order within a thread.

Properties
----------

.. list-table::
   :header-rows: 1

   * - group
     - property
     - checked in
   * - ownership
     - a tag is sent only when no read holds it, a tag in flight that is not
       stale has a tracker entry, a stale tag is in flight
     - both
   * - ownership
     - a tracker entry is read only for a tag whose read it belongs to, and
       never at the edge that writes it
     - cycle
   * - ownership
     - no response arrives for a tag not in flight (LINK_STATUS bit 0 stays
       clear)
     - both
   * - data
     - a beat is steered by the tracker entry of its own read, and never by
       an entry written after a reset for a later read
     - both
   * - order
     - the outstanding count equals the reads sent less the beats retired, a
       beat retires only on a running load, a load is done only after it has
       issued every read and retired every beat, completions are counted in
       slot order
     - both
   * - credits
     - each credit counter stays within 0 and its maximum, and credits are
       conserved between the block, the wire and the router stop
     - both
   * - deadlock freedom
     - from every state the system can reach idle, with no descriptor, no tag
       in flight, no beat in the pipeline and every credit home
     - both

Deadlock freedom is a Rumur ``liveness`` property, which requires a state
satisfying it to be reachable from every reachable state. Because a reset
would make it hold trivially, the resets are enabled only while a checker flag
is set, and a rule clears the flag at any point. From every state with the
flag clear, idle must be reached by traffic alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - states
     - rules fired
     - run time
   * - ``link_messages``
     - no error
     - 37,038
     - 247,778
     - 2 s
   * - ``link_order``
     - no error
     - 55,656
     - 370,080
     - 2 s
   * - ``link_norule``
     - stale response steered by the entry of a reused tag
     - 2,803
     - 13,636
     - 0 s
   * - ``response_pipeline``
     - no error
     - 120,976
     - 653,588
     - 8 s
   * - ``pipeline_v1``
     - tracker entry read and written at one edge
     - 42
     - 117
     - 0 s
   * - ``pipeline_v2``
     - beat of a read from before the core reset steered
     - 82
     - 189
     - 0 s

Run times are as printed by the verifiers on 4 threads. The counts of the
failing runs change from run to run, because the threads stop at different
points once one of them has found the error.

Rules of the design
-------------------

The models assume each rule below, and variants 1 and 2 show what goes wrong
without the first two. The design meets the first two as follows. The tag
pool offers a tag from a register that is loaded from the tags in flight, so
a tag cleared at capture is offered no earlier than the edge after its
tracker read. The stale marks are taken from the tags in flight at every edge
while the core reset is asserted, so a read that leaves at the edge where the
reset asserts is marked at the next edge.

#. A tag returns to the pool only after its tracker entry has been read
   (edge 2), although it leaves the tags in flight at capture (edge 1).
#. No read leaves the port at the edge where the synchronized core reset
   asserts. The request register, the credit decrement, the tag set in
   flight and the tracker write are gated by the same reset, and the stale
   marks are taken from the tags in flight after that edge.
#. The stale marks are link state. Every tag in flight at a core reset is
   marked, the mark is cleared when its response is captured, and a stale
   response does not set LINK_STATUS bit 0.
#. The tag pool is the complement of the tags in flight and is kept through a
   core reset, so a stale tag is not allocated until its response arrives.
#. A beat captured at the edge where the core reset asserts is dropped after
   its tag and credit have been returned.
#. A response for a tag not in flight that arrives while the core is in reset
   is dropped with its credit returned and does not set LINK_STATUS bit 0.
#. ``ld_issued`` for a slot is cleared at the edge that raises ``ld_done``,
   so that the next descriptor in that slot cannot complete before it has
   issued.
#. The block is correct for any response latency of one cycle or more after
   the read leaves the port.

Counterexamples and directed tests
----------------------------------

Link reset with a read in the network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_norule`` fails in nine steps. The router stop returns a read credit,
and a load of thread 1 sends its read on tag 1. ``noc_rst_n`` falls while the
memory still holds that read. After the reset a load of thread 0 takes a new
credit and sends its read on tag 1 again. The old response then arrives on
tag 1, which is in flight and not stale, and is steered by the new load's
entry, so the new load is filled with data from the old address and counted
complete.

You can reproduce it in the bench with a router stop that breaks the
integration rule on purpose. Start one load, hold its response in the router
stop, pulse ``noc_rst_n`` and return the credits. Start a load from another
address that receives the same tag, and deliver the held response before the
new one. The buffer then holds the old address's bytes. The test is expected
to fail in this way, and the bench's router stop must carry an assertion that
``noc_rst_n`` falls only with no read of the stop outstanding.

Tag reused before its lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_v1`` fails at the fourth edge. A two-beat load starts with one
read credit. Its first read leaves on tag 0. At the next edge the response
for tag 0 is captured and a credit pulse arrives. At the edge after that the
tracker reads entry 0 for the captured beat while the address generator sends
the second read on tag 0 and writes entry 0. The behavioural SRAM model
returns the old entry, but the macro's result for a read and a write of one
address at one edge is not defined.

To reproduce it, keep 127 reads unanswered in the router stop so that a
single tag is free, and start a load of several beats that is short of read
credits. Return the response for the free tag and a read credit in the same
cycle. The test passes when the tracker's ``sram_2p_128x64`` never sees a
read and a write of one address at one edge (a bench assertion on its ports)
and every byte of the load is correct.

Read leaving at the core reset edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_v2`` fails at the fourth edge. A one-beat load starts with a read
credit. At the next edge the core reset asserts and the read leaves on tag 0,
but tag 0 is not marked stale because it was not in flight before the edge.
The response is captured at the following edge and passes capture as a live
beat. Its tracker entry belongs to a descriptor that the reset discarded, so
the beat is written into the buffer and retired on a slot that the next
descriptor may already use.

To reproduce it, sweep the assertion of ``core_rst_n`` across the cycles
around the one in which a read leaves, one ``core_clk`` cycle at a time, with
the router stop answering at once. In every run ``noc_rd_valid`` must be low from the first
cycle of the internal core reset, no byte of the load buffer may change after
the reset, and LINK_STATUS bits 15:8 must return to 0 with every read credit
back.
