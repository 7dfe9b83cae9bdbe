Protocol models
===============

The queue protocol and the bank pipeline that carries it are checked by two
Murphi models before the bank RTL is written. The queue protocol model follows
requests, responses and configuration messages between cores, ports, the
configuration block and one bank. The bank pipeline model clocks the bank edge
by edge, with its state, ring and waiter SRAMs, its free map and its response
buffer, and compares it in every cycle with a sequential model of the same
queues. Both are explored exhaustively by rumur at the smallest size at which
requests collide.

Running the models
------------------

Run ``make model``, or ``model/run_models.sh`` with the names of the models
that you want (both by default). The script installs the Debian package
``rumur`` when it is missing, generates each verifier, compiles it with
``-O2 -mcx16``, and runs it on four threads. It prints the state count every
20 seconds, then every cover line and a verdict. A model fails on an error,
a counterexample, a cover that is not reached, a run that cannot be built, or
a run longer than 300 seconds, and the script then exits non-zero. The
verifiers and their logs, with any counterexample trace, are written to
``build/model/``. The run takes about four minutes and is not part of CI.

.. list-table:: Results on the 15-core, 48 GiB development machine, four threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Queue protocol
     - 3,197,308
     - 7,396,546
     - 155 to 185 s, of which about 120 s proves the liveness property
     - pass, every cover reached
   * - Bank pipeline
     - 2,499,348
     - 8,462,084
     - 47 to 57 s
     - pass, every cover reached

Queue protocol model
--------------------

Each core has one request outstanding, so a core in the model stands for one
core and tag pair. Each request chooses its port. The bank takes one request
at a time from its input queue and acts on it at once, except a configuration,
which pops one parked dequeue for each step. Responses leave through the
bank's response buffer to the port that the request names.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Size
   * - Cores, ports
     - 3, 2
   * - Queues in the bank
     - 2. Queue 0 is enabled with a ring of two entries. Queue 1 has a ring of
       one entry and is disabled until a configuration enables it.
   * - Waiter pool
     - 3 nodes
   * - Bank input queue, response buffer
     - 1, 2
   * - Operations
     - enqueue, blocking dequeue, non-blocking dequeue, and a configuration
       that enables a queue
   * - Entries
     - plain, and one marked entry at a time

A message that the receiver does not expect is an error. A core must not get
a response with nothing outstanding, on a port that did not carry the request,
from another queue, with a status that its opcode cannot get, or a dequeue
done without its entry. The configuration block must not get an acknowledge
with no configuration pending, and the bus must not carry a second one.

The invariants check that every outstanding request is held exactly once, as
a request, a parked dequeue or a response, that the marked entry is held
exactly once while it lives, that each ring holds the reference queue's
entries in order, that each waiter list holds its dequeues oldest first and
ends in a spare node, that a queue with k parked dequeues holds k + 1 nodes
and every other node is free, and that a queue with parked dequeues has an
empty ring. A pop must return the oldest parked dequeue. The enqueuer's done
must not leave the bank ahead of the waiter's entry. The liveness property
requires that from every state a state can be reached in which every request,
parked dequeues included, has been answered.

The covers require that the run reaches the two responses of a completing
enqueue waiting for different ports, a configuration waiting behind a request
that was checked before it, a configuration reaching a queue with two parked
dequeues, one queue holding every node, a blocking dequeue answered empty for
lack of nodes, and the marked entry queued behind another.

The model leaves out more than one request for each core, the ports' own
rejections and the handle tables, more than one bank, a configuration that
disables a queue or changes its size, and the allocator's order and timing,
which the bank pipeline model covers. The disabled outcome is reached through
queue 1 before its configuration.

Bank pipeline model
-------------------

The model clocks one bank through the edges of the plan's bank pipeline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Model
   * - 0
     - The input register takes a new operation in any cycle in which it is
       free.
   * - 1
     - Issue, when the stall is off and the response buffer has a slot after
       the reservations. The state SRAM read is captured.
   * - 2
     - The update selects the state from the result register, the word of a
       pop at edge 4, the written register or the SRAM, decides the action,
       and allocates park nodes from the free map.
   * - 3
     - The state word is written. The ring SRAM or waiter SRAM captures its
       address, and a park writes its node.
   * - 4
     - The response register captures the ring entry or the waiter node.
   * - 5
     - The responses enter the response buffer. A pop writes its state word
       and frees its nodes.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Size
   * - Queues
     - 2, bank queues 0 and 2, which sit at rows 0 and 1 of state SRAM 0 and
       so share its ports
   * - Rings
     - queue 0 two entries, queue 1 one entry, four ring slots in all
   * - Waiter pool
     - 3 nodes
   * - Response buffer
     - 3 entries, drained or held by egress in every cycle
   * - Queue 0 traffic
     - enqueue of a plain or the marked entry, blocking dequeue of another or
       the watched requester, non-blocking dequeue, configuration
   * - Queue 1 traffic
     - plain enqueue, blocking dequeue, configuration. Queue 1 starts
       disabled.

