Lompoc-DAE block specification
==============================

Lompoc-DAE is the load-store unit of the accelerator's four-core cluster. The
chip has 64 clusters and 1,024 harts, and every cluster has one instance of
the block. Each core runs four harts, and the compiler splits every hart's
program into an access strand, which computes addresses and issues memory
operations, and an execute strand, which consumes the loaded data. The scheme
is the decoupled access/execute organisation described in "Energy-Efficient
Latency Tolerance for 1000-Core Data Parallel Processors with Decoupled
Strands", chapter 3, section 3.4.

The block has four identical partitions, one per core, and a single access
unit in the top level. A partition takes its core's decoded operations, keeps
the execute strands' operations and their load data, and feeds the core's
vector lanes. The access unit runs the access strands of all sixteen harts,
checks each load against the older stores of its hart, and owns the 128-bit
L2 port. The block sustains one load request and one returned line a cycle
at 850 MHz (1.176 ns) at SS, 0.63 V and 100 C with OCV, in ASAP7, with about
121,000 placed cells and 13 register-file macros.

What is seen at the ports is specified in the interface specification, and
what chip integration needs is in the integration notes.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 15 22 33 30

   * - Level
     - Module
     - Sign-off configuration
     - Instances
   * - partition
     - ``lompoc_partition``
     - ``signoff/lompoc_partition.toml``
     - ``u_partition0`` to ``u_partition3``, one hardened macro placed four times
   * - top
     - ``lompoc_dae``
     - ``signoff/lompoc_dae.toml``
     - the block

The partition is instantiated without parameter overrides. Its sizing
parameter ``EXEC_QUEUE_DEPTH`` may be 4 to 8, and the rule is to take the
value that brings the partition nearest 26,000 cells. We synthesized the
partition at each depth with the partition flow on the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``EXEC_QUEUE_DEPTH``
     - Cells after synthesis
   * - 4
     - 19,959
   * - 5
     - 20,902
   * - 6
     - 21,547
   * - 7
     - 22,902
   * - 8
     - 24,037

No depth reaches 26,000, so ``EXEC_QUEUE_DEPTH`` is 8, the default of the
RTL and of the flow. A depth of 4 would be ruled out in any case. The
``op_ready`` rule keeps room for two operations in the present cycle and two
in the next, so at depth 4 a hart that the core feeds one operation a cycle
issues only two operations in three cycles. The rule therefore chooses among
5 to 8. We ran the ``exec_rate`` bench run on copies of the RTL with each
default, telling the bench the depth with ``+exec_queue_depth``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``EXEC_QUEUE_DEPTH``
     - Issues a cycle, one operation sent a cycle
     - Issues a cycle, two sent whenever allowed
     - Operations taken behind a waiting head
   * - 4
     - 0.668
     - 1.000
     - 4
   * - 5
     - 1.000
     - 1.000
     - 4
   * - 6
     - 1.000
     - 1.000
     - 6
   * - 7
     - 1.000
     - 1.000
     - 6
   * - 8
     - 1.000
     - 1.000
     - 8

The run fails at depth 4 on the first figure and passes at 5 to 8.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - top port ``clk``, partition port ``clk``
     - 1.176 ns
     - ``func``
   * - ``scan_clk``
     - top port ``scan_clk``. At the partition it is defined on ``clk``
     - 10.0 ns
     - ``shift``

In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are
1, and the clock mux at the top (wrapper ``clock_mux``, select
``scan_mode``) passes ``scan_clk`` to every register, macro and partition
clock pin. Each mode therefore has exactly one clock, and the block has no
clock-domain crossing. Capture at speed is not a mode of this block. The
specification's uncertainties are 35 ps for setup and 10 ps for hold in both
modes. Setup is signed off at SS and hold also at FF.

The constraints have a third mode, ``flow``, used only by the implementation
flow. It is ``func`` with ``scan_en`` left free, so that hold repair also
sees the paths from ``scan_en`` and the scan inputs, which ``func`` holds
constant.

The kit has no two-input clock mux, so ``clock_mux`` is an ``INVx2`` and an
``AO22x2`` with no glitch protection. ``scan_mode`` must therefore change
only while both clocks are stopped.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and the cluster
synchronizes it. The top registers it once at the port (``rst_n_port_q``).
That register drives every partition's ``rst_n`` pin, where the partition
registers it again (``rst_n_q``), and the top logic registers it again too
(its own ``rst_n_q``). The whole block's state therefore takes its reset
values at the second edge after the port samples the change, and leaves
reset together. The one output that follows a registered reset directly is
``l2_resp_ready``, which is the top's ``rst_n_q`` and so moves one edge
earlier than the other valid and ready outputs.

No flip-flop has an asynchronous reset, because ASAP7's scan flops have
none, and registers that hold only data have no reset. A clock gate that
feeds registers with a reset value has the registered reset in its enable,
or those registers would get no edge during reset. Address registers are not
reset and keep their content through a reset. The exact timing and what a
reset does to traffic are in the interface specification.

Units
-----

.. list-table:: Partition
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``op_intake``
     - Registers both operation slots and steers each operation by strand and hart
   * - ``exec_queue`` (4)
     - In-order execute queue of a hart, ``EXEC_QUEUE_DEPTH`` (8) entries, two pushes and one pop a
       cycle. Entries keep bits ``[44:0]``, and the issued operation is rebuilt identical to the one
       received
   * - ``access_queue`` (4)
     - In-order access queue of a hart, 6 entries
   * - ``access_sender``
     - Sends one access operation a cycle to the access unit under credits, round robin over harts.
       A load takes its load-data slot here, and a RECV waits here for its value
   * - ``load_data_queue``
     - 32 slots of 128 bits a hart in two ``fakeregfile_128x64`` (low and high half, address
       ``{hart, slot}``), with allocation and head pointers and pending and filled bits
   * - ``exec_issue``
     - Issues one operation a cycle, round robin over harts whose head can issue. Reads the head slot
       for a load-use operation and drives the lanes through a register and a two-entry skid buffer
   * - ``store_forward``
     - Takes store data from the lanes, attaches its store-buffer index and sends it to the access
       unit. Each hart keeps a list of up to 24 credited indices
   * - ``value_hold``
     - One 64-bit value register a hart (free, reserved, full) for the hart's next RECV
   * - ``branch_forward``
     - Registers branch outcomes from the access unit and passes them to the core

