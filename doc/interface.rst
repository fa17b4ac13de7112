Lompoc-DAE interface specification
==================================

Lompoc-DAE (top module ``lompoc_dae``) is the load-store unit of a four-core
cluster. Each core runs four harts, and each hart's program is split by the
compiler into an access strand and an execute strand. The block takes both
strands' operations from the cores, runs the access strands of all sixteen
harts against its own address registers, sends loads and stores to the L2,
and feeds each core's vector lanes with execute operations and their load
data. This document specifies what is seen at the ports of the block and of
its hardened partition (``lompoc_partition``), closely enough to verify the
block from its ports. The plan and the reasons behind it are in the block
specification.

Conventions
-----------

All ports are synchronous to ``clk`` (1.176 ns) in the functional mode. A
transfer on a valid/ready channel happens at a rising edge of ``clk`` when
valid and ready are both 1 in the cycle before it. A sender that has raised
valid keeps valid at 1 and its data unchanged until the transfer. A receiver
may change ready in any cycle. Every ready output of the block comes from a
register. Channels without a ready are noted as such below, and their sender
must obey the rule given for each.

Buses are numbered from bit 0, which is the least significant bit. Core
numbers (``N``, 0 to 3) are also the partition numbers, and a global hart
number is ``{core, hart}`` (0 to 15). Every valid and ready output is known
and 0 while the block is in reset (see `Reset`_).

A data output carries no meaning while its valid is 0, and a checker must
not compare it then. In this design the data fields of ``coreN_branch_*``,
``unit_op_*`` and ``unit_store_*`` keep the last item sent, and
``coreN_issue_*`` and ``l2_req_*`` hold an item until it is taken. After
reset every data field is unknown until its first item.

Top-level ports
---------------

Each core has its own copy of the ports below, named ``coreN_*``. They are
wired straight to the ``core_*`` ports of partition ``u_partitionN``.

.. list-table:: Core ports (for each N = 0 to 3)
   :header-rows: 1
   :widths: 30 6 6 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_op_valid``
     - in
     - 2
     - Bit ``i`` marks an operation in slot ``i`` of ``coreN_op_data``
   * - ``coreN_op_data``
     - in
     - 96
     - Slot 0 in ``[47:0]``, slot 1 in ``[95:48]``. Slot 0 is the older
   * - ``coreN_op_ready``
     - out
     - 8
     - Bit ``h`` is the execute queue of hart ``h``, bit ``4+h`` its access queue
   * - ``coreN_issue_valid``
     - out
     - 1
     - An execute operation for the lanes
   * - ``coreN_issue_op``
     - out
     - 48
     - The operation exactly as received
   * - ``coreN_issue_operand``
     - out
     - 128
     - Load data for a load-use operation, otherwise 0
   * - ``coreN_issue_ready``
     - in
     - 1
     - The lanes take the operation
   * - ``coreN_branch_valid``
     - out
     - 1
     - A branch outcome (no ready)
   * - ``coreN_branch_hart``
     - out
     - 2
     - Hart of the branch
   * - ``coreN_branch_taken``
     - out
     - 1
     - Outcome
   * - ``coreN_store_valid``
     - in
     - 1
     - Store data from the lanes
   * - ``coreN_store_hart``
     - in
     - 2
     - Hart of the store data
   * - ``coreN_store_data``
     - in
     - 128
     - The store's 16-byte line, byte ``b`` in bits ``[8b+7:8b]``
   * - ``coreN_store_ready``
     - out
     - 1
     - The block takes store data
   * - ``coreN_value_valid``
     - in
     - 1
     - A value from the lanes (no ready)
   * - ``coreN_value_hart``
     - in
     - 2
     - Hart of the value
   * - ``coreN_value_data``
     - in
     - 64
     - The value

That is 487 pins a core.