The sequential model runs each operation when the operation decides at edge
2, in issue order. The pipeline's action, status, ring offsets, count, enable
and waiter state must equal the sequential model's there. Each response
written at edge 5 must equal the one that the sequential model produced, in
status, recipient, requester and entry. Where no operation on a queue is in
flight, its state word, ring and waiter list must equal the sequential model.
In an idle bank, each queue with k waiters holds k + 1 nodes and every other
node is free. A node freed twice, a state SRAM read at the edge of a write to
the same row, two state writes at one edge, a response buffer overrun, and
reservations beyond the buffer depth are errors. The pipeline is deadlocked
when every choice of arrival and egress leaves it unchanged, and rumur reports
that state. The model has no counters, so every other step moves an operation
forward and no cycle of states can hide a deadlock.

The covers require that the run reaches an enqueue waiting at edge 1 behind a
completing enqueue of its queue at edge 4, the word of a pop taken from the
written register, the written register taken past another queue's result, a
completing enqueue waiting at edge 4 for its second slot, an operation waiting
at the input register for buffer room, a configuration popping a parked
dequeue, a blocking dequeue that finds the pool short while a pop still holds
its nodes, and the marked entry and the watched dequeue each queued behind
another.

The model leaves out the following:

* A fourth waiter node. With four nodes the run had passed 15 million states
  after 270 seconds, so the pool was cut to three, and the two queues never
  hold parked dequeues at the same time. First parks on two queues in
  consecutive cycles are therefore checked only up to the refusal of the
  second.
* The liveness property. With it the run took 276 seconds, so the model
  relies on deadlock detection instead.
* Traffic on queue 1 other than plain enqueues, blocking dequeues and
  configuration.
* A configuration that disables a queue or changes its base or size.
* The droop alarm stall, the bank's input queue and its credits (any arrival
  pattern at the input register covers them), parity, state SRAM 1, and
  response buffer depths of 12 to 22.

Decisions
---------

The plan leaves the following open. The models use these rules, and the
specification should state them.

#. Every operation except a pop writes its state word at edge 3, whether or
   not the word changed. A pop, which is an enqueue that completes a parked
   dequeue or a configuration step that removes one, writes its word only at
   edge 5.
#. The stall of a pop holds edges 0 to 2 from the edge after the pop decides
   until the edge at which the pop writes its word. That is two cycles, or
   more while a completing enqueue waits at edge 4 for its second response
   slot. A bubble enters edge 2 in each stalled cycle.
#. The update takes its state, in this order, from the result register, the
   word of a pop of the same queue at edge 4, the written register, and the
   SRAM. The written register holds whatever the state SRAM wrote at the last
   edge, so it holds a pop's word in the cycle after its edge 5. A state SRAM
   read captured at the edge of a write to the same row is treated as
   unknown and never used.
#. Each operation from edge 1 to edge 4 holds one response buffer slot. A
   completing enqueue takes its second slot during its stall. A park and the
   final step of a configuration release their slot without a response. Both
   responses of a completing enqueue enter the buffer at the same edge, the
   waiter's entry first. ``RESP_DEPTH`` must be at least 3, because a
   completing enqueue and the operation issued behind it can hold two slots
   while the enqueue waits for its third.
#. A park allocates at edge 2 from the free map as registered. A first park
   takes the lowest free node for the waiter and the highest as the spare,
   and is answered empty when the two encoders give the same node or none. A
   later park takes the lowest free node as its new spare. A pop frees the
   popped node, and the spare when the list empties, at its edge 5, so an
   operation issued at or after that edge finds them. An operation that
   decides earlier may be answered empty, which the interface specification
   allows (section "Operations").
#. A list that empties is written with waiter head and tail 0. Any equal pair
   is correct, and zero keeps the words of idle queues equal.
#. A configuration stays in the input register until it takes effect. It
   issues one step at a time, and the next step only after the previous one
   has decided at edge 2. Nothing else issues in between. A step that finds
   parked dequeues pops the oldest with the queue disabled status, like a
   completing enqueue that needs one response slot. The step that finds none
   sets the enable bit, clears head, tail and count, drops the ring's entries
   without a response, and sends the acknowledge.
#. A blocking dequeue to a disabled queue is answered queue disabled and never
   parks. A non-blocking dequeue to a queue with parked dequeues is answered
   empty.
#. A core reuses a tag only after the response to it has arrived, as the
   models assume. This matters after a configuration, because
   ``CONFIG_STATUS`` can read complete while the queue disabled responses to
   its parked dequeues are still on their way.

Findings
--------