.. list-table:: Access unit (top level)
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``access_receive`` (4)
     - Receive queue of 8 entries for one partition's operations, at most 6 of them from one hart.
       Each hart's entries form a list in arrival order, and the head of each hart is offered to A0.
       Every entry that leaves returns a credit that names its hart
   * - ``access_select``
     - A0: picks at most one memory operation (M slot) and one register operation (W slot), never two of
       one hart, round robin over partitions and over harts inside each
   * - ``address_regfile``
     - 16 harts x 8 registers x 64 bits in two ``fakeregfile_128x64`` written together. Copy A is read
       for the M slot and copy B for ALU and BRANCH, with a bypass of the previous cycle's write
   * - ``access_pipe``
     - A1: one 64-bit adder for both the address and the new base, ALU, branch compare and the
       register write. A2: store check and issue
   * - ``wait_buffer``
     - Four entries for memory operations that cannot issue in A2, in order for each hart
   * - ``store_buffer``
     - 24 entries (hart, line address, byte mask, data present, age). Data in three
       ``fakeregfile_32x46`` at the entry's index, bits ``[45:0]``, ``[91:46]`` and ``[127:92]``
       (the last 10 bits unused and written 0)
   * - ``l2_interface``
     - Request register with a two-entry skid buffer, response register, 512 outstanding-tag bits and
       the return trunk to the partitions
   * - ``config_block``
     - Configuration packets, the control register and the four event counters

The access pipeline
~~~~~~~~~~~~~~~~~~~

A0 picks the operations and presents the register read addresses. A1 reads
the registers, applies the bypass, computes the address, the new base, the
ALU result or the branch outcome, and writes the single register write port
at its end. Branch outcomes and RECV are complete in A1. A memory operation
reaches A2 two cycles after A0, where its line address is compared with
every valid store-buffer entry of its hart in the same cycle that decides
its issue.

**Selection in A0.** The candidates are the oldest operation of each hart in
each receive queue. Each slot keeps a partition pointer, and a hart pointer
for every partition, and a pointer moves to one past the winner only when it
grants. A hart that has any operation in the wait buffer at the start of the
cycle offers no memory operation, so a hart whose load waits keeps its later
memory operations in its receive queue and leaves the wait buffer to other
harts. A memory operation of that hart that is already in A1 or A2 still
follows it into the wait buffer, so one hart can hold up to three entries.

**The register write port.** The port is written at the end of A1 by a
configuration write, by an ALU or RECV, or with the base of a post-increment
operation. A pending configuration write takes it, and no post-increment
or writing register operation is picked in that cycle. When the memory pick
is a post-increment and the register pick an ALU or RECV, a turn bit decides.
The slot without the turn issues nothing in that cycle and its pointer stays.
The turn starts with register operations after reset, passes to register
operations after a post-increment is granted, and to post-increments after a
writing register operation is granted. In a cycle that follows a held cycle
the writing register operation wins, and the turn passes to post-increments.

**A1.** Copy A is read for the memory operation's ``rs`` and copy B for ALU
and BRANCH. A read of the register written at the end of the previous cycle
takes the written value. One 64-bit adder gives both the address (its low 40
bits) and the new base. A post-increment writes its base exactly once, in
its first A1 cycle, even when a hold then keeps it in A1. The write port is
settled in A0 for that cycle.

**A2.** An operation counts as having an older operation of its hart
waiting even when the hart's last waiting operation leaves the wait buffer
in the same cycle.

- A load with no match and nothing older of its hart waiting takes the
  request register with the tag ``{partition, hart, slot}``.
- A load with a match, or with an older operation waiting, goes to the wait
  buffer. It records the entries it matched, without the entry that drains
  in that cycle and with the entry that a waiting store of its hart and line
  takes in that cycle.
- A store with a free store-buffer entry and nothing older waiting takes the
  lowest free entry and sends its store-data credit ``{hart, index}`` to its
  partition. At most one entry is allocated a cycle, and a store leaving the
  wait buffer goes first, in which case the store in A2 goes to the wait
  buffer.
- A store that finds the buffer full, or has an older operation waiting,
  goes to the wait buffer.

**Holds.** The operation in A2 cannot move when it needs the wait buffer and
the buffer held four entries at the start of the cycle, or when it is a load
that cannot take the request register. Then only the memory path holds. No
new memory operation is picked, and the memory operations in A1 and A2 stay.
Register operations are still picked and complete in A1, so a later ALU,
BRANCH or RECV of a hart can pass its held memory operation. The register
slot sees the hold only through the turn, one cycle late, so at worst one
cycle passes in which neither slot issues.

**Wait buffer.** Entries stay in arrival order, and only a hart's oldest
waiting operation may leave. In one cycle one load and one store can leave,
the oldest eligible of each. A waiting load leaves for the request register
when none of the entries it matched is valid. Its matched set covers every
store of its hart and line in the buffer, so when a waiting store of the
same hart and line takes an entry, the younger waiting loads add that entry.
A waiting store leaves when an entry is free.

