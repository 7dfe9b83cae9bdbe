Specification
=============

The queue cache holds hardware message queues for one mesh quadrant of a
128-core server SoC, which carries four of them. Cores enqueue with atomic
stores and dequeue with atomic loads. Ring heads, tails and entries stay in the
queue cache, so queue traffic never reaches DRAM.

Requests arrive on two mesh request ports. Each port translates the queue
handle through its own copy of a 2,048-entry handle table, checks that the
requesting core's address space owns the handle, and sends the operation
through a 2x4 crossbar to one of four banks. A bank keeps the state of 256
queues, their ring entries and their lists of parked dequeues. Responses return
through a 4x2 crossbar to the port that carried the request. A 32-bit AHB-Lite
slave on its own clock writes the tables and the queue configuration and reads
the droop sensor, a black-box macro at the centre of the die.

The ports, encodings, register map and the outcome of every collision at the
ports are given in the Interface document. This document describes how the
design meets them and how it is built in ASAP7 at 900 MHz.

Design levels
-------------

The design has two levels. The top level ``qcache`` contains the ports, the
handle tables, both crossbars, the AHB slave and configuration block, and the
sensor. The bank partition ``qbank`` is hardened once and placed four times as
``u_bank0`` to ``u_bank3``. Bank ``b`` holds the physical queues whose two low
bits equal ``b``.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
   * - ``qcache``
     - one
     - request ports, handle tables, per-core address-space registers, request
       and response crossbars, AHB slave, configuration block, sensor
       registers
     - 2 ``fakeram7_2048x39`` (handle tables), ``droop_sensor``
   * - ``qbank``
     - ``u_bank0`` to ``u_bank3``
     - input queue, state pipeline, ring and waiter access, waiter allocator,
       response buffer
     - 2 ``fakeregfile_128x64`` (state), 4 ``fakeram_256x64`` (ring),
       1 ``fakeram7_256x32`` (waiters)

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_*``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``), so the RTL names no library
cell outside them.

Request path
------------

The pipeline is counted in rising edges of ``core_clk``. Edge 0 is the edge at
which a port accepts the request.

.. list-table:: Top pipeline
   :header-rows: 1

   * - Edge
     - Stage
     - Placed
   * - 0
     - Port register with skid buffer.
     - North end of the spine
   * - 1
     - The handle table captures the handle, and the address-space ID of the
       core is read from the per-core register file.
     - Handle table SRAMs
   * - 2
     - Check register. Valid bit, permission, address space and both parities
       are checked. A rejected request goes to the response path of its port.
     - Between the tables
   * - 3
     - Request crossbar. The arbiter of each bank grants one request against
       the credits of that bank.
     - Around the sensor
   * - 4
     - Bank input queue (bank edge 0).
     - Inside the partition, at its pins
   * - 5 to 8
     - Bank pipeline (bank edges 1 to 4).
     - Partition
   * - 9
     - Bank output register (bank edge 5).
     - Partition, at its pins
   * - 10
     - Per-bank response queue.
     - Centre of the top
   * - 11
     - Response crossbar. Each port arbitrates over the four banks and its own
       rejections.
     - Around the sensor
   * - 12
     - Port output register with skid buffer.
     - North end of the spine

A contention-free operation is therefore offered on its response port 12 cycles
after it was accepted, within the limit of 15 in the specification. The three
spare cycles are kept for transport registers, if the routed design needs them
on the long crossbar routes.

Every partition port is driven by a flop and every partition input ends at a
flop. Flow control across the partition boundary uses credits, so no
combinational path crosses it.

Handle tables
^^^^^^^^^^^^^

Each port has its own copy of the handle table in one ``fakeram7_2048x39``. An
AHB write to a ``HANDLE`` register writes both copies in the same cycle. The
fields are in the same order as in the ``HANDLE`` register of the Interface
document.

.. list-table:: Handle table entry
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - physical queue
     - 10
     - Bank in bits 1 and 0, queue within the bank in bits 9 to 2.
   * - address-space ID
     - 16
     - Owner of the handle.
   * - valid
     - 1
     - The handle is in use.
   * - enqueue permission
     - 1
     -
   * - dequeue permission
     - 1
     - Covers both dequeue opcodes.
   * - parity
     - 1
     - Written by hardware so that the count of ones in the 30 used bits is
       even.
   * - unused
     - 9
     - Written as 0 and not read.

The per-core address-space registers hold 128 x 16 bits in flops, with one read
port for each request port. A core reset clears both tables, one row per cycle
in both copies at once (2,048 cycles), and the address-space registers.

Crossbars
^^^^^^^^^

The request crossbar routes on the two low bits of the physical queue. Its
arbiter for each bank is round robin between the two ports, and it grants only
while it holds a credit for that bank's input queue. The response crossbar
gives each port one response per cycle, chosen round robin over the four banks'
response queues and the port's own rejections.