.. list-table:: L2 and control ports
   :header-rows: 1
   :widths: 30 6 6 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - A request
   * - ``l2_req_kind``
     - out
     - 2
     - 0 load, 1 store, 2 configuration read answer (3 is never sent)
   * - ``l2_req_tag``
     - out
     - 9
     - ``{core[1:0], hart[1:0], slot[4:0]}`` for a load, 0 otherwise
   * - ``l2_req_addr``
     - out
     - 36
     - Line address (byte address bits ``[39:4]``), or for an answer the
       configuration address zero-extended
   * - ``l2_req_mask``
     - out
     - 16
     - Byte enables. All ones for a load, 0 for an answer
   * - ``l2_req_data``
     - out
     - 128
     - Store data, or the answer's value in ``[63:0]`` with ``[127:64]`` zero.
       0 for a load
   * - ``l2_req_ready``
     - in
     - 1
     - The L2 takes the request
   * - ``l2_resp_valid``
     - in
     - 1
     - A response or a configuration packet
   * - ``l2_resp_kind``
     - in
     - 2
     - 0 load data, 1 configuration write, 2 configuration read, 3 reserved
   * - ``l2_resp_tag``
     - in
     - 9
     - The load's tag (kind 0). Ignored for other kinds
   * - ``l2_resp_data``
     - in
     - 128
     - Load data, or for a configuration packet the address in ``[15:0]``
       and the write value in ``[127:64]``
   * - ``l2_resp_ready``
     - out
     - 1
     - 1 in every cycle out of reset
   * - ``clk``
     - in
     - 1
     - Functional clock, 850 MHz
   * - ``scan_clk``
     - in
     - 1
     - Shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every scan flop and clock gate
   * - ``scan_in``
     - in
     - 20
     - Chain inputs
   * - ``scan_out``
     - out
     - 20
     - Chain outputs

Operation format
----------------

Every operation from a core is 48 bits wide. Bit 47 is the strand (1 access,
0 execute) and bits ``[46:45]`` the hart within the core.

Execute operations
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[44:43]``
     - Kind: 0 plain, 1 load-use, 2 store-data, 3 value
   * - ``[42:0]``
     - Payload for the lanes, passed through unchanged

The block issues the execute operations of each hart in order, one operation
a cycle for the core, and chooses among ready harts round robin. The choice
starts at hart 0 after reset and moves to one past the hart last chosen, and
the partition's choice of access operations works the same way. An
operation issues only when the condition for its kind holds.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Kind
     - Issues when
     - Operand and follow-up
   * - plain
     - always
     - Operand 0
   * - load-use
     - the line of the hart's oldest load not yet used has arrived
     - Operand is that line. Its load-data slot is freed
   * - store-data
     - the hart holds an unused store-data credit
     - Operand 0. The lanes later return the store's line on
       ``coreN_store_*``
   * - value
     - the hart's value register is free
     - Operand 0. The register is reserved at issue. The lanes later return
       one 64-bit value on ``coreN_value_*``

The ``k``-th load-use operation of a hart receives the line of the hart's
``k``-th load (LOAD or LOAD_POST). The ``k``-th store-data operation supplies
the data of the hart's ``k``-th store (STORE or STORE_POST), and the ``k``-th
value goes to the hart's ``k``-th RECV. A store-data credit is granted to a
hart when one of its stores takes a store-buffer entry, so store data never
waits for its address inside the block.

Access operations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[44:41]``
     - Opcode
   * - ``[40:38]``
     - ``rd``, destination address register
   * - ``[37:35]``
     - ``rs``, source address register
   * - ``[34:32]``
     - ``func``
   * - ``[31:0]``
     - ``imm``, sign-extended to 64 bits where it is used (``sext(imm)``)

Each hart has eight 64-bit address registers ``A[0]`` to ``A[7]``. Their
content after reset is undefined, and they are set by ALU operations, RECV or
configuration writes. The byte address of a memory operation is the low 40
bits of its 64-bit sum, and its line address is ``address[39:4]``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Action
   * - 0
     - LOAD
     - ``address = A[rs] + sext(imm)``. Load request for the line, mask all
       ones, tagged with a load-data slot of the hart
   * - 1
     - LOAD_POST
     - ``address = A[rs]``, then ``A[rs] = A[rs] + sext(imm)``. Otherwise as LOAD
   * - 2
     - STORE
     - ``address = A[rs] + sext(imm)``, size from ``func``. Store request for
       the line with the data from the lanes
   * - 3
     - STORE_POST
     - ``address = A[rs]``, then ``A[rs] = A[rs] + sext(imm)``. Otherwise as STORE
   * - 4
     - ALU
     - ``A[rd] = f(A[rs], imm)`` as in the ALU table
   * - 5
     - BRANCH
     - Compares ``A[rs]`` with ``sext(imm)`` and sends the outcome to the
       core. No register is written
   * - 6
     - RECV
     - ``A[rd]`` = the hart's next value from the lanes
   * - 7 to 15
     - reserved
     - No effect. No register write, outcome or request