**Store buffer.** Store data arrives from each partition as ``{index,
data}`` into the first of two receive registers, and passes to the second
when it cannot be written at once. The data macros take one write a cycle,
round robin over partitions and the older register first, and the write
sets the entry's data present. The store-bus credit goes back in the cycle
after the write. An entry can drain when it is its hart's oldest, its data
is present and it is not already being drained. Urgent entries go first: an
entry that a waiting load waits on, or one whose data has been present for
16 cycles. Urgency is registered and takes effect one cycle later. Among
entries of equal urgency the choice is round robin by index, starting after
the last entry read. A drain takes one cycle to read the macros and one to
load the request register, and the entry is free once its request is in the
request register. One hart's stores therefore drain at most one every two
cycles, and stores of different harts interleave at one a cycle.

**Request register.** It is loaded in this order of priority:

1. A configuration read answer.
2. A drain that a waiting load waits on, any drain while the store buffer
   held more than 20 entries at the start of the cycle, or a store whose
   data has been present for 16 cycles.
3. An operation leaving the wait buffer.
4. The load in A2.
5. An ordinary drain.

Flow control and ordering
-------------------------

1. Each partition gives its core one ready bit per queue, so a full queue
   never stops another hart or strand.
2. A load takes a free slot of its hart's load-data queue before it leaves
   the partition, and the slot is its L2 tag ``{core, hart, slot}``. Every
   response has a place, so ``l2_resp_ready`` is 1 whenever the block is out
   of reset.
3. Access operations cross to the access unit under credits. Each
   partition's receive queue holds 8 operations, and the partition sends an
   operation of hart ``h`` only while ``h`` has fewer than 6 there
   (``RECEIVE_HART_LIMIT``), so a hart whose memory operations wait leaves
   room for the other three. Each credit names the hart of the freed entry.
   The access unit can free two entries of one partition in a cycle (one a
   slot), returns at most one credit a cycle to each partition and keeps the
   rest in a pending count for each hart. Every bus between a partition and
   the access unit is registered at both ends. Every output of either level
   comes from a register and every input goes to one, except that a ready
   input drives the enable of a two-entry skid buffer.
4. A store sends its store-data credit when it takes its entry. The execute
   side issues store data only against such a credit, so store data never
   waits for its address. The store-data bus has its own credits (two
   receive registers a partition) because the four partitions share the
   data macros' one write port.
5. A value-producing operation issues only when its hart's value register is
   free, and reserves it. The RECV stays at the head of its access queue
   until the value is there and then carries it, which frees the register.
6. A load never passes an older store of its hart to the same line, and a
   hart's stores reach the L2 in program order. The L2 keeps requests to one
   line in the order it accepts them.
7. At most one configuration read is outstanding, and its answer goes out on
   the request channel.
8. A response whose tag names no load outstanding before the edge at which
   the response is taken is dropped and counted.
9. The return trunk carries hart, slot and data, common to the two
   partitions on each side, with a separate registered valid for each
   partition.

Every blocking condition above waits only for work that is older in its
hart's program order, as long as the program keeps the program rules of the
interface specification. Those rules treat a hart's two strands as views of
one program order, in which a store's address and data operations stand at
one point, each load-use operation stands after its load and each value
operation stands before its RECV. Rule 5 then needs
each RECV to come before the hart's next value operation, which keeps the
value hand-off inside the argument. The slot rule needs the load-use
operation of each load to come before the hart's load 32 places later, which
keeps a load that waits for a slot inside it too. The block is deadlock-free for programs
that keep the rules. The wait buffer and the register path that a held
memory path does not stop carry many programs that break them, but nothing
is guaranteed for those.

Latency of a load-data slot
---------------------------

A slot is taken when the load leaves the partition and is free again when
the load-use operation that consumes it issues. To keep a hart streaming one
load a cycle, the hart needs as many slots as the loop takes cycles. The
figures are those of the RTL without contention.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Load-use issue to a reusable slot
     - 1
   * - Reusable slot to the waiting load on ``unit_op_*``
     - 1
   * - ``unit_op_*`` to ``l2_req_valid``
     - 5
   * - L2 hit
     - 14
   * - ``l2_resp_valid`` to ``unit_return_valid``
     - 2
   * - ``unit_return_valid`` to a readable head slot
     - 2
   * - Total
     - 25

The loop fits in 32 slots with 7 to spare for contention in A0 and at the
request register. The specification allows five cycles each from an L2
response to a readable entry and from an execute pop to a reusable slot, and
the RTL takes 4 and 1. The loop also needs the hart's execute queue to take
one operation a cycle, which is why ``op_ready`` counts the operations in
the intake register and the pop of the same cycle.

A hart can have all 32 slots in use, and its next load then waits at the
head of its access queue with everything behind it. Only the load-use
operation of the hart's oldest load frees a slot, so that operation must not
depend on anything behind the waiting load. The slot rule of the interface
specification places it ahead of the load in program order. The
``exec_rate`` run has a hart whose 32 loads are all out before its first
load-use operation can issue, because a store behind the loads brings the
credit for a store-data operation ahead of it.

Floorplan
---------

The outline is fixed at RTL freeze from the measured partition area. The
floorplan scripts snap every size to the site, row and track grids.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Core, 16 strap pitches of 5.4 um by 330 rows of 0.27 um
     - 86.4 x 89.1 um, 7,698 um\ :sup:`2`
   * - Die, core inset 1.08 um on every side
     - 88.56 x 91.26 um
   * - Standard cells after placement (5,018 of them scan flops of 0.36 um\ :sup:`2`)
     - 23,689, 3,552 um\ :sup:`2`
   * - Two ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 562 um\ :sup:`2`
   * - Tap cells
     - 32 um\ :sup:`2`
   * - Utilization (cells, taps and macros over the core)
     - 53.9%

The core was sized for 54% from the synthesized netlist at depth 8, and the
placed partition lands at 53.9%. Scan flops take half the cell area, so the
count of flops, not of gates, sets the outline. The width is a whole number
of strap pitches so that both macros sit between the straps in the same
way.

