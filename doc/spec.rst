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
parameter ``EXEC_QUEUE_DEPTH`` (4 to 8) is set once, after the first
synthesis, to the value that brings the partition nearest 26,000 cells. The
plan and the rate requirements assume 6.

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

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and the cluster
synchronizes it. The top registers it once at the port (``rst_n_port_q``).
That register drives every partition's ``rst_n`` pin, where the partition
registers it again, and the top logic registers it again too (``rst_n_q``),
so the whole block enters and leaves reset at the same edge. No flip-flop has
an asynchronous reset, because ASAP7's scan flops have none, and registers
that hold only data have no reset. A clock gate that feeds registers with a
reset value has the registered reset in its enable, or those registers would
get no edge during reset. The exact timing and what a reset does to traffic
are in the interface specification.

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
     - In-order execute queue of a hart, ``EXEC_QUEUE_DEPTH`` entries, two pushes and one pop a cycle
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
     - Takes store data from the lanes, attaches its store-buffer index and sends it to the access unit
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
     - Receive queue of 8 entries for one partition's operations, used by all its harts, in order per hart.
       It offers the oldest operation of each hart and returns a credit for each entry that leaves
   * - ``access_select``
     - A0: picks at most one memory operation (M slot) and one register operation (W slot), never two of
       one hart, round robin over partitions and over harts inside each
   * - ``address_regfile``
     - 16 harts x 8 registers x 64 bits in two ``fakeregfile_128x64`` written together. Copy A is read
       for the M slot and copy B for the W slot, with a bypass of the previous cycle's write
   * - ``access_pipe``
     - A1: 40-bit address adder, 64-bit post-increment adder, ALU, branch compare and the register
       write. A2: store check and issue, with a four-entry wait buffer for held memory operations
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

- A load with no match, and no older operation of its hart waiting, takes
  the request register in A2. If the register is busy the pipe holds.
- A load with a match goes to the wait buffer, which records the entries it
  matched. It leaves when all of them have drained, including stores that
  entered the buffer after it from the wait buffer.
- A store takes the lowest free store-buffer entry and sends its store-data
  credit to its partition. If the buffer is full it goes to the wait buffer.
- An operation whose hart already has an operation in the wait buffer joins
  it, so the buffer stays in order per hart. Only a hart's oldest waiting
  operation may leave.
- A0 to A2 hold, and nothing new is picked, only while the operation in A2
  cannot move. It either needs the wait buffer while it is full, or it is a
  load that cannot take the request register.

The write port serves a configuration write first, and no writing operation
or post-increment is picked while one is pending. When a post-increment and
an ALU or RECV both want the port, a turn bit lets them take it in turn. A
store drains when it is its hart's oldest entry and its data is present, with
one cycle to read the data macros and one to load the request register. The
request register is loaded in this order of priority:

1. A configuration read answer.
2. A drain that a waiting load waits on, any drain while the store buffer
   holds more than 20 entries, or a store whose data has been present for
   16 cycles.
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
3. Access operations cross to the access unit under credits equal to the
   receive-queue depth. Every bus between a partition and the access unit is
   registered at both ends. Every output of either level comes from a
   register and every input goes to one, except that a ready input drives
   the enable of a two-entry skid buffer.
4. A store sends its store-data credit ``{hart, index}`` when it takes its
   entry. The execute side issues store data only against such a credit, so
   store data never waits for its address. The store-data bus has its own
   credits (two receive registers a partition) because the four partitions
   share the data macros' one write port.
5. A value-producing operation issues only when its hart's value register is
   free, and reserves it. The RECV stays at the head of its access queue
   until the value is there and then carries it, which frees the register.
   The compiler places each hart's RECV ahead of its next value-producing
   operation, so at most one value a hart is in flight.
6. A load never passes an older store of its hart to the same line, and a
   hart's stores reach the L2 in program order. The L2 keeps requests to one
   line in the order it accepts them.
7. At most one configuration read is outstanding, and its answer goes out on
   the request channel.
8. A response whose tag names no outstanding load is dropped and counted.
9. The return trunk carries hart, slot and data, common to the
   two partitions on each side, with a separate registered valid for each
   partition.

Every blocking condition above waits only for work that is older in its
hart's program order, which is why the queues that harts share cannot
deadlock. Rule 5 keeps the value hand-off inside that argument. The
interface specification gives the program rules that the argument needs, and
the protocol models check it.

Latency budget of a load-data slot
----------------------------------

A slot is taken when the load leaves the partition and is free again when
the load-use operation that consumes it issues. To keep a hart streaming one
load a cycle, the hart needs as many slots as the loop takes cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - At most
   * - Slot taken, operation in the partition's output register, then in the receive queue
     - 2
     - 2
   * - A0, A1, A2 and the request register
     - 4
     - 4
   * - L2 hit
     - 14
     - 14
   * - Response register, partition return register, macro write and read (readable entry)
     - 4
     - 5
   * - Load-use issue to a reusable slot, inside the partition
     - 1
     - 5
   * - Total
     - 25
     - 30