.. list-table:: ALU and BRANCH functions
   :header-rows: 1
   :widths: 10 50 40

   * - func
     - ALU result
     - BRANCH taken when
   * - 0
     - ``A[rs] + sext(imm)``
     - ``A[rs] == sext(imm)``
   * - 1
     - ``A[rs] & sext(imm)``
     - ``A[rs] != sext(imm)``
   * - 2
     - ``A[rs] | sext(imm)``
     - ``A[rs] < sext(imm)``, signed
   * - 3
     - ``A[rs] ^ sext(imm)``
     - ``A[rs] >= sext(imm)``, signed
   * - 4
     - ``A[rs] << imm[5:0]``
     - ``A[rs] < sext(imm)``, unsigned
   * - 5
     - ``A[rs] >> imm[5:0]``, logical
     - ``A[rs] >= sext(imm)``, unsigned
   * - 6
     - ``{imm[31:0], A[rs][31:0]}``
     - never
   * - 7
     - ``sext(imm)``
     - always

For a store, ``func`` gives the size: 0 is 1 byte, 1 is 2 bytes, 2 is 4
bytes, 3 is 8 bytes, and 4 to 7 are the whole 16-byte line. The mask enables
``size`` bytes from ``address[3:0]`` rounded down to a multiple of the size.
Mask bit ``b`` enables byte ``b`` of the line. The block passes all 128 data
bits from the lanes unchanged, so the lanes place the data in its bytes of
the line.

.. list-table:: Store mask examples
   :header-rows: 1
   :widths: 30 15 25 30

   * - Byte address
     - func
     - ``l2_req_addr``
     - ``l2_req_mask``
   * - ``0x12346``
     - 2 (4 bytes)
     - ``0x1234``
     - ``0x00F0``
   * - ``0x0A00F``
     - 1 (2 bytes)
     - ``0x0A00``
     - ``0xC000``
   * - ``0x00007``
     - 0 (1 byte)
     - ``0x0000``
     - ``0x0080``
   * - ``0x00009``
     - 6 (line)
     - ``0x0000``
     - ``0xFFFF``

In the first row the offset 6 is rounded down to 4, so bytes 4 to 7 are
enabled.

Core channels
-------------

Operations in
~~~~~~~~~~~~~

``coreN_op_ready`` is not a handshake ready. It grants each queue a right to
receive. If ``coreN_op_ready[q]`` is 1 in a cycle, the core may send up to
two operations for queue ``q`` in that same cycle, in one slot or both, and
every operation it sends is taken at the end of that cycle. If the bit is 0,
the core sends nothing for ``q``. Operations for other queues are not
affected. When both slots carry operations of one queue, slot 0 enters the
queue first. An operation sent to a queue whose bit is 0 is a protocol error
that the block does not detect, and its behaviour after it is not specified.

The bit covers the cycle it is in and nothing later. Operations sent in cycle
``t`` go into the intake register at the end of ``t`` and into the queue at
the end of ``t+1``. The bit for ``t+1`` is settled at the end of ``t``,
before the block knows what the core sent in ``t``, so it keeps room both for
two operations in ``t`` and for two in ``t+1``.

Each execute queue holds ``EXEC_QUEUE_DEPTH`` operations (8) and each access
queue ``ACCESS_QUEUE_DEPTH`` (6). The partition computes the bit for the next
cycle as

``ready_next[q] = (count + in_intake - popping + (ready[q] ? 2 : 0) + 2 <= depth)``

where ``count`` is the queue's content now, ``in_intake`` the number of
operations for ``q`` in the intake register (they enter the queue at this
edge) and ``popping`` is 1 when the queue's head leaves in this cycle. The
rule never lets a queue overflow. As an example, take an empty execute queue
whose head cannot issue, and a core that sends it two operations in every
cycle the bit allows. The bit is 1 in cycles 0 to 3 and 0 from cycle 4 on,
and the eight operations fill the queue exactly. An access queue takes two
operations in each of cycles 0 to 2. An odd depth leaves one entry unused in
this case.

At a depth of 5 or more the rule lets one hart send and issue one execute
operation a cycle without a break, whether the core sends it one operation
every cycle or two in every cycle that the bit allows. At a depth of 4 only
the second pattern keeps that rate, and a core that sends one operation a
cycle gets two issues in three cycles, so the depth must not be set below 5.

Issue
~~~~~

``coreN_issue_*`` is a valid/ready channel from the block. ``coreN_issue_ready``
may change in any cycle, and every operation is issued exactly once. With
``coreN_issue_ready`` held at 1 the core receives up to one operation a cycle.