Bank
----

A bank holds 256 queues. Queue ``q`` of the bank (bits 9 to 2 of the physical
queue) keeps its state in one 64-bit word, stored in state SRAM ``q[0]`` at row
``q[7:1]``. The bank RTL fixes the bit positions. The fields and their widths
are these.

.. list-table:: Queue state word
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - ring base
     - 10
     - Entry address of the first entry of the ring.
   * - log2 ring size
     - 4
     - 0 to 10, so a ring holds 1 to 1,024 entries.
   * - head
     - 10
     - Offset of the oldest entry.
   * - tail
     - 10
     - Offset of the next free entry.
   * - count
     - 10
     - Entries held, modulo 1,024. The full flag tells a full 1,024-entry
       ring from an empty one.
   * - waiter head
     - 8
     - Node of the oldest parked dequeue.
   * - waiter tail
     - 8
     - Spare node at the end of the list.
   * - enable
     - 1
     - The queue accepts operations.
   * - waiter list
     - 1
     - The queue has parked dequeues, so the waiter head and tail are valid.
   * - empty, full
     - 1, 1
     - Computed by the update that wrote the word, so the next update on the
       queue needs no count comparison in its own cycle.

The plan gave the word a parity bit. The bank uses that bit and one count bit
for the empty and full flags instead, which takes the count comparisons off the
update loop, and no parity is kept because no outcome of a state parity error
is specified.

The 1,024 ring entries of a bank are shared by its 256 queues, and software
places the rings in that space through the queue configuration. A ring is
aligned to its size, so the entry address is the base ORed with the offset and
wrapping is a mask of the offset. Entry address ``a`` lives in ring SRAM
``a[1:0]`` at row ``a[9:2]``.

Partition ports
^^^^^^^^^^^^^^^