The two load-data macros stand at mid-height against the west and east
edges. Their pins are all on one long side, so the west macro is mirrored
(MY) and both face the issue logic in the middle. The core pins run across
the north edge on M5 in the order of the interface specification's core
table, bit 0 first, on every third track. The ``unit_*`` pins sit in the
middle of the south edge on M5 on either side of ``clk``, which is at the
edge's midpoint. The outputs to the access unit are on its west side, and
the credits, returns, branches, reset and scan on its east side. Routing
uses M1 to M6.

Die, strip and channels
~~~~~~~~~~~~~~~~~~~~~~~

The four partitions sit in a row along the north edge, all R0, with the
access unit in a strip along the south edge. The strip height is set by its
wiring. About 600 wires reach the access unit from each side: two
partitions' own buses of 236 wires each (operation bus and credit 88, store
data, bus credit and store-data credit 143, branch 4, return valid 1) and the
135-wire return trunk. Beside a register-file copy, which is 33.6 um tall and
blocks M4, a 50 um strip offers 342 M4 tracks below it and 781 M6 tracks
across it, about 670 after the M6 straps. The crossing then needs about 60%
of the tracks, or about 80% with three quarters of them usable. In the
first placements that was not enough: global routing overflowed where the
outer buses and the return trunk cross address-register copy B (266
overflows, 211 on M6), so the strip was raised to 56 um, which routes with
no overflow. Detailed routing then found the rows above the copies short of
tracks: T10's route used 60 to 74% of all M4 and M6 tracks there, where the
M5 straps' via stacks block two to four of every eleven M4 tracks, and its
router's first pass left 23,111 violations. The strip is now 64 um, as tall
as an outline of 2.3 to 1 allows, which took a sixth of the violations off
the router's first pass (T12: 19,262) and 4% off global routing's wire length. The top routes on M1 to M7, and these buses
run along the strip on M4 and M6 because the partitions below use M1 to M6
and the cluster keeps a third of M7.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Strip, above a 0.54 um core margin
     - 65.34 um, plus a 1.08 um row halo below the partitions
   * - Partitions' lower edge (rounded up to 2.16 um)
     - 66.96 um
   * - North band for the top's port buffers
     - 4.32 um
   * - Die height (66.96 + 91.26 + 4.32)
     - 162.54 um
   * - Channels between partitions (6 um rounded up to the 0.144 um pin grid)
     - 6.048 um, no rows
   * - Side margins, half a channel
     - 3.024 um
   * - Partition pitch (88.56 + 6.048)
     - 94.608 um
   * - Die width (four partition pitches)
     - 378.432 um, 2.33 times the height

The channels hold no cells, within the specification's limit of 12 um. We
keep them at about 6 um rather than closing them, so that each partition's
edge pins and shapes stay clear of its neighbour and the die remains exactly
four partition pitches wide. The strip's cells fill only part of it and
gather in its middle.

The L2 port, the clocks, the reset and the scan ports sit at the centre of
the south edge, with the request side to the west and the response side to
the east. The store-data macros flank these pins at the south edge, and the
address-register copies stand one logic column further out, the west ones
mirrored, so that every macro faces the logic between them. The copies draw
the most current and are kept out from under the cluster's M7 bands, where
the top draws no M7 strap; each moves outward until it clears them (see
Power grid and IR drop). The clock mux
is fixed at the middle of the strip on the die's centre line.

M7 bands
~~~~~~~~

The cluster keeps a third of the M7 tracks over the whole block for its own
core-to-L2 wiring. We give it eight vertical bands over the full die height,
one in the middle third of each eighth of the die width (a 47.304 um period,
bands 15.768 um wide). M7 has a 0.064 um pitch, so each band holds about 246
tracks and the eight about 1,970 of 5,913 (33%). Two periods make one
partition pitch, so every partition sees the same two bands above it. The
top routes signals and its M7 power straps only outside the bands, and the
block's abstract keeps the bands free.

Clock tree
----------

The partition's tree is built in its own run from ``clk`` at the middle of
its south edge, with the load-data macros' clock pins on the register tree.
At the top, ``clock_mux`` stands at the centre of the strip, and a balanced
trunk with buffers of equal count and wire length reaches the four partition
clock pins, which lie about 47.3 um and 141.9 um on either side of the
centre. The top's registers and macros get a tree whose latency matches the
trunk plus the partition's own insertion delay, so that the registers at
both ends of a partition-to-unit bus see the clock within 30 ps of each
other. The macros' clock pins hang on the register tree, not on a tree of
their own. Flat timing across both levels is the judge. Clock buffers are
LVT. The tree builder's upper nets keep its double-spacing rule, and the nets
behind the clock gates route at the default rule, in both routes alike.

Wide registers with an enable use the ``clock_gate`` wrapper
(``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``. Each input valid
of the partition goes to its own flop and also to the enable of its data
register's clock gate.

Scan
----

Flip-flops are mapped to ``DFFHQN`` and swapped to ``SDFH`` scan flops after
floorplanning. Each partition has four chains and the top logic four more,
stitched by location after placement, which gives the block 20 chains.
Chains ``4N`` to ``4N+3`` run through partition ``N`` and chains 16 to 19
through the top logic. With 5,018 flops a partition and about 8,500 in the
top logic, a partition chain holds about 1,250 flops and a top chain about
2,100, so one load of the chains takes about 21 us at 100 MHz. ``SDFHx1``
has only an inverted output, so a chain may invert its data, and the chain
list handed over with the netlist records each chain's order. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0 until the chains are
stitched, and ``scan_en`` drives the clock gates' test enables directly.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - partition
     - M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um, both on a 5.4 um pitch,
       pins on M6. The load-data macros' M4 rails join the M5 straps that cross them
   * - top
     - The same rails and M5 and M6 straps in the strip and the north band, M7 straps of 0.544 um
       over the whole die outside the cluster's bands (seven pairs in each band period, about
       3.9 um apart), and a mesh of 1.6 um straps on M8 and M9, a strap of each rail every 5.2 um
       at the kit's 1.0 um spacing for wide metal. The register files' M4 rails join M5 straps of
       0.216 um every 1.08 um that cross them