Branch outcomes
~~~~~~~~~~~~~~~

``coreN_branch_*`` has no ready. The core takes one outcome a cycle. Outcomes
of one hart arrive in the order of the hart's BRANCH operations.

Store data
~~~~~~~~~~

``coreN_store_*`` is a valid/ready channel into the block. The lanes return
the data of a hart's store-data operations in their issue order. Data of
different harts may interleave in any order.

Taken data goes on to the access unit under the partition's two store-bus
credits. Data that finds no credit waits in a two-entry buffer and leaves
before newer data. ``coreN_store_ready`` for the next cycle is 1 when the
number of lines waiting after this edge plus the present ready is at most 1.
With store-bus credits to spare the block takes a line every cycle.

Values
~~~~~~

``coreN_value_*`` has no ready, and the block takes a value in any cycle. The
lanes send exactly one value for each value operation, after the operation
has been issued. Because the value register is reserved at issue, a value
never finds the register busy.

Program rules
-------------

The block runs any legal program to completion, whatever the timing of the
lanes' and the L2's ready signals, as long as the lanes eventually take every
issued operation and return its data or value, and the L2 eventually takes
every request and answers every load. A hart's program is one sequence of
operations of both strands, and the core sends each strand in that order.
The program is legal when:

- Every LOAD and LOAD_POST has exactly one load-use operation, every STORE
  and STORE_POST exactly one store-data operation, and every value operation
  exactly one RECV, each pair in the same order as the others of its kind.
- In the program order each store and its store-data operation stand at one
  point, each load-use operation stands after its load, and each value
  operation stands before its RECV.
- The RECV of each value comes before the hart's next value operation in
  the program order (rule 5). At most one value of a hart is therefore in
  flight.
- The load-use operation of the hart's load ``n`` comes before its load
  ``n+32`` in the program order (the slot rule). Load ``n+32`` takes the
  load-data slot that this load-use operation frees, so at most 32 loads of
  a hart stand ahead of their load-use operations.

The rules apply to the single program order, not to each strand alone. For
example, take the execute strand ``V1, V2, D`` (two values and the data of
store ``S``) and the access strand ``S, L, R1, R2`` (a load ``L`` of the same
line as ``S`` and the two receives). ``D`` stands at ``S`` and after ``V2``,
so ``R1``, which comes after ``S``, comes after ``V2`` and the program breaks
rule 5. Inside the block ``L`` waits for ``D``, ``D`` waits behind ``V2``,
``V2`` waits for the value register, and only ``R1``, which is behind ``L``,
frees it. A legal program puts ``R1`` ahead of ``V2``, as in the access
strand ``R1, S, L, R2`` with the same execute strand.

The slot rule is needed for the same reason. Take the access strand ``L1``
to ``L33``, ``S`` and the execute strand ``D, E1``, where ``E1`` is the
load-use operation of ``L1`` and ``D`` the data of store ``S``. ``L1`` to
``L32`` take all 32 slots, and ``L33`` waits at the head of the access queue
for the slot of ``L1`` with ``S`` behind it. ``D`` waits for the store-data
credit that ``S`` would bring, and ``E1``, which would free the slot, waits
behind ``D``. ``L33`` stands before ``E1`` in the program order, so the
program breaks the slot rule. The legal order puts ``L33`` after ``E1``, as
in the access strand ``L1`` to ``L32``, ``S``, ``L33``.

The block also carries many programs that break the rules, because a memory
operation that cannot issue moves to the wait buffer and register operations
go on while the memory path holds. Nothing is guaranteed for such programs.
With more stores between ``L`` and ``R1`` the example above can fill the
wait buffer and the receive queue and stop for good, and a hart that stops
holds wait-buffer, receive-queue and store-buffer entries that other harts
need.

L2 port
-------

Requests
~~~~~~~~

The block sends at most one request a cycle. ``l2_req_valid`` and the request
fields come from registers, and ``l2_req_ready`` may change in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Kind
     - Tag
     - Address
     - Mask
     - Data
   * - 0 load
     - ``{core, hart, slot}``
     - line address
     - ``0xFFFF``
     - 0
   * - 1 store
     - 0
     - line address
     - from the size
     - the line from the lanes
   * - 2 answer
     - 0
     - configuration address
     - 0
     - value in ``[63:0]``

A tag is in use from the cycle its load enters the block's request register
until the response for it arrives. The L2 may answer loads in any order.
Stores get no response.