At 30 cycles the loop still fits in 32 slots. It also needs the hart's
execute queue to take one operation a cycle, which is why ``op_ready``
counts the operations in the intake register and the pop of the same cycle.

Floorplan
---------

The first floorplan comes from the size estimates below, and the outline is
fixed at RTL freeze from the measured partition area. All sizes here are
rounded. The floorplan scripts snap them to the site, row and track grids.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Flip-flops (queues 2,350 bits, port and skid registers 1,250, store-data credits and value
       registers 750, slot state and pointers 400), all scan flops of 0.36 um\ :sup:`2`
     - about 4,700, 1,710 um\ :sup:`2`
   * - Other cells, 21,300 at about 0.10 um\ :sup:`2`
     - 2,130 um\ :sup:`2`
   * - Standard-cell area
     - about 3,840 um\ :sup:`2`
   * - Two ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 562 um\ :sup:`2`
   * - Outline 86.4 x 91.8 um, core inset 1.08 um, core 84.2 x 89.6 um
     - 7,551 um\ :sup:`2`
   * - Core area left by the macros, at 54% utilization
     - 6,989 um\ :sup:`2`, room for 3,770 um\ :sup:`2` of cells

Utilization here is standard-cell area over the core area that the macros
leave. The estimate lands within 2% of the 54% target, which is as close as
an estimate gets. Scan flops alone take over 40% of the cell area, so the
count of flops, not of gates, sets the outline.

The two load-data macros stand at mid-height against the west and east
edges. Their pins are all on one long side, so the west macro is mirrored
(MY) and both face the issue logic in the middle. The core pins run across
the north edge on M5 in the order of the interface specification's core
table, bit 0 first. The ``unit_*`` pins sit in the middle of the south edge
on M5 on either side of ``clk``, which is at the edge's midpoint. The outputs
to the access unit are on its west side, and the credits, returns, branches,
reset and scan on its east side. Routing uses M1 to M6.

Die, strip and channels
~~~~~~~~~~~~~~~~~~~~~~~

The four partitions sit in a row along the north edge, all R0, with the
access unit in a strip along the south edge. The strip height is set by its
wiring. About 600 wires reach the access unit from each side: two
partitions' own buses of 234 wires each (operation bus and credit 86, store
data, bus credit and store-data credit 143, branch 4, return valid 1) and the
135-wire return trunk. Beside a register-file copy, which is 33.6 um tall and
blocks M4, a 50 um strip offers 342 M4 tracks below it and 781 M6 tracks
across it, about 670 after the M6 straps. The crossing then needs about 60%
of the tracks, or about 79% with three quarters of them usable. A lower
strip would push this past 80%. The top routes on M1 to M7, and these buses
run along the strip on M4 and M6 because the partitions below use M1 to M6
and the cluster keeps a third of M7.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Strip, above a 0.54 um core margin
     - 50.22 um, plus a 1.08 um row halo below the partitions
   * - North band for the top's port buffers
     - 4.32 um
   * - Die height (0.54 + 50.22 + 1.08 + 91.8 + 4.32)
     - 147.96 um
   * - Channels between partitions
     - about 6.05 um, no rows
   * - Side margins, half a channel
     - about 3.0 um
   * - Partition pitch (86.4 + 6.05)
     - 92.45 um
   * - Die width (four partition pitches)
     - about 369.8 um, 2.50 times the height

The channels hold no cells, within the specification's limit of 12 um. We
keep them at about 6 um rather than closing them, so that each partition's
edge pins and shapes stay clear of its neighbour and the die remains exactly
four partition pitches wide. The strip's cells (about 3,790 um\ :sup:`2` and
868 um\ :sup:`2` of macros) fill only about a quarter of it and gather in
its middle.

The L2 port, the clocks, the reset and the scan ports sit at the centre of
the south edge, with the request side to the west and the response side to
the east. The store-data macros flank these pins at the south edge, one to
the west (MY) and two stacked to the east (R0), beside the request register.
The address-register copies stand one 16 um logic column further out, the
west one mirrored, so that both face ``access_pipe`` between them. The clock
mux is fixed at the middle of the strip on the die's centre line.

M7 bands
~~~~~~~~

The cluster keeps a third of the M7 tracks over the whole block for its own
core-to-L2 wiring. We give it eight vertical bands over the full die height,
one in the middle third of each eighth of the die width (a 46.2 um period,
bands about 15.4 um wide). M7 has a 0.064 um pitch, so each band holds 241
tracks and the eight hold 1,928 of 5,778 (33.4%). Half the die's period is
one partition pitch, so every partition sees the same two bands above it. The
top routes signals and its M7 power straps only outside the bands, and the
block's abstract keeps the bands free.

Clock tree
----------