Every output of ``qbank`` is driven by a flop and every input ends at a flop.
The scan ports ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` are left out of the table.

.. list-table:: Ports of ``qbank``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``core_clk`` and the top's synchronized core reset, which the partition
       synchronizes again.
   * - ``req_valid``
     - in
     - 1
     - An operation arrives. It spends one credit of the input queue.
   * - ``req_op``
     - in
     - 2
     - 0 enqueue, 1 blocking dequeue, 2 non-blocking dequeue, 3 queue
       configuration.
   * - ``req_queue``, ``req_port``, ``req_core``, ``req_tag``
     - in
     - 8, 1, 7, 13
     - Queue of the bank, the response port, and the requester's core and tag.
   * - ``req_entry``
     - in
     - 64
     - Entry to enqueue. A queue configuration carries the ring base in
       ``req_entry[9:0]``, the log2 size in ``[13:10]`` and the enable in
       ``[14]``.
   * - ``req_credit``
     - out
     - 1
     - One input queue slot is free again (section Credits and queue depths).
   * - ``rsp_valid``, ``rsp_port``, ``rsp_status``, ``rsp_core``, ``rsp_tag``,
       ``rsp_entry``
     - out
     - 1, 1, 3, 7, 13, 64
     - A response, with the port that carried its request.
   * - ``rsp_credit``
     - in
     - 1
     - One slot of the top's response queue for this bank is free again
       (section Credits and queue depths).
   * - ``stall``
     - in
     - 1
     - The sensor alarm from the register beside the sensor (section Alarm
       path).
   * - ``config_ack``
     - out
     - 1
     - A queue configuration has taken effect (section Queue configuration).
   * - ``init_done``
     - out
     - 1
     - The state words are cleared. It rises 131 ``core_clk`` cycles after
       ``rst_n`` is released.

Bank pipeline
^^^^^^^^^^^^^

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Bank edge
     - Top edge
     - Stage
   * - 0
     - 4
     - Input queue. The issue stage picks the oldest operation.
   * - 1
     - 5
     - The state SRAM captures the address. Match flags against the
       operations then at bank edges 2 and 3 are computed and registered.
   * - 2
     - 6
     - Update. The state is taken from the SRAM, from the result register
       (one operation ahead) or from the write register (two ahead). Head,
       tail and count are incremented and wrapped, and the action is decided.
   * - 3
     - 7
     - The state word is written. The ring SRAM or the waiter SRAM captures
       its address.
   * - 4
     - 8
     - The response register captures the ring or waiter data.
   * - 5
     - 9
     - Response buffer and output register.

An operation issues at bank edge 1, when the state SRAM captures its address.
This is the issue edge that the Interface document counts (five cycles after
acceptance), and it is the edge that the droop alarm stops.

A queue takes one operation in every cycle. The update at bank edge 2 is the
critical loop of the design: a three-way multiplexer, an increment and a mask
on registered state. The queue comparisons that steer the multiplexer are made
a cycle earlier, at bank edge 1. They are made again in every cycle in which an
operation waits at bank edge 1, so the flags stay right across any stall.

Waiter lists
^^^^^^^^^^^^

A blocking dequeue that finds its queue empty parks in the waiter list of the
queue, and it is completed by the next enqueue to the queue. Waiter lists are
singly linked through the 256 x 32 waiter SRAM.

.. list-table:: Waiter node
   :header-rows: 1

   * - Field
     - Bits
   * - core
     - 7
   * - tag
     - 13
   * - response port
     - 1
   * - next node
     - 8
   * - spare
     - 3

Every list ends in a spare node that holds no dequeue. A park writes the
dequeue into the spare node, together with a newly allocated node as its next
field, and that new node becomes the spare. An append is therefore one
full-word write and never a read-modify-write of the old tail. A pop reads the
head node, answers its dequeue and makes the next node the head. The pop that
empties a list frees the spare node as well and clears the waiter-list flag.

A 256-bit free map allocates the nodes. Two priority encoders, one from each
end of the map, offer two free nodes in every cycle, because the first park on
a queue takes two nodes in one cycle (the dequeue's node and the spare). A bank
can therefore park at most 256 dequeues, less one spare node for each queue
that has waiters. When a blocking dequeue finds too few free nodes, it is
answered empty.

Response buffer
^^^^^^^^^^^^^^^

Each bank has a response buffer of ``RESP_DEPTH`` entries, each holding the
response port, status, core, tag and entry (88 bits). The buffer drains to the
top against credits from the top response queue for that bank.

The issue stage admits an operation only when the buffer has a free slot after
the reservations of the operations already in flight. Each operation reserves
exactly one slot at issue. An operation that ends without a response (a park,
or a queue configuration) returns its slot when it leaves the pipeline.

Between the issue decision and the buffer there are at most five operations,
each holding one reserved slot, and one more slot holds the response that is
leaving. Six entries therefore let a bank issue in every cycle while egress is
free. The remaining entries absorb egress backpressure. There are 14 of them at
the planned depth of 20, and 6 to 16 across the accepted range of 12 to 22.

Credits and queue depths
^^^^^^^^^^^^^^^^^^^^^^^^

A request crossbar grant at edge 3 spends one credit of the input queue of the
bank. The operation enters the queue at edge 4 and frees its slot when it
issues at edge 5, where the partition's credit flop is set. The top counts
the credit at edge 6 and can spend it again at edge 7, so the round trip is
four cycles. Each input
queue holds four operations, which lets the crossbar send one operation to a
bank in every cycle. When the queue is empty, an arriving operation bypasses it
and issues at the next edge, so the latency stays at 12 cycles.

The response side is built the same way. A response sent at edge 9 spends a
credit of the top response queue for its bank. It leaves that queue through the
response crossbar at edge 11, the credit reaches the bank at edge 12, and the
bank can send again at edge 13. Each top response queue is therefore four deep.

With shallower queues a bank takes one operation every three or four cycles,
and four banks then fall short of two operations per cycle.

Throughput
^^^^^^^^^^

Each port accepts one request per cycle and each bank issues one operation per
cycle. When the two ports send to different banks in every cycle and both
response ports are ready, the design completes two operations per cycle, which
is 2,000 operations per 1,000 cycles and meets the limit. Requests from both
ports to one bank in the same cycle are served one after the other by the
arbiter of that bank. An enqueue that completes a parked dequeue costs its bank
two cycles, as described below.

Completing a parked dequeue
---------------------------

An enqueue to a queue with parked dequeues gives its entry to the oldest one
and produces two responses, the waiter's entry first. The new waiter head is
the popped node's next field, which is known only at bank edge 4, after the
state word would normally have been written.

The bank therefore stalls bank edges 0 to 2 for two cycles. The state word of
the enqueue is written at bank edge 5 with the new waiter head, in the write
slot that the stall leaves free, and it is forwarded to the operations behind
it. The operation directly behind the enqueue makes its update in the second
stall cycle, while bank edges 2 and 3 hold bubbles, so a third match flag
compares it against the pop at bank edge 4 and takes the pop's state word.
Without that flag it reads the stale word and completes the same waiter again
(finding R18 of the Design review). During the stall the enqueue reserves the
second response buffer slot, and the stall lasts until it has one. Each completed waiter thus costs two cycles
of bank throughput.

Queue configuration
-------------------

A ``QUEUE_CONFIG`` write is taken by the configuration block in the core
domain, which ends the AHB transfer. The block holds both ports' lookups and
waits until every request that either port checked before it has entered its
bank or been rejected. It then sends the configuration through the request
crossbar as a bank operation, so it is ordered with the traffic of the queue.

In the bank the configuration sets the base, size and enable bit and clears
head, tail and count. When the queue has parked dequeues, the bank first pops
each of them through the normal pipeline and answers it with the queue-disabled
status, one pop at a time and oldest first, so every response has its reserved
slot. The configuration takes effect after the last pop. Each bank returns
configuration completions on its own acknowledge line to the configuration
block, which sets ``CONFIG_STATUS``.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``core_clk``
     - 1,111 ps (900 MHz). The mesh clock, a quarter of the DDR5-7200 I/O
       clock.
     - The datapath, every SRAM, the partitions and the sensor
   * - ``ahb_clk``
     - 2,500 ps (400 MHz), asynchronous to ``core_clk``
     - The AHB slave only

In the ``shift`` mode both clocks run at 100 MHz (10,000 ps).

Each clock tree is held to a skew of at most 111 ps (10% of the ``core_clk``
period) between any two register or macro clock pins of its level, at SS and
at FF without derates, which with the 30 ps setup uncertainty leaves 87% of
the cycle to the logic. The insertion delay from the clock port is at most
333 ps (30% of the period) within ``qbank`` and 556 ps (50%) at the top,
counted there to each bank's latest register through its view, because the 5%
derates cost a tenth of the unshared clock path and 556 ps then costs at most
56 ps (5% of the period).

Each reset asserts asynchronously and releases through a ``reset_sync`` in its
own domain. Each partition synchronizes its copy of ``core_rst_n`` again, so
the release reaches the banks through a synchronizer placed beside them. Every
functional flop has a synchronous reset or none, and only the reset
synchronizers reset asynchronously. In ``test_mode`` their outputs follow the
reset pin, so scan controls every reset.

After ``core_rst_n`` releases, each bank writes its 256 state words (128
cycles, both state SRAMs at once) and the top clears both handle tables (2,048
cycles). The request ports stay not ready until both are done. The minimum
reset lengths and the effect of each reset alone are given in the Interface
document.

Every register that the AHB slave reaches lives in the core domain. A transfer
crosses by a four-phase request and acknowledge handshake, with the address,
write data and read data held stable while they are sampled.

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - request level
     - ``ahb_clk``
     - ``core_clk``
     - ``sync_2ff``
   * - address, write flag, write data
     - ``ahb_clk``
     - ``core_clk``
     - held stable while the request is high
   * - acknowledge level
     - ``core_clk``
     - ``ahb_clk``
     - ``sync_2ff``
   * - busy level
     - ``core_clk``
     - ``ahb_clk``
     - ``sync_2ff``
   * - read data and error flag
     - ``core_clk``
     - ``ahb_clk``
     - held stable while the acknowledge is high
   * - core ready level
     - ``core_clk``
     - ``ahb_clk``
     - ``sync_2ff``
   * - ``core_rst_n``, ``ahb_rst_n``
     - pin
     - own domain
     - ``reset_sync``

The busy level is high from the capture of a request until the core half is
idle again. The slave raises a new request only when both the acknowledge and
busy levels are low, so a transfer left in flight by a reset of the AHB domain
can never complete the next one. The core ready level is low from the assertion
of ``core_rst_n`` until the table and state clears have finished, and while it
is low the slave answers every transfer with ERROR.

The slave's own reset is the output of its ``reset_sync``, which releases two
``ahb_clk`` edges after ``ahb_rst_n``. AHB-Lite lets a master start a transfer
in the first cycle after the release, with the bus ``HREADY`` high from the
other slaves, so the slave keeps answering the bus while it is held. A
transfer that starts in those two cycles gets the two-cycle ERROR response and
raises no request to the core side. That response needs ``ahb_hreadyout`` low
in its first cycle, so the synchronized reset cannot force the outputs.
``ahb_hreadyout`` is its register ORed with the inverted ``ahb_rst_n`` pin,
and ``ahb_hresp`` its register ANDed with the pin. They are therefore high and
low from the assertion of ``ahb_rst_n`` on, before any ``ahb_clk`` edge, and
follow their registers once it is released.

The held buses are constrained with ``set_max_delay`` of one ``core_clk``
period (1,111 ps) and no hold check. They are stable for at least two cycles of
the capturing clock before they are sampled, so the bound only keeps their
routes short.

Droop sensor
------------

``droop_sensor`` is a black box from the power team, 24 x 36 um, with its
signal pins on the south edge. It is placed at the die centre, where the power
team's model puts the worst droop. It has no cell within a 5 um halo, and its
LEF obstructs M1 to M5 over its outline. The project writes its LEF, its
Liberty at SS, TT and FF, and the behavioural model that the testbench drives.

.. list-table:: Sensor pin timing
   :header-rows: 1

   * - Pins
     - Direction
     - Timing, from the ``core_clk`` pin of the sensor
   * - droop code (10 bits), valid, alarm
     - out
     - valid 200 ps after the edge
   * - threshold (10 bits), enable
     - in
     - 150 ps setup, 40 ps hold

The threshold and enable come from the ``SENSOR_CONTROL`` register, and the
code and alarm are captured in registers beside the sensor. The path from the
sensor outputs to those registers has 1,111 - 200 - 30 = 881 ps at SS, less the
setup time of the flop.

Alarm path
^^^^^^^^^^

The alarm register beside the sensor drives the stall pins of all four
partitions directly. Each partition registers the stall and holds its issue
stage, and with it the pop sequence of a queue configuration, whose every pop
of a parked dequeue is an issue of its own. The pop of an enqueue that
completes a waiter belongs to that enqueue's issue and goes on.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``N`` + 200 ps
     - The alarm output of the sensor changes.
   * - ``N + 1``
     - The alarm register beside the sensor captures it.
   * - ``N + 2``
     - The stall register in each partition captures it.
   * - ``N + 3``
     - No bank issues an operation.

The first refused issue comes 3 x 1,111 - 200 = 3,133 ps after the alarm
changes, which is 2.82 cycles against the limit of 4 cycles in the
specification (4,444 ps), a margin of 1,311 ps. The path from the alarm
register to the stall registers is a partition input and falls within its
budget (see Timing). The testbench cannot see inside the design, so it finds
the first refused operation from its responses and the five cycles from
acceptance to issue.

Test and clock gating
---------------------

Every flop except those of the reset synchronizers is a scan flop (``SDFHx*``).
These flops have only a QN output, so every chain inverts, and a scan shift
simulation must expect the inversion of each chain. Scan is inserted and
stitched by a script of the project, ordered by location, in chains of at most
600 flops. No chain mixes the two clock domains, and no chain ends on the first
stage of a synchronizer. Top chain 15 holds the ``ahb_clk`` flops, and every
other chain is on ``core_clk``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Most flops at 600 a chain
   * - ``qcache`` own logic
     - 16
     - 9,600
   * - ``qbank``, each of four
     - 8
     - 4,800
   * - total
     - 48
     -

The chains map to the 48 bits of ``scan_in`` and ``scan_out`` as the Interface
document gives. ``scan_en`` and ``test_mode`` are ports of both levels.

``scan_out`` is a test output and is defined only in test mode. Outside test
mode each bit shows the last flop of its chain, which is often a data flop
without reset, so it can stay unknown after reset until that flop is first
written. The SoC must not read ``scan_out`` while ``test_mode`` is 0. In test
mode, with ``scan_en`` at 1, every bit is known once its chain has shifted
known data for the chain's length (at most 600 cycles).

Clock gates (``ICGx*``, with their test enable from ``scan_en``) gate every
register group that has an enable: response buffer entries, per-core registers,
pipeline stages and configuration registers.

The design has two timing modes. In ``func``, ``scan_en`` and ``test_mode`` are
0. In ``shift``, both clocks run at 100 MHz, and ``scan_en`` and ``test_mode``
are 1 by case analysis.

Floorplan
---------

The die is a rectangle of about 360 x 270 um (4:3). Two partitions stand on
each side of a central spine, with the mesh ports on the north edge over the
spine and the AHB-Lite ports on the west edge.

.. list-table:: Top floorplan
   :header-rows: 1

   * - Region
     - Place
   * - ``u_bank0``, ``u_bank1``
     - North-west (R0) and north-east (MY)
   * - ``u_bank2``, ``u_bank3``
     - South-west (MX) and south-east (R180)
   * - central spine
     - About 116 um wide, between the west and east partitions
   * - handle tables
     - 20.3 x 166.6 um each, on the west and east sides of the spine, tops
       5 um below the north edge, pins facing the centre of the spine
   * - partition pin channels
     - About 8 um, between each table and the partitions beside it
   * - ``u_sensor``
     - At the die centre, between the lower halves of the two tables
   * - port registers, checks, address-space registers
     - Between the tables, north of the sensor
   * - request and response crossbars
     - Around the sensor, where the four partitions' pins converge
   * - AHB slave and configuration block
     - In the spine below the west table
   * - channel between north and south partitions
     - 12 um at most, buffers only

The tables and pin channels take 2 x 20.33 + 2 x 8 = 56.7 um of the 116 um
spine. The 59.3 um between the tables hold the sensor with its halo (24 + 2 x 5
= 34 um) and leave about 12.7 um on each side for the crossbar routes that pass
it.

The die width is two partitions and the spine, 2 x 122 + 116 = 360 um at the
planned partition width (see Partition below), and the height follows from the
4:3 outline, 270 um. The two partition rows and the channel between them take 2
x 115 + 12 = 242 um, which leaves about 14 um at the north and south edges for
the top's buffers and routes. A table spans y = 98.4 to 265 um, and the sensor
spans x = 168 to 192 um and y = 117 to 153 um.

The synthesized partition is narrower than planned (90.4 um at 56%, run r01),
so the built die keeps the 4:3 outline by widening the spine instead. The die
is 328.3 x 246.2 um, the two partition rows and their 10.8 um channel fill the
height, and the spine takes the 145.4 um that the partitions leave (run r05).
The floorplan script derives these from the partition's outline, so they
follow any later change of the partition.

The die's width over its height must lie within 5% of 4:3 (1.27 to 1.40). A
plain channel is the gap between a partition and a partition or macro that
faces it with no other macro in between, and it is at most 12 um wide, so the
spine, which holds the tables and the sensor, is not one.

The pin channels keep the spine edges of the partitions open for pins, because
each table obstructs M1 to M4 over a height of 166.6 um. The AHB slave is
reached from the west channel through the pin channel, or over the table on M6.

Pin sides
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``req*``, ``rsp*``, ``core_clk``, ``core_rst_n``
     - North, over the spine (the mesh ring stop abuts this edge)
   * - ``ahb_*``, ``ahb_clk``, ``ahb_rst_n``
     - West, in the channel between ``u_bank0`` and ``u_bank2``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - South, under the spine

The mesh ports come to 2 x 102 + 2 x 90 = 384 pins. Over the 116 um spine they
need a spacing of about 0.3 um, which is one pin on every sixth track of M5.
The 92 AHB pins in the 12 um channel need a spacing of about 0.13 um, which
fits on M4 and M6.

Partition
^^^^^^^^^

A partition is 115.56 um tall, a core of 420 rows of 0.27 um (113.4 um) inside
a 1.08 um margin. The height is set by its tallest SRAM column (109.2 um) and
its two 0.54 um gaps, and the die height is a multiple of 2.16 um with an
even row count, so the mirrored copies stay on the top's row grid. The width
is set after the first synthesis for 56% utilization, counted as standard
cells, taps and macros over the core area, and the outline is fixed at RTL
freeze. From placement to the final layout the utilization must stay within 2
points of 56%, which covers the tie cells, clock buffers and repair buffers
that come and go inside the frozen outline.

The partition's 210 signal pins lie on M4 in the southern half of its east
edge. Their positions are frozen in a pin plan (``flow/qbank/pin_plan.tcl``,
written by ``scripts/write_pin_plan.tcl`` from the routed layout of run r12),
so that a new run of the partition keeps the view that the top was routed
against. To move a pin, write the plan again from a layout and rebuild both
levels.

The SRAMs stand in three columns along the edge away from the spine (west in
the ``qbank`` master).

.. list-table:: SRAM columns, from the far edge
   :header-rows: 1

   * - Column
     - Contents
     - Width
     - Height
   * - 1
     - 2 ring SRAMs (16.72 x 42 um)
     - 16.72 um
     - 84 um
   * - pin channel
     -
     - 5 um
     -
   * - 2
     - 2 ring SRAMs
     - 16.72 um
     - 84 um
   * - pin channel
     -
     - 5 um
     -
   * - 3
     - 2 state SRAMs (8.36 x 33.6 um) and the waiter SRAM (8.36 x 42 um),
       nearest the update stage
     - 8.36 um
     - 109.2 um

Every fakeram has its pins on its left edge on M4, so in the ``qbank`` master
every SRAM is placed MY with its pins toward the logic. SRAMs stacked in one
column stand 0.54 um apart, with the gap kept free of cells, because an SRAM's
lowest pins lie 48 nm above its edge and would otherwise break M4 spacing to
the SRAM below. The pins of columns 1
and 2 face the back of the next column, so a 5 um pin channel stands beside
each, and the hold buffers on the SRAM inputs are placed there. The columns and
channels take 51.8 um of the width.

The core width follows from the synthesized area as
``(standard cells + taps + 3,722 um2) / (0.56 x 113.4 um)``, where 3,722 um2
is the area of the seven SRAMs. The first synthesis (run r01) gave 1,799.4
um2 of cells, and with the taps estimated the width comes to 1,634 sites of
0.054 um, a core of 88.236 x 113.4 um and a partition of 90.396 x 115.56 um at
55.9% utilization. This outline was fixed at RTL freeze and is set in the
partition's flow settings. The final layout of run r08 measured 57.7%.

The partition pins are on the edge that faces the spine (east in the master),
in the part of that edge nearest the die centre. With the four orientations
every placement then reaches the crossbars by the same short route, and one set
of partition budgets holds at all four. A partition has about 210 pins
(requests 97, responses 90, and clock, reset, stall, acknowledge, scan and
status).

Routing layers and power
------------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - ``qbank``
     - ``qcache``
   * - M1, M2
     - signals, standard-cell rails
     - signals, standard-cell rails
   * - M3, M4
     - signals
     - signals
   * - M5, M6
     - signals, power straps, power pins on M6
     - signals, power straps
   * - M7
     -
     - signals, power stitches
   * - M8, M9
     -
     - power meshes, ``VDD`` and ``VSS`` bumps on M9

``VDD`` and ``VSS`` come from C4 bumps on M9. ``VDD_SNS`` comes from its own
bump above the sensor through a via stack of its own to the M6 power pins of
the sensor, and the core straps are cut over the sensor. ``VDD_SNS`` is tied to
no core rail, and ``VSS`` is shared. ``VDD_SNS`` must connect exactly the
sensor's ``VDD_SNS`` pin and its own port, and every shape of it must lie over
the sensor and its 5 um halo, where its stack rises to the bump.

The top's grid is sized for the banks' current. A bank draws 46.3 mW in the
workload run of its sign-off, 66 mA on ``VDD`` over 10,446 um2 (6.3 uA/um2),
and the four draw nine tenths of the top's 207 mW. M8 and M9 carry no signal,
so they are meshes of the widest straps that the deck allows.

.. list-table:: Top power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Pitch per net
     - Share of the layer per net
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - 2%
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - 5%
   * - M7, over the banks
     - vertical
     - 0.544 um
     - 5.4 um
     - 10%
   * - M7, elsewhere
     - vertical
     - 0.544 um
     - 10.8 um
     - 5%
   * - M8
     - horizontal
     - 1.92 um
     - 6.0 um
     - 32%
   * - M9
     - vertical
     - 1.92 um
     - 6.0 um
     - 32%

The bumps are 16 um pads. Their rows stand 24 um apart and alternate between
``VDD`` and ``VSS``, with a pad every 48 um along a row and the rows of the two
nets offset by 24 um. Each net so has one bump in every 48 x 48 um, 34 bumps
in all, and every bank has bumps of both nets over it. A pad is centred on an
M9 strap of its own net and lands on the three straps of that net under it.
The two pads that would cover the sensor's stack are left out. The bump map
in the sign-off configuration is written from the grid by
``scripts/write_bump_map.tcl``. The M7 stitches stand closer over the banks,
where the current enters their M6 pins, than over the spine, where the top's
signals and clock tree use M7.

The expected drop on ``VDD`` at the bank density is as follows. A bump feeds
6.3 uA/um2 x 2,304 um2 = 14.6 mA. Each mesh layer has 0.401 / 0.32 = 1.25
ohm a square in its direction, so the spread from a 16 um pad to the edge of
its 48 um cell costs 14.6 mA x 1.25 / 2 pi x (ln(27 / 8) - 0.5) = 2.1 mV on
M8 and M9 together. An M7 stitch collects 0.41 mA between two M8 straps 6 um
apart, which costs 0.41 mA x 0.74 ohm/um x 6 um / 8 = 0.2 mV, and the vias
add about 0.2 mV. The grid is therefore expected to hold the drop at the
banks' pins to about 3 mV (0.4%), well inside the top's share of 14 mV. The
sign-off solver puts each bank's current into its M6 pins at the pins' points
nearest the bank's centre, not over the bank's area, so its figure for a
bank also counts the drop along those pins from the bank's centre to the
nearest stitch.

For static IR drop each SRAM is taken at 3 mW and the sensor at 1 mW. The power
of the logic comes from the activity of the workload run of the testbench.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Net
     - Share
     - At 0.7 V
     - Load assumed
   * - ``VDD``, within ``qbank``
     - 1.0%
     - 7 mV
     - 7 SRAMs, 21 mW (30 mA) and the bank logic
   * - ``VDD``, bumps to the partition pins and the top's own grid
     - 2.0%
     - 14 mV
     - 30 SRAMs, 90 mW (129 mA) and all logic
   * - ``VDD_SNS``
     - 2%
     - 14 mV
     - 1 mW (1.4 mA)

The drops of the two levels add, so the limit of 3% on ``VDD`` is shared out.
The larger share goes to the top, which carries the current of all four
partitions through M7 to M9 and the bumps. On ``VDD_SNS`` the 2% allows 14 mV /
1.43 mA = 9.8 ohm from the bump to the sensor pins.

SLVT cells (masters ending in ``_SL``) are at most 25% of the standard cells
at each level, where fillers, decaps and taps are physical only and are not
counted.

Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk``
     - 1,111 ps
   * - ``ahb_clk``
     - 2,500 ps, asynchronous
   * - both clocks in ``shift``
     - 10,000 ps
   * - uncertainty
     - 30 ps setup, 10 ps hold
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - derates
     - 5% early and late on cells and nets, and 10% on the fakeram SRAMs,
       which have a typical view only
   * - mesh ports (``req*``, ``rsp*``)
     - 450 ps input and output delay on ``core_clk``
   * - AHB-Lite ports
     - 1,250 ps input and output delay on ``ahb_clk``
   * - partition ports
     - 667 ps outside and 444 ps inside, on ``core_clk``

At a mesh port 1,111 - 450 - 30 = 631 ps remain inside the design for the path
from the pin to the port register, and from the output register to the pin. At
the AHB ports 2,500 - 1,250 - 30 = 1,220 ps remain.

Partition ports are budgeted at 60% of the period outside the partition (0.6 x
1,111 = 667 ps) and 40% inside (444 ps), both counted from the mean clock
arrival at the partition registers. Because every partition port is a flop at
the boundary, the inside share only carries the clock to output or setup of one
flop and the short route to the pin, less the 30 ps uncertainty. The outside
share carries the top flop, the route through the pin channel and over the
table to the crossbars, and the setup at the top. The budgets are written into
the partition SDC once, and they hold at all four placements because the four
routes are alike.

Timing figures that include the SRAMs rest on the fakeram models, which are
typical only, and are estimates.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Cell limit
     - SRAMs
   * - ``qbank``, each
     - 23,000
     - 46,000
     - 7
   * - ``qcache`` own logic
     - 15,000
     - 30,000
     - 2, and the sensor
   * - total
     - 107,000
     -
     - 30

``RESP_DEPTH`` is planned at 20 and accepted from 12 to 22. It is set after the
first synthesis to bring ``qbank`` nearest its estimate. Each entry holds 88
bits and costs about 100 cells with its share of the read multiplexer, so the
whole range moves the bank by about 1,000 cells. If the synthesized bank is
still off the estimate at the end of the range, the estimate in this document
is corrected, and no logic is added or removed to reach it. ``RESP_DEPTH``
must be at least 3, or a completing enqueue and the operation behind it can
hold every slot and deadlock the bank (finding R19).

The first synthesis of ``qbank`` gave 9,512 cells at ``RESP_DEPTH`` 22, 3,208
of them scan flops (run r01 in the run records), and the mapped bank moved by
about 1,400 cells between depths 12 and 22. The bank is therefore far below
its estimate at either end of the range, as the Design review expected
(finding R12). ``RESP_DEPTH`` is set to 22, the end nearest the estimate, and
the bank's planned size is corrected to about 9,500 cells. Its outline follows
from the synthesized area at 56% utilization.

Main figures
------------

The figures below are derived from this plan. The last column gives what
build f04 measured, the clean build of commit 8326221, with its sign-off
runs s26 and s28 and the steps of ``make signoff`` in runs s27 and s30 (see
the run records). Figures through the SRAMs are estimates on their
typical-only models.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Derived
     - Measured
   * - latency without contention
     - 15 cycles
     - 12 cycles
     - 12 cycles (the ``workload`` test, sign-off run s28)
   * - throughput
     - 2,000 operations per 1,000 cycles
     - 2,000
     - 2,000 (the ``workload`` test, sign-off run s28)
   * - alarm to refused issue
     - 4 cycles
     - 2.82 cycles
     - 2.82 cycles (the ``alarm`` test, sign-off run s28)
   * - response buffer entries to stream
     - 12 to 22 entries
     - 6, leaving 14 for backpressure at 20
     - not measured by itself; built with 22 entries, at which the
       throughput above is met
   * - bank input queue, top response queue
     - none
     - 4 and 4 (four-cycle credit loops)
     - not measured by itself; the throughput above is met
   * - die
     - about 4:3
     - 360 x 270 um
     - 328.32 x 246.24 um, 1.333 (run s30)
   * - partition utilization
     - 56%
     - width about 122 um (estimate)
     - 90.396 x 115.56 um, 56.0% placed in run r13, 57.6% routed
       (run s27)
   * - static IR drop on ``VDD``
     - 3%
     - 1.0% partition and 2.0% top
     - 0.65% partition (sign-off run s26) and 1.25% top (``VSS``
       1.48%, sign-off run s28)
   * - static IR drop on ``VDD_SNS``
     - 2%
     - 9.8 ohm from bump to sensor
     - 0.04% (sign-off run s28)
   * - scan chain length
     - 600 flops
     - 48 chains
     - 48 chains, the longest 401 flops (build f04)

``make targets-qbank`` and ``make targets-qcache`` measure the floorplan, SLVT,
sensor supply and clock tree targets that the sign-off command does not judge
on each level's final layout, and write the figures to
``build/LEVEL/reports/targets.txt``.

The testbench prints the first three as ``FIGURE latency_cycles``,
``FIGURE ops_per_kcycle`` and ``FIGURE alarm_stall_cycles`` in its workload and
alarm runs. The queue protocol and the bank pipeline are model-checked before
the bank RTL is written, as the Models document describes.