Responses and configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l2_resp_ready`` is 1 in every cycle out of reset, so the L2 never waits. At
most one response arrives a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Effect
   * - 0 load data
     - If the tag is in use, the line goes to slot ``tag[4:0]`` of hart
       ``tag[6:5]`` in partition ``tag[8:7]``, and the tag is free again.
       Otherwise the response is dropped and counted in ``dropped_responses``
   * - 1 configuration write
     - Writes ``data[127:64]`` to the register at ``data[15:0]``
   * - 2 configuration read
     - Sends an answer (request kind 2) with the register's value
   * - 3 reserved
     - Dropped and counted in ``dropped_responses``

Ordering at the L2 port
~~~~~~~~~~~~~~~~~~~~~~~

For the requests of one hart:

- Stores leave in program order.
- Loads leave in program order.
- A load leaves after every older store of its hart to the same line.
- A store leaves after every older load of its hart.

A load may leave ahead of an older store of its hart to another line.
Requests of different harts have no order among them. The block relies on
the L2 to keep requests to one line in the order it accepts them.

Load data reaches each hart's execute strand in the hart's program order,
whatever order the L2 answers in.

Configuration registers
-----------------------

Configuration packets arrive on the response channel and are handled in
their arrival order. Bits of a packet that a register does not use are
ignored. A write to a read-only or unused address has no effect, and a read
of a write-only or unused address answers 0.

.. list-table::
   :header-rows: 1
   :widths: 17 22 10 12 39

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0000`` to ``0x007F``
     - address registers
     - write
     - undefined
     - ``A[address[2:0]]`` of hart ``address[4:3]`` in partition
       ``address[6:5]``, all 64 bits
   * - ``0x0100``
     - ``control``
     - read, write
     - 1
     - Bit 0 enables the four counters. Other bits read 0
   * - ``0x0101``
     - ``identification``
     - read
     - ``0x4C4F4D50``
     - ASCII "LOMP"
   * - ``0x0110``
     - ``load_requests``
     - read, clear
     - 0
     - Loads that entered the request register
   * - ``0x0111``
     - ``store_requests``
     - read, clear
     - 0
     - Stores that entered the request register
   * - ``0x0112``
     - ``dropped_responses``
     - read, clear
     - 0
     - Load responses whose tag is not in use, responses of kind 3, and
       configuration reads dropped while an answer waits
   * - ``0x0113``
     - ``wait_entries``
     - read, clear
     - 0
     - Memory operations that entered the wait buffer

The counters are 32 bits wide and wrap. They count only while ``control[0]``
is 1, and a write of any value to a counter clears it. A clearing write and an
event in the same cycle leave the counter at 0. A packet or response taken at
edge ``t`` is handled in the cycle that ends at edge ``t+1``. A clear or
control write taken at ``t`` acts at ``t+1``, so a clear leaves 0 after
``t+1`` even with an event at ``t+1``, and the new control value governs
events from ``t+2``. A read taken at ``t`` answers the count after edge
``t``, and a dropped response or read counts at ``t+1``. Loads and stores
count at the edge at which they enter the request register, not at the
port's handshake. As an example of an address register
write, a packet with address ``0x004D`` and value ``0x1000`` sets ``A[5]`` of
hart 1 in partition 2 to ``0x1000``.

A configuration write to an address register takes the register write port
ahead of every access operation. A write packet taken in cycle ``t`` is
written at the end of cycle ``t+3``, so every access operation that the core
sends 4 or more cycles after the packet was taken sees the new value. Its
order against the hart's access operations already in the block that read or
write the same register is not specified, so software writes an address
register only while no access operation of its hart that uses the register
is in the block.