**Stale word behind a completing enqueue.** The plan's fix for design review
finding R1 stalls edges 0 to 2 for two cycles and forwards the pop's edge 5
word to the operations behind it, but the match flags compare only against
the operations at edges 2 and 3. The operation directly behind the pop updates
in the second stall cycle, when the pop is at edge 4 and edges 2 and 3 hold
bubbles. No flag points at the pop, and the SRAM still holds the word from
before the pop. The bank pipeline model, with the flags as the plan states
them, stops after 93,815 states with "enqueue not written to the ring":

.. list-table:: Shortest trace, queue 0 empty at the start
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - Blocking dequeue D enters the input register.
   * - 2
     - D issues.
   * - 3
     - D decides a first park. Enqueue E1 enters the input register.
   * - 4
     - D writes its word. E1 issues. Enqueue E2 enters the input register.
   * - 5
     - E1 decides to complete D and the stall starts. E2 issues.
   * - 6, 7
     - Stall. E1 reads D's node at edge 6 and captures it at edge 7.
   * - 8
     - E2 decides from the SRAM word, which still shows D parked, so E2
       completes D a second time. D gets two entries and E2's entry is lost.

The model therefore adds a third flag. While a pop is at edge 4, the operation
at edge 1 compares its queue with the pop's and, on a match, takes the pop's
word with the waiter head from the response register. This is decision 3. The
operation two behind the pop needs no new flag, because the written register
holds the pop's word at the edge where it updates. The alternative, a third
stall cycle, costs a cycle on every completed waiter.

**Response buffer of two deadlocks.** With ``RESP_DEPTH`` 2, a completing
enqueue and the operation issued in the cycle behind it hold both slots, and
the enqueue waits for its second slot forever. The planned range of 12 to 22
is clear of this, and decision 4 states the minimum.

Testbench cases
^^^^^^^^^^^^^^^

Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Enqueues behind a completed waiter
     - Park one blocking dequeue on an empty queue. Then send two enqueues to
       that queue on one port in consecutive cycles, so that they issue back
       to back. Repeat with two parked dequeues and three enqueues, and with
       an operation on another queue of the same state SRAM between the
       enqueues.
     - Each parked dequeue gets exactly one entry, the oldest parked first.
       Every enqueue gets done. A dequeue afterwards returns the entries of
       the enqueues that found no parked dequeue, in order.
   * - Done of a completing enqueue
     - Park blocking dequeues from two cores on one queue, then enqueue once
       from a third core, with egress backpressure on and off.
     - The enqueuer gets done without a further enqueue. The first core gets
       the entry, and the second core stays parked until the next enqueue.
   * - Stale match flags
     - The pattern of design review finding R2: enqueues to queue 2, queue 4
       and queue 2 in consecutive cycles, with the third held at issue by a
       full response buffer.
     - Queue 2 holds both of its entries and queue 4 its one.
   * - Park while a pop frees the pool
     - Fill the pool with parked dequeues on one queue, then send an enqueue
       to it followed at once by a blocking dequeue to another queue.
     - The blocking dequeue may park or be answered empty. A blocking
       dequeue issued after the enqueue has completed parks.

Checks seen to fail
-------------------

Each model was run on broken copies, and each copy gave a counterexample
within seconds.

.. list-table::
   :header-rows: 1

   * - Model
     - Broken copy
     - Check that fired
   * - Bank pipeline
     - No match against the pop at edge 4 (the flags as planned)
     - enqueue not written to the ring
   * - Bank pipeline
     - A pop writes its word at edge 3 with the old waiter head (R1 as first
       planned)
     - the quiet queue's waiter list differs from the sequential model
   * - Bank pipeline
     - Match flags fixed when the operation enters the input register (R2 as
       first planned)
     - state SRAM read at the edge of a write to the same row
   * - Bank pipeline
     - One priority encoder for a first park (R4 as first planned)
     - waiter list state differs from the sequential model
   * - Bank pipeline
     - Response buffer of two entries
     - deadlock
   * - Bank pipeline
     - Spare node kept when a list empties
     - pool accounting in an idle bank
   * - Bank pipeline
     - Written register left out of the update
     - state SRAM read at the edge of a write to the same row
   * - Queue protocol
     - Enqueuer's done placed ahead of the waiter's entry
     - enqueue done left the bank before the waiter's entry
   * - Queue protocol
     - Waiter's entry sent on the enqueuer's port
     - response on a port that did not carry the request
   * - Queue protocol
     - Configuration that drops the waiter list
     - waiter list and pool invariant
   * - Queue protocol
     - Enqueuer's done held until older parked dequeues are answered (R3 as
       first planned)
     - deadlock, and with deadlock detection off, the liveness property

The review findings that the models cover are R1, R2, R4 and R10 in the bank
pipeline model, and R3 and R6 in the queue protocol model, whose
configuration steps answer every parked dequeue before the new setting takes
effect.