The partition's tree is built in its own run from ``clk`` at the middle of
its south edge, with the load-data macros' clock pins on the register tree.
At the top, ``clock_mux`` stands at the centre of the strip, and a balanced
trunk with buffers of equal count and wire length reaches the four partition
clock pins, which lie 46.2 um and 138.7 um on either side of the centre. The
top's registers and macros get a tree whose latency matches the trunk plus
the partition's own insertion delay, so that the registers at both ends of a
partition-to-unit bus see the clock within 30 ps of each other. The macros'
clock pins hang on the register tree, not on a tree of their own. Flat timing
across both levels is the judge. Clock buffers are LVT, and the trunk nets
get a double-width, double-spacing rule.

Wide registers with an enable use the ``clock_gate`` wrapper
(``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``.

Scan
----

Flip-flops are mapped to ``DFFHQN`` and swapped to ``SDFH`` scan flops after
floorplanning. Each partition has four chains and the top logic four more,
stitched by location after placement, which gives the block 20 chains.
Chains ``4N`` to ``4N+3`` run through partition ``N`` and chains 16 to 19
through the top logic. With about 4,700 flops a partition and 7,900 in the
top logic, a partition chain holds about 1,200 flops and a top chain about
2,000, so one load of the chains takes about 20 us at 100 MHz. ``SDFHx1``
has only an inverted output, so a chain may invert its data, and the chain
list handed over with the netlist records each chain's order. In the RTL the
scan outputs are tied to 0.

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
       over the whole die outside the cluster's bands, and a mesh of 1.6 um straps on M8 and M9
       with an M9 strap of each rail at least every 12 um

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
W/mm\ :sup:`2` we estimate about 2.5% at the top with one feed point a bump,
and about 1.3% with points along the straps under the pad, against the
top's 2.0%.

Size estimates and threshold voltages
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 20 16

   * - Level
     - Cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
     - Macros
     - Ceiling
   * - partition
     - 26,000
     - 4,700
     - 3,840
     - 2 x 128x64
     - 52,000
   * - top logic
     - 17,000
     - 7,900
     - 3,790
     - 2 x 128x64, 3 x 32x46
     - 34,000
   * - block
     - 121,000
     - 26,700
     - 19,150
     - 13
     -

The top logic is flop-heavy because it holds the receive queues (2,700
bits), the store buffer's tags (1,500) and store-data receive registers
(1,060), the request path (580) and the outstanding-tag bits (512). These
figures are estimates until the trial synthesis replaces them.

SLVT cells stay at or under 35% of each level's cells. LVT is unrestricted,
and flip-flops and clock buffers are LVT. Synthesis prefers LVT, then RVT,
then SLVT.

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
   * - ``rst_n``
     - in
     - 470 ps
     - 671 ps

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

In mode shift every port of both levels gets 3.0 ns outside, 30% of the
10 ns period.

The ``unit_*`` budgets come from the top floorplan. Each of these wires runs
from a register in one level to a register in the other, across up to
180 um of the strip, so the 1.176 ns splits three ways: 35 ps of
uncertainty, 341 ps for the partition (its register's clock-to-output and
the short path to its pin, or the pin to its input register) and 800 ps for
the top. The top's share covers the repeated strip wire (about 130 ps), the
register at the other end and the skew between the two levels' trees, about
250 ps at SS in all, so it keeps over 500 ps in hand for where its
registers are placed. The partition's ``rst_n`` and scan pins connect to top
registers and pins across the same strip and get the same split.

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
   * - Synthesis (ABC target 1,129 ps)
     - 47 ps
     - 4.0%
   * - Placement repair
     - 47 ps
     - 4.0%
   * - Clock tree repair
     - 35 ps
     - 3.0%
   * - Global route repair
     - 23 ps
     - 2.0%
   * - Detailed route and sign-off
     - 0
     - 0

Hold repair keeps a 15 ps margin in every step at both levels, because the
top reads the partition's hold through its Liberty view and flat timing can
read it a few picoseconds worse. The global-route margin matches the
correlation that the final run must show. After global routing, the slack
of the 500 worst endpoints is within 25 ps of the extracted sign-off slack,
and the wire capacitance of 90% of the nets longer than 20 um is within 10%
of extraction, at both levels.

Protocol models
---------------

The ordering and credit rules above are model-checked in Murphi before the
RTL is judged against them. ``model/protocol.m`` is a message model of the
partitions, the access unit and the L2, with credits, slots as tags, store
data and its credits, values and the value register, configuration packets
and the cluster's reset rule. It includes the review's value hand-off case, and a
variant with rule 5 broken must fail. ``model/pipeline.m`` models the access
pipeline cycle by cycle, with the select, the write port, the store check,
the wait buffer and the store buffer's drain priorities, and only the stalls
and bypasses that this specification states. Both run at the smallest size
at which requests collide, with the drain thresholds scaled down to it, and
check ownership, data, order and deadlock. ``make model`` runs them.