The feed points are the cluster's bump sites. Each rail has a bump every
50 um in both directions, and each bump is a 16 um pad over the M9 straps.
The drop analysis feeds each rail at points along the straps under each pad,
because one point a bump overstates the drop of a thin M9.

The specification allows 3% static drop on each rail, and the drops of the
two levels add. The partition gets 1.0%, measured from its M6 pins, and the
top 2.0%, from the feed points to the partitions' pins and the strip's cells.
The partition is fed over its whole area by the M7 straps above it, so its
own drop is small. The top carries the whole block's current through M9 to
M7, so it gets the larger share. For the analysis each ``fakeregfile_128x64``
draws 2.0 mW and each ``fakeregfile_32x46`` 1.0 mW, and the logic's power
comes from the activity of the workload bench run. At the expected 1.5
W/mm\ :sup:`2` we estimated about 2.5% at the top with one feed point a bump,
and about 1.3% with points along the straps under the pad, against the
top's 2.0%.

Sign-off adds the figures above to each register file's own Liberty power,
so its analysis draws 6.7 mW for each ``fakeregfile_128x64`` and 5.7 mW for
each ``fakeregfile_32x46``: 30 mW in five macros at the strip's south edge,
more than the strip's logic. The first measured top (T10, a strap of each
rail every 8 um on M8 and M9, three M7 pairs a band period, and both
register-file copies under a cluster band, where the top may draw no M7)
dropped 3.28% on VDD and 4.31% on VSS at those macros. The grid in the table
and the copies' place outside the bands (see Die, strip and channels) follow from the
flow's own estimate on T10's placed top (``make -C flow/top ir-probe``),
which reproduces sign-off's 4.31% within 0.01 points: 1.36% on VDD and 1.85%
on VSS with the new grid and the copies moved, of which the denser M8/M9
mesh gives most and the copies' move the rest.

Size and threshold voltages
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 16 18 16

   * - Level
     - Estimate
     - After synthesis
     - Placed
     - Macros
     - Locked cell count
   * - partition
     - 26,000 cells
     - 24,035 cells (B14)
     - 29,979 cells (B14)
     - 2 x 128x64
     - 52,000
   * - top logic
     - 34,500 cells (first 17,000)
     - 34,265 cells (T28)
     - 45,383 cells (T28)
     - 2 x 128x64, 3 x 32x46
     - 34,000
   * - block
     - 121,000 cells
     - 130,405 cells
     - 165,299 cells
     - 13
     -

Cell counts are standard cells without macros, taps, fill and decap. The
block's figures are the top's plus four times the partition's. Sign-off's
size check holds the synthesized cells of a level to 1.5 times its locked
count. The partition is synthesized at ``EXEC_QUEUE_DEPTH`` 8, the depth
nearest its estimate (see Levels).

Cells by kind
~~~~~~~~~~~~~

The census counts every instance of the synthesized netlist (1_2_yosys.v) and the
routed database (6_final.odb) of each level with ``make -f
scripts/census/Makefile census`` (on B14 and T28, built from a clean checkout at 43df31a). Each entry gives
cells and, in parentheses, their area in um\ :sup:`2`. B7 and later runs repair the
partition's hold to a margin by class of path, which took 4,836 hold buffers
out of the routed partition against B6 (runs/partition_b7.rst).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Kind
     - Partition, synthesized
     - Partition, routed (B14)
     - Top, synthesized
     - Top, routed (T28)
   * - Logic
     - 18,943 (1,715.3)
     - 16,642 (1,547.3)
     - 25,524 (2,536.8)
     - 23,096 (2,363.4)
   * - Flops, scan
     - 0
     - 5,018 (1,829.1)
     - 0
     - 8,659 (3,156.2)
   * - Flops, plain
     - 5,018 (1,463.2)
     - 0
     - 8,659 (2,525.0)
     - 0
   * - Clock gates
     - 72 (18.9)
     - 72 (18.9)
     - 80 (21.0)
     - 702 (184.2)
   * - Clock tree buffers and inverters
     - 0
     - 1,012 (160.1)
     - 0
     - 3,212 (526.3)
   * - Timing repair buffers and cloned gates
     - 0
     - 965 (88.1)
     - 0
     - 3,948 (535.1)
   * - Hold buffers and delay cells
     - 0
     - 5,274 (384.5)
     - 0
     - 3,165 (323.0)
   * - Tie cells
     - 2 (0.1)
     - 129 (5.6)
     - 2 (0.1)
     - 280 (12.2)
   * - Port buffers
     - 0
     - 867 (63.3)
     - 0
     - 2,321 (169.3)
   * - Standard cells
     - 24,035 (3,197.6)
     - 29,979 (4,097.0)
     - 34,265 (5,082.8)
     - 45,383 (7,269.9)
   * - Macros
     - 2 (561.8)
     - 2 (561.8)
     - 9 (33,196.2)
     - 9 (33,196.2)
   * - Taps
     - 0
     - 1,094 (31.9)
     - 0
     - 3,121 (91.0)
   * - Fill
     - 0
     - 16,057 (335.3)
     - 0
     - 30,397 (633.0)
   * - Decap
     - 0
     - 15,260 (2,555.4)
     - 0
     - 68,724 (16,499.3)

