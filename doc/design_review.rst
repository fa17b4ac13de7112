Lompoc-DAE design review
========================

The plan was reviewed before any design work by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets.
Each row below is a fault that a failing case showed, with the fix now in
the specification and what covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A load held in A2 by a same-line store stopped the memory operations
       of every hart. One hart loading and storing ``x[i]`` on 8-byte words
       held A2 about 27 cycles in 30, far below one load request a cycle.
     - Held memory operations move to a four-entry wait buffer, and only a
       full wait buffer holds A2. Receive queues offer each hart's oldest
       operation.
     - ``+test=rmw``, ``model/pipeline.m``
   * - R2
     - serious
     - Deadlock through the value hand-off. With execute strand ``V1, V2, D``
       and access strand ``S, L, R1, R2`` (``L`` on the line of store ``S``),
       ``L`` waits for ``D``, ``D`` is behind ``V2``, ``V2`` waits for the
       value register, and only ``R1`` frees it, which waits behind ``L``.
     - The value register is reserved when a value operation issues and
       freed when its RECV leaves. Each RECV comes before the hart's next
       value operation in program order (program rules in the interface
       specification).
     - ``model/protocol.m`` (this case, and a variant with the rule broken
       that must fail), ``+test=r2case``, ``+test=values``
   * - R3
     - serious
     - A value is lost. Two value operations issue in consecutive cycles
       while the register is empty, both values land, and the second RECV
       waits for ever.
     - As R2, the register is reserved at issue.
     - ``+test=values``, ``model/protocol.m``
   * - R4
     - serious
     - The return trunk had one valid for all partitions, and a partition
       has no core number, so data for core 1 was also written into
       partition 0's queue.
     - A separate registered valid for each partition. Hart, slot and data
       stay common to the partitions on each side.
     - ``+test=returns``
   * - R5
     - serious
     - After a reset in mid-traffic, a response to a request taken before
       the reset matches a new load that got the same tag, and the lanes
       deliver old store data and values.
     - The block's reset is the cluster's reset of the load-store path. The
       cores' execute side and the L2's side reset in the same cycle, and
       the L2 answers nothing taken before it. A response naming no
       outstanding load is dropped and counted.
     - ``+test=reset``, ``model/protocol.m``
   * - R6
     - serious
     - A fixed priority on the register write port starves RECV and
       post-increment loads. One hart streaming post-increment loads holds a
       RECV of another core for thousands of cycles, and that whole
       partition behind it.
     - Round robin over partitions and harts for each slot. A
       post-increment and an ALU or RECV that both want the port take it in
       turn. Configuration writes go first.
     - ``+test=regport``, ``model/pipeline.m``
   * - R7
     - serious
     - With a registered ``op_ready`` and an intake register, execute
       queues of depth 4 and 5 take only 0.67 and 0.8 operations a cycle
       for one hart. The depth moves the partition by only about 5% of its
       cells.
     - ``op_ready`` counts the operations in the intake register and the
       pop of the same cycle. The floorplan is sized from synthesis, not
       from the depth.
     - ``+test=onehart``
   * - R8
     - serious
     - Partitions of 80 x 85 um cannot hold 26,000 cells with scan flops of
       0.36 um\ :sup:`2` and two macros at 54%. They need about 7,100 to
       7,900 um\ :sup:`2`, and the die grows.
     - Partitions of about 86 x 92 um in a die of about 370 x 148 um. The
       outline is fixed at RTL freeze from the measured area.
     - Trial synthesis cell and area counts, and the CI floorplan check of
       the placed partition's utilization
   * - R9
     - moderate
     - Store data is lost at the data macros' single write port when two
       partitions send in one cycle, since the bus has no ready.
     - Store-bus credits, two receive registers a partition.
     - ``+test=storedata``, ``model/protocol.m``
   * - R10
     - moderate
     - A registered ``issue_ready`` either repeats an operation or halves
       the issue rate.
     - A ready input drives the enable of a two-entry skid buffer, the one
       exception to registered inputs.
     - ``+test=issueready``
   * - R11
     - moderate
     - A clock-gated register with a synchronous reset value gets no edge
       during reset, because its enable is low, so counters and
       configuration registers keep old values or X.
     - The registered reset is in the enable of every gate that feeds
       registers with a reset value.
     - ``+test=reset`` (counters read after reset), the four-state
       simulation after reset
   * - R12
     - moderate
     - A store with its data present can wait for ever while loads take the
       request register every cycle.
     - A store whose data has been present for 16 cycles drains ahead of
       loads.
     - ``+test=drain``, ``model/pipeline.m``
   * - R13
     - moderate
     - One feed point a bump at a 50 um pitch gives about 2.5% drop at the
       top at the expected 1.5 W/mm\ :sup:`2`, over the top's 2.0% share.
     - Each 16 um bump pad is modelled as points along the M9 straps under
       it, about 1.3% in a like case. The split stays at 1.0% for the
       partition and 2.0% for the top.
     - signoff's ir check at both levels, with those feed points

The cases found sound were the slot loop (25 cycles, 30 with every step at
its maximum, against 32 slots), the tag and macro widths, the bypass for
back-to-back post-increment loads, one return a cycle for a partition, the
A1 and A2 paths at SS with the derated macro, the 180 um wires between the
levels, the pin counts against the edge lengths, the converging tracks
beside a register-file copy, scan with SDFH flops and the clock gate's test
enable, and one clock in each mode.

The bench runs ``+test=workload`` (the sustained load rate and the activity
for power) and ``+test=config`` (configuration packets, including a read
while the request channel is blocked) cover the rest of the interface
specification.