One answer register holds a read's answer until the answer enters the
request register, where it goes ahead of every load and store. A read is
handled in the cycle after it is taken. It is dropped and counted in
``dropped_responses`` when, in that cycle, the answer register still holds
an answer and the request register's skid entry is full. While
``l2_req_ready`` is 1, no read is dropped. The configuration master should
therefore send a read only after it has received the answer to the previous
one.
While the request channel is blocked the answer waits, and the response
channel keeps taking load data and configuration packets. Configuration
packets never hold up load data.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A load and an older store of its hart to one line
     - The load waits in the wait buffer until that store's request has
       left, and then leaves. It reads the store's bytes from the L2. The
       block never forwards store data to a load
   * - A load and an older store of its hart to different lines
     - Order free. The load may leave first
   * - A store and an older load of its hart
     - The store leaves after the load
   * - Stores of different harts to one line
     - Order free. Each byte ends with the data of the last store that the
       L2 accepted with that byte enabled
   * - Loads and stores of different harts to one line
     - Order free
   * - Two operations in one cycle for one queue
     - Both are taken, and slot 0 is the older
   * - Access operations of one hart
     - Each sees the register writes of every older operation of its hart,
       including a post-increment's base and a RECV's value
   * - The register write port (configuration write, ALU or RECV, and the
       base of a post-increment)
     - One write a cycle. A configuration write goes first. When a
       post-increment operation and an ALU or RECV both wait for the port,
       they take it in turn. Between harts, the order is round robin
   * - A configuration write and access operations of the same hart
     - Order free (see `Configuration registers`_)
   * - Store data of several partitions for the store-data write port
     - One write a cycle, round robin over partitions. No data is lost, and
       each partition's data is written in its sending order
   * - Load data on the return trunk
     - One response a cycle becomes one return a cycle to exactly one
       partition, so the trunk never waits
   * - A memory operation that waits or holds, and later ALU, BRANCH and
       RECV operations of its hart
     - Order free. Register operations go on while the memory path of the
       access unit holds, so a branch outcome or a RECV can complete before
       the L2 request of an older memory operation. Register contents are
       still those of program order
   * - Later memory operations of a hart that has an operation in the wait
       buffer
     - They wait in the receive queue (up to two already past A0 join the
       wait buffer) and leave in program order after it. Other harts' memory
       operations go on
   * - Operations of one hart filling a partition's receive queue
     - The hart is held at 6 of the 8 entries, and the other harts of the
       partition keep the rest
   * - Two receive-queue entries of one partition freed in one cycle
     - Both credits are returned, one a cycle, each with its hart
   * - A response taken at the edge at which a new load with its tag enters
       the request register (the cycle before that load can first be on
       ``l2_req_valid``)
     - Dropped and counted. The tag stays in use for the new load
   * - A configuration read while the request channel is blocked
     - The answer waits. Responses are still taken, and a further read while
       the answer register is full and the skid entry holds a request is
       dropped and counted
   * - A response whose tag is not in use
     - Dropped and counted, also in the first cycle after reset

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk``. The block registers it
once at the port and once more in every partition and in the top logic, so
every part of the block enters and leaves reset at the same edge, two edges
after the port. Below, ``n`` is the first edge at which ``rst_n`` is sampled
low and ``m`` the first at which it is sampled high again. ``rst_n`` must
stay low for at least three edges (``n``, ``n+1`` and ``n+2``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - The block's state takes its reset values
     - ``n+2``
   * - ``l2_resp_ready`` is 0
     - in the cycles after ``n+1`` to ``m``
   * - Every other valid and ready output is 0
     - in the cycles after ``n+2`` to ``m+1``
   * - First ordinary edge of the block
     - ``m+2``
   * - First response taken on ``l2_resp_*``
     - ``m+2``
   * - Every ``coreN_op_ready`` bit is 1, and operations sent in that cycle
       are taken
     - 1 after ``m+2``, taken at ``m+3``
   * - First transfer on any other channel
     - ``m+3`` at the earliest

``l2_resp_ready`` is the top's registered reset itself, which is why it
falls and rises one edge before the other outputs.

After reset every queue, slot, credit, store-buffer and wait-buffer entry,
value register and tag is free, no answer is pending, ``control`` is 1 and
the counters are 0. Address registers are not reset and keep their content
through a reset, and their content after power-up is undefined. The
memories inside the block keep no defined content.

The block has one clock domain in each mode, so a reset of ``clk``'s domain
resets the whole block. It is the cluster's reset of the load-store path. The
cluster resets the cores' execute side and the L2's side of the port in the
same cycle as it lowers ``rst_n``, and the L2 sends no response for a request
that it accepted before the reset. A reset in mid-traffic therefore discards
everything in flight inside the block: operations in the queues, load data,
stores still in the store buffer (they never reach the L2), values, and any
transfer that completes between edge ``n`` and edge ``n+2``. A configuration
write taken before edge ``n`` is still written. A load of a line
after the reset returns what the L2 holds, which need not include a store
that was lost in this way. A request that is offered on ``l2_req_*`` but not
yet taken is withdrawn. A stray response that still arrives after the reset
names no tag in use, so it is dropped and counted.

The block's own state needs only one edge of reset. Every register with a
reset value takes it in a single edge, and a pulse of one edge clears the
block as completely as a longer one. The three edges are what the cluster
must give, because the block acts on ``rst_n`` two edges late. Until edge
``n+2`` its outputs still carry traffic from before the reset, such as an
issued operation, a branch outcome or a load request. With three edges the
cores' execute side and the L2's side, which are reset by the same signal,
are still in reset when the block's state clears, and they never take such
an item. With a shorter pulse a core that has left reset can take an
operation issued before it, and the L2 can take a load request whose
response may later meet a new load with the same tag.

Partition ports
---------------

``lompoc_partition`` has the core ports above without the core number
(``core_*``), on its north edge in that table's order, and the ports below on
its south edge. Every partition port except the clock and scan pins goes to
or comes from a register just inside the boundary. The one exception is
``core_issue_ready``, which drives the enable of a two-entry skid buffer.
``scan_en`` drives the clock gates' test enables directly, and the chain
pins join the scan flops once the chains are stitched. Every bus between a
partition and the access unit is registered at both ends, with no logic
between.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``unit_op_valid``
     - out
     - 1
     - An access operation, sent only against an operation credit
   * - ``unit_op_hart``
     - out
     - 2
     - Hart
   * - ``unit_op_code``
     - out
     - 4
     - Opcode
   * - ``unit_op_rd``
     - out
     - 3
     - ``rd``
   * - ``unit_op_rs``
     - out
     - 3
     - ``rs``
   * - ``unit_op_func``
     - out
     - 3
     - ``func``
   * - ``unit_op_slot``
     - out
     - 5
     - Load-data slot for LOAD and LOAD_POST, otherwise 0
   * - ``unit_op_payload``
     - out
     - 64
     - The value for RECV, ``sext(imm)`` for every other opcode
   * - ``unit_op_credit``
     - in
     - 1
     - One operation credit returned
   * - ``unit_op_credit_hart``
     - in
     - 2
     - Hart whose receive-queue entry was freed
   * - ``unit_store_valid``
     - out
     - 1
     - Store data, sent only against a store-bus credit
   * - ``unit_store_index``
     - out
     - 5
     - Store-buffer entry of the data
   * - ``unit_store_data``
     - out
     - 128
     - The line from the lanes
   * - ``unit_store_bus_credit``
     - in
     - 1
     - One store-bus credit returned
   * - ``unit_store_credit_valid``
     - in
     - 1
     - A store-data credit
   * - ``unit_store_credit_hart``
     - in
     - 2
     - Hart of the credit
   * - ``unit_store_credit_index``
     - in
     - 5
     - Store-buffer entry of the credit
   * - ``unit_return_valid``
     - in
     - 1
     - Load data for this partition
   * - ``unit_return_hart``
     - in
     - 2
     - Hart, common to the two partitions on one side of the strip
   * - ``unit_return_slot``
     - in
     - 5
     - Slot, common to the two
   * - ``unit_return_data``
     - in
     - 128
     - Line, common to the two
   * - ``unit_branch_valid``
     - in
     - 1
     - A branch outcome
   * - ``unit_branch_hart``
     - in
     - 2
     - Hart
   * - ``unit_branch_taken``
     - in
     - 1
     - Outcome
   * - ``clk``
     - in
     - 1
     - Clock from the top's clock mux
   * - ``rst_n``
     - in
     - 1
     - The top's registered ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``
     - in
     - 4
     - Chain inputs (``scan_in[4N+3:4N]`` of the block)
   * - ``scan_out``
     - out
     - 4
     - Chain outputs (``scan_out[4N+3:4N]`` of the block)

The south channels have no ready. Each ``*_valid`` and each credit is a
one-cycle pulse that stands for one item, and each side sends at most one
item a cycle on each channel.

- After reset the partition holds 8 operation credits (``RECEIVE_DEPTH``, the
  depth of its receive queue in the access unit) and 2 store-bus credits (its
  two store-data receive registers). It also counts, for each hart, the
  operations that it has sent and that have not come back as credits. It
  sends an operation of hart ``h`` only while that count is below 6
  (``RECEIVE_HART_LIMIT``) and the total is below 8.
- The access unit returns one operation credit, with its hart on
  ``unit_op_credit_hart``, for every entry that leaves its receive queue, and
  one store-bus credit for every receive register that it empties. It can
  free two entries of one partition in one cycle. It then returns one credit
  in that cycle and keeps the other in a pending count for its hart, and
  pending credits go out one a cycle, round robin over harts.
- A LOAD or LOAD_POST leaves the partition only with a free load-data slot of
  its hart, which it takes. Slots are taken in order from slot 0 after reset,
  32 a hart. A RECV leaves only when the hart's value has arrived, and
  carries it.
- The access unit sends a store-data credit ``{hart, index}`` when a store
  takes a store-buffer entry. The partition attaches the index of the
  hart's oldest issued store-data operation whose data has not come to each
  line of store data from the lanes.
- ``unit_return_valid`` is the partition's own registered valid. Hart, slot
  and data are common to the two partitions on one side, and a partition
  ignores them while its valid is 0.

Latencies
---------

The tables give the latencies without stalls, counted from the cycle in
which an input is on the pins to the cycle in which the output is. The
access unit's inputs are the partitions' ``unit_*`` outputs, so the two
tables add up along a path. A core's load operation, for example, reaches
``l2_req_valid`` 8 cycles after it was on ``coreN_op_*``.

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 45 15

   * - From
     - To
     - Cycles
   * - ``core_op_*``
     - ``core_issue_valid`` of a plain operation
     - 4
   * - ``core_op_*``
     - ``unit_op_valid``
     - 3
   * - ``unit_return_valid``
     - head slot readable
     - 2
   * - ``unit_return_valid``
     - its line on ``core_issue_operand``
     - 4
   * - Choice of a load-use operation for issue
     - its slot reusable
     - 1
   * - Choice of a load-use operation for issue
     - a load waiting for that slot on ``unit_op_*``
     - 2
   * - ``unit_branch_*``
     - ``core_branch_*``
     - 2
   * - ``unit_op_credit``
     - the operation that it lets go on ``unit_op_valid``
     - 2
   * - ``core_value_valid``
     - the RECV that carries the value on ``unit_op_valid``
     - 3
   * - ``unit_store_bus_credit``
     - a waiting line on ``unit_store_valid``
     - 3
   * - ``unit_store_credit_valid``
     - its store-data operation on ``core_issue_valid``
     - 4

.. list-table:: Access unit
   :header-rows: 1
   :widths: 40 45 15

   * - From
     - To
     - Cycles
   * - ``unit_op_*`` of a load
     - ``l2_req_valid``
     - 5
   * - ``unit_op_*``
     - A0
     - 2
   * - A0
     - ``l2_req_valid`` of a load
     - 3
   * - A0
     - branch outcome on ``unit_branch_*``
     - 2
   * - A0
     - the operation credit on ``unit_op_credit``
     - 2
   * - A store in A2
     - its store-data credit on ``unit_store_credit_*``
     - 1
   * - Store data on ``unit_store_*``
     - the store on ``l2_req_valid``
     - 4 or more
   * - ``l2_resp_valid`` of a load
     - ``unit_return_valid``
     - 2
   * - ``l2_resp_valid`` of a configuration read
     - the answer on ``l2_req_valid``
     - 3

Stores of one hart reach ``l2_req_*`` at most one every two cycles, and
stores of different harts can follow each other every cycle.

Rates and bounds
----------------

The figures below hold with the L2 answering every load 14 cycles after
taking it, ``l2_req_ready`` and every ``coreN_issue_ready`` held at 1, no
configuration packets, and the lanes returning store data and values within
a few cycles. They are measured from the ports.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Requirement
   * - All sixteen harts stream loads, each with its load-use operation
     - At least 0.99 load requests and 0.99 returns a cycle in steady state
   * - One hart alone streams execute operations (``EXEC_QUEUE_DEPTH`` 8)
     - One operation issued every cycle in steady state
   * - The same, with the core sending the hart exactly one operation a cycle
     - One operation issued every cycle in steady state
   * - One hart alone streams loads with their load-use operations
     - One load request a cycle in steady state
   * - Three cores stream post-increment loads while a RECV of the fourth
       core waits for its value, followed by a BRANCH on the received register
     - The branch outcome reaches the core at most 64 cycles after the value
       was taken on ``coreN_value_*``
   * - Fifteen harts stream loads and one hart stores (no other store in the
       block)
     - The store is on ``l2_req_*`` at most 40 cycles after its data was
       taken on ``coreN_store_*``
   * - One hart loads, modifies and stores 8-byte words in turn, two to a
       line, while the other fifteen harts stream loads
     - The other harts together send at least 0.9 load requests a cycle