Synthesis writes plain flops, and the scan step swaps every one of them for
a scan flop after global placement. Placement first takes out synthesis's
buffers (2,303 synthesized cells are gone from the partition, 2,430 from the top) and then
repairs with its own, which is why routed logic is below synthesized logic. Of the routed logic cells
that synthesis wrote, 42 in the partition and 299 at the top have another
master (43 of the top's only another threshold voltage). The clock tree rows
include the builder's dummy loads (370 and 661). The top's 80 clock gates
are cloned into every 20 um square that holds their registers, which gives
702 on T28.

Hold cells are 17.6% of the partition's placed cells and 7.0% of the top's.
Four fifths of the partition's sit on scan links and other paths inside it,
which flat timing reads no worse than the partition alone. Only its boundary
paths, which lose the clock latency difference to the top in flat timing,
need more than a few ps of hold margin (run C1).

Top logic by unit
~~~~~~~~~~~~~~~~~

The first estimate of 17,000 cells for the top logic is corrected to 34,500,
the T19 synthesis. Synthesis flattens the top, so only registers, clock
gates and macros keep their RTL names. Every other cell is counted with the
unit of the nearest register, clock gate or memory that it feeds. Logic that
writes straight into a memory therefore counts with that memory's unit, and
``address_regfile`` takes most of the A1 result path this way.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit (instance)
     - Cells after synthesis
     - Flops among them
     - Cells placed
   * - ``store_buffer`` (``u_store_buffer``)
     - 8,776
     - 2,979
     - 10,991
   * - ``access_receive`` (``u_receive0`` to ``u_receive3``)
     - 7,618
     - 3,448
     - 11,320
   * - ``l2_interface`` (``u_l2_interface``)
     - 4,261
     - 1,185
     - 6,017
   * - ``access_pipe`` (``u_pipe``, A1 and A2)
     - 4,297
     - 263
     - 4,570
   * - ``address_regfile`` (``u_pipe.u_regfile``)
     - 3,763
     - 130
     - 3,914
   * - ``wait_buffer`` (``u_pipe.u_wait``)
     - 2,877
     - 380
     - 3,092
   * - ``config_block`` (``u_config``)
     - 2,147
     - 250
     - 1,236
   * - ``access_select`` (``u_pipe.u_select``)
     - 147
     - 22
     - 177
   * - Logic at the output ports
     - 201
     - 0
     - 1,195
   * - Logic at the partitions' inputs
     - 173
     - 0
     - 2,197
   * - Port registers (``rst_n_port_q``, ``l2_resp_ready``)
     - 5
     - 2
     - 13
   * - Total
     - 34,265
     - 8,659
     - 44,722

The placed column leaves out the 661 dummy clock loads, which feed nothing.
The units that hold their state in flops make up the excess over the first
estimate. Each receive queue keeps 8 entries of 82 bits, an input register
and its lists' pointers (862 flops, 3,448 for the four). The store buffer keeps each of its 24 entries' line address
and byte mask in flops (1,248 bits), and also the two 128-bit store-data
receive registers of every partition (1,024 bits), because its macros take
only one write a cycle. The L2 interface holds the 512 outstanding-tag bits,
the request register and its skid entry (382 bits), the response and
return data registers (256 bits) and the tag of the load that entered the
request register at the last edge (10 bits). The wait buffer keeps four entries
and their store-match bits (380 flops). These units hold 7,992 of the top's
8,659 flops. Flops are 25% of the top's synthesized cells but half of their
area (2,525.0 of 5,082.8 um\ :sup:`2`).

SLVT cells stay at or under 35% of each level's cells. LVT is unrestricted,
and flip-flops and clock buffers are LVT. Synthesis uses LVT first and SLVT
where it must. The routed partition has 2.58% SLVT cells (B14).

Port budgets
------------

A budget is the part of the 1.176 ns outside the level, counted from the
mean clock arrival at the level's registers. Minimum external delays are 0
at every port. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with
5 fF. ``scan_mode`` and ``scan_en`` are held by case analysis in each mode.

.. list-table:: Top level, mode func
   :header-rows: 1
   :widths: 50 15 15 20

   * - Ports
     - Dir
     - Outside
     - Inside, after 35 ps
   * - ``coreN_op_*``, ``coreN_issue_ready``, ``coreN_value_*``
     - in
     - 470 ps
     - 671 ps
   * - ``coreN_store_valid``, ``coreN_store_hart``, ``coreN_store_data``
     - in
     - 530 ps
     - 611 ps
   * - ``coreN_op_ready``, ``coreN_issue_*``, ``coreN_branch_*``, ``coreN_store_ready``
     - out
     - 470 ps
     - 671 ps
   * - ``l2_*``
     - in, out
     - 640 ps
     - 501 ps
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - in, out
     - 640 ps
     - 501 ps

.. list-table:: Partition, mode func
   :header-rows: 1
   :widths: 50 15 15 20

   * - Ports
     - Dir
     - Outside
     - Inside, after 35 ps
   * - ``core_*`` inputs except store data
     - in
     - 470 ps
     - 671 ps
   * - ``core_store_valid``, ``core_store_hart``, ``core_store_data``
     - in
     - 530 ps
     - 611 ps
   * - ``core_*`` outputs
     - out
     - 470 ps
     - 671 ps
   * - ``unit_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - in, out
     - 800 ps
     - 341 ps

In mode shift every port of both levels gets 3,000 ps outside, 30% of the
10 ns period, against ``scan_clk``.

The ``unit_*`` budgets come from the top floorplan. Each of these wires runs
from a register in one level to a register in the other, across up to
180 um of the strip, so the 1.176 ns splits three ways: 35 ps of
uncertainty, 341 ps for the partition (its register's clock-to-output and
the short path to its pin, or the pin to its input register) and 800 ps for
the top. The top's share covers the repeated strip wire (about 130 ps), the
register at the other end and the skew between the two levels' trees, about
250 ps at SS in all, so it keeps over 500 ps in hand for where its
registers are placed. The partition's ``rst_n`` and scan pins connect to top
registers and pins across the same strip and get the same split. The top's
``rst_n`` and scan ports sit among the L2 pins and take the L2 port's
budget.

On the core side the partition keeps the block's own budgets. The top adds
only a port buffer in the north band and about 4 um of wire, some 20 ps,
which the partition's port registers absorb because they sit at the pins and
use little of their 671 ps. Flat timing across both levels checks the sum.

Timing estimates and stage margins
----------------------------------

The longest paths in the plan are A1 (macro read, bypass, 40-bit add and
register write) and A2 (the 24-entry compare gating issue), estimated at
about 940 ps and 680 ps at SS with the macros derated by 10%. Both fit in the
1,141 ps left after uncertainty with room for the stage margins below. A
buffered 180 um wire between the levels takes about 130 ps.

Each repair step works to a setup margin that shrinks as the estimates firm
up. Every margin is at most 4% of the period, and sign-off has none.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup margin
     - Of the period
   * - Synthesis (ABC target 1,176 ps)
     - 0
     - 0
   * - Floorplan repair
     - 0
     - 0
   * - Clock tree repair
     - 35 ps
     - 3.0%
   * - Global route repair
     - 23 ps
     - 2.0%
   * - Detailed route and sign-off
     - 0
     - 0

Synthesis and the floorplan's repair work to the period itself, because
timing-driven placement and the repair after the tree recover what they
leave, and a margin there only grows the netlist. The margins are set by
stage in the flow's settings, and ``scripts/check_stage_margins.py`` reads
each run's logs and holds every repair it ran to at most 4% of the period,
with none after global routing. The figures of each run are in the run
records.

Hold repair works to a margin that each class of path needs. Paths inside
the partition read no worse in flat timing at the top than in the block
alone, so the partition repairs to 8 ps, enough for the gap between repair's
wires and extraction. Its inputs lose the clock latency difference between
the top's registers and the copy's in flat timing, up to 16.2 ps, so the
flow's constraints let those inputs change 16 ps before the mean clock
arrival. The top repairs to 5 ps in its flow and 10 ps in its ECO. The global-route margin matches the
correlation that the final run must show. After global routing, the slack
of the 500 worst endpoints is within 25 ps of the extracted sign-off slack,
and the wire capacitance of 90% of the nets longer than 20 um is within 10%
of extraction, at both levels.

Protocol models
---------------

The ordering and credit rules are model-checked in Murphi with rumur.
``make model`` builds every run with ``gcc -O2 -mcx16`` and checks it with
deadlock detection on two threads and a limit of five minutes. The 14 runs
take about 9.5 minutes in all with their compiles, and no run takes more
than 2.5 minutes. Each variant is an edited copy of a model and must stop
on the error it names, and an edit that changes nothing fails the run.

Both models put two harts in one partition, so the harts share its receive
queue. The queue holds 3 operations and a hart may have at most 2 of them,
which scales the design's 8 and 6 and still leaves the other hart room when
one waits. In both, memory and register operations are picked separately, a
hart with an operation in the wait buffer offers no memory operation, and a
hold stops only the memory path.

``model/protocol.m`` is a message model of the partition, the access unit
and the L2. Each hart has two load-data slots and two lines of its own, and
the access unit has two store-buffer entries, a wait buffer of two and two
store-bus registers that the harts share. It has the operation credits
counted for each hart, slots as tags, store-data and store-bus credits, the
value register and rule 5, the ``k``-th RECV taking the ``k``-th value, the
memory path as A1 and A2, the wait buffer, the store buffer with its drain
of each hart's oldest entry, the request register and an L2 that reorders
responses. A message that a state does not expect is an error.

Every pair of five programs is a start state: idle, the review's value
hand-off case, read-modify-write, a store pair and a value pair. The pair of
read-modify-write and the value pair also sees configuration reads (a second
read while an answer waits is dropped and counted), a write that clears a
counter, a stray response and one reset at any point. One more start state
holds the memory path. Hart 0 runs two stores and two register operations,
and hart 1 runs the review's case with two stores and a register operation
added. In the last start state hart 0 runs out of load-data slots beside
read-modify-write on hart 1. Its access strand is ``L0, L1, S, L2`` (``L2``
on the line of ``S``) and its execute strand ``D, E0, E1, E2``, so ``L2``
waits for the slot that ``E0`` frees, and ``E0`` waits behind the data
operation of ``S``. With two slots the slot rule puts ``E0`` ahead of
``L2``, which this program keeps. The model checks credit conservation, one store-data credit for every
entry that awaits data, a pending slot for every outstanding tag, at most
one value a hart in flight, the order of each hart's loads and stores at the
L2, loads after older stores to their line, load data equal to the last
older store, and freedom from deadlock. It leaves out branches, address
registers and arithmetic (each operation names a fixed line), data shared
between harts, and the return of one credit a cycle. Its credits come back
in any order and at any time.

``model/pipeline.m`` models the access pipeline with one rule firing for
each clock cycle. It has these parts of the design:

- A0 round robin for each slot, with the waiting-hart mask taken at the
  start of the cycle.
- The single write port with configuration first and the turn, including
  the register operation's win in the cycle after a hold.
- A post-increment that writes its base only in its first A1 cycle, and the
  same-edge bypass with read-first macros.
- The store check in A2, with one store-buffer entry taken a cycle and a
  waiting store served first.
- The wait buffer, from which one load and one store can leave in a cycle,
  with matched sets that are cleared when the named entry is freed.
- The store buffer's drain with its read cycle, the five request
  priorities, the store-data write port and the operation credits, returned
  one a cycle with the harts in turn.

The L2 takes or refuses the request register freely in every cycle. The
model is scaled to two registers a hart with 2-bit values, a line bit in
place of the 40-bit address, a store buffer of 3 with a threshold of 2 and
an age of 3 cycles, two store-data receive registers and a wait buffer
of 2. Hart 0 sends whenever it may and hart 1 whenever the model chooses.
Every ordered pair of three programs (a post-increment stream, a receive
chain and read-modify-write) is a start state, so either hart can be the
late one, and the pair of the first two also sees a configuration write and
a configuration read.

The pipeline model checks for stale A1 operands, addresses, ownership,
order and data, for liveness, and for three bounds on starvation:

- A receive-queue head waits at most 3 cycles in which it could have gone.
- The write port passes one operation over at most once in a row.
- A drainable store waits at most 4 cycles in which the request register is
  free.

It leaves out the skid buffer, responses and returns, branches and real
widths. Its credits reach the partition in the next cycle, where the
design takes three. With one partition there is no contention between
partitions for the store-data write port. A configuration write takes the
port in the first cycle that no operation writes it, while no
post-increment or writing register operation is picked.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Run
     - Change and expected result
     - States, time
   * - ``protocol``
     - none, no error
     - 3,200,907, 89 to 93 s
   * - ``protocol_rule5_broken``
     - value register taken when the value arrives, stops on "value arrives
       at a full holding register"
     - 335, under 1 s
   * - ``protocol_long_r2``
     - three more stores in the review's case, stops on "deadlock"
     - 109,249, 3 s
   * - ``protocol_r2_stores_both``
     - the review's case with stores on both harts of the held start state,
       stops on "deadlock"
     - 1,334,567, 35 s
   * - ``protocol_hold_stops_register_ops``
     - a held memory path also stops register operations, stops on
       "deadlock"
     - 1,761,508, 48 s
   * - ``protocol_slot_rule_broken``
     - ``L2`` ahead of ``S`` in the slot start state, stops on "deadlock"
     - 838,673 to 843,110, 20 to 21 s
   * - ``protocol_no_store_check``
     - A2 ignores the store buffer, stops on "load reaches the L2 ahead of an
       older store"
     - 4,189, under 1 s
   * - ``protocol_drain_out_of_order``
     - any entry with data may drain, stops on "stores of a hart reach the
       L2 out of order"
     - 31,554, 1 s
   * - ``pipeline``
     - none, no error
     - 205,715, 107 to 131 s
   * - ``pipeline_no_bypass``
     - no bypass, stops on "A1 reads a stale address register"
     - 39, under 1 s
   * - ``pipeline_no_turn``
     - post-increment always wins the port, stops on "the register port
       never passes one op over twice in a row"
     - 1,753, under 1 s
   * - ``pipeline_no_hold_turn``
     - the turn without the register operation's win after a hold, stops on
       the same error
     - 4,550, 1 s
   * - ``pipeline_post_writes_twice``
     - a held post-increment writes its base in every A1 cycle, stops on
       "two writes on the register port"
     - 1,494, 1 s
   * - ``pipeline_no_match_bits``
     - waiting loads record no matches, stops on "a waiting load matches
       every store of its hart and line"
     - 4,620, under 1 s

A run that stops reports the states it explored up to the error, and with
two threads that count varies a little from run to run.

The broken rule 5 gives a lost value. V1 issues, and V2 issues in the next
cycle while the register is empty but not yet reserved, both values land
and the second is lost. Reserving at issue removes it.

The held start state shows why a hold must leave register operations
alone. Hart 0 runs the access strand ``S, S, G, G``, where ``G`` is a
register operation. Hart 1 runs the access strand ``S0, S1, L, G, R1, R2``
(``L`` on the line of ``S1``) and the execute strand ``V1, V2, D0, D1, U``.
The stores of hart 1 take both store-buffer entries and wait for data that
stands behind ``V2``. The stores of hart 0 find the buffer full and fill the
wait buffer, and the load of hart 1 then holds A2. The ``G`` operations fill
the receive queue, two of hart 0 and one of hart 1. When the hold also stops
register operations they never leave, ``R1`` is never sent, and ``V2``,
``D0`` and ``D1`` never issue. With the register path free of the hold, the
``G`` operations complete, ``R1`` frees the value register and both
programs finish.

A post-increment that writes its base in every cycle it is held in A1, not
only in its first, meets the write of a RECV that passes it, and the port
sees two writes in one cycle. The turn alone is not enough either. While
the memory slot is held it keeps the turn and issues nothing, so a waiting
ALU operation loses the port twice in a row. Letting the register operation
win in the cycle after a hold removes this.

Programs outside the program rule can deadlock, and the two R2 variants are
kept as examples. In ``protocol_long_r2`` a hart runs the execute strand
``V, V, D, D, D, D`` and the access strand ``S0, L0, S1, S1, S1, R, R``.
``L0`` waits for the data of ``S0``, which stands behind the second value
operation, and the three stores behind ``L0`` fill the hart's share of the
receive queue, so the first RECV is never sent. Each strand looks legal on
its own, but in the program order where the data of ``S0`` stands at
``S0``, both RECVs come after the second value operation, so the program
breaks rule 5. ``protocol_r2_stores_both`` runs the program of hart 1 in
the held start state on both harts and deadlocks although the register path
is free of the hold. ``protocol_slot_rule_broken`` moves ``L2`` ahead of
``S``. Both slots are then taken, ``L2`` waits for one at the head of the
access strand with ``S`` behind it, and the data operation of ``S``, which
stands ahead of ``E0``, never gets its credit. Only programs that keep the program rule are
guaranteed. One that breaks it deadlocks once the operations between a
waiting operation and the next RECV fill its hart's share of the receive
queue.
