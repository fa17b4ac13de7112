Lompoc-DAE design review
========================

The plan was reviewed before any design work by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets.
Each row below is a fault that a failing case showed, with the fix now in
the specification and what covers it. Bench runs are named by their
``+test=`` argument and model runs by their target in ``model/Makefile``.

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
     - ``read_modify_write``, ``pipeline``, ``pipeline_no_match_bits``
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
     - ``value_store_order``, ``protocol`` (this case among its programs),
       ``protocol_long_r2``
   * - R3
     - serious
     - A value is lost. Two value operations issue in consecutive cycles
       while the register is empty, both values land, and the second RECV
       waits for ever.
     - As R2, the register is reserved at issue.
     - ``value_burst``, ``protocol_rule5_broken``
   * - R4
     - serious
     - The return trunk had one valid for all partitions, and a partition
       has no core number, so data for core 1 was also written into
       partition 0's queue.
     - A separate registered valid for each partition. Hart, slot and data
       stay common to the partitions on each side.
     - ``workload`` (at least 300 cycles in 1,200 with a return to another
       core than in the cycle before)
   * - R5
     - serious
     - After a reset in mid-traffic, a response to a request taken before
       the reset matches a new load that got the same tag, and the lanes
       deliver old store data and values.
     - The block's reset is the cluster's reset of the load-store path. The
       cores' execute side and the L2's side reset in the same cycle, and
       the L2 answers nothing taken before it. A response naming no
       outstanding load is dropped and counted, also one taken at the edge
       at which a new load with its tag enters the request register.
     - ``reset``, ``tag_meet`` (a stray with a new load's tag at that edge
       and one to three edges before it), ``repeat_response`` (a load's
       answer repeated one and four cycles after it while the load-use op
       waits, and after its slot was freed and before the slot is taken
       again), ``protocol`` (one reset at any point and a stray response)
   * - R6
     - serious
     - A fixed priority on the register write port starves RECV and
       post-increment loads. One hart streaming post-increment loads holds a
       RECV of another core for thousands of cycles, and that whole
       partition behind it.
     - Round robin over partitions and harts for each slot. A
       post-increment and an ALU or RECV that both want the port take it in
       turn. Configuration writes go first.
     - ``receive_wait``, ``pipeline``, ``pipeline_no_turn``,
       ``pipeline_no_hold_turn``
   * - R7
     - serious
     - With a registered ``op_ready`` and an intake register, execute
       queues of depth 4 and 5 take only 0.67 and 0.8 operations a cycle
       for one hart. The depth moves the partition by only about 5% of its
       cells.
     - ``op_ready`` counts the operations in the intake register and the
       pop of the same cycle. The floorplan is sized from synthesis, not
       from the depth.
     - ``exec_rate``
   * - R8
     - serious
     - Partitions of 80 x 85 um cannot hold 26,000 cells with scan flops of
       0.36 um\ :sup:`2` and two macros at 54%. They need about 7,100 to
       7,900 um\ :sup:`2`, and the die grows.
     - The partition is sized from its synthesized netlist, 88.56 x
       91.26 um. The outline is fixed at RTL freeze from the measured area.
     - ``scripts/check_floorplan.tcl`` (placed utilization within 51% to
       57%), and the placed partition at 53.9%
   * - R9
     - moderate
     - Store data is lost at the data macros' single write port when two
       partitions send in one cycle, since the bus has no ready.
     - Store-bus credits, two receive registers a partition.
     - ``store_data_bus``, ``protocol``
   * - R10
     - moderate
     - A registered ``issue_ready`` either repeats an operation or halves
       the issue rate.
     - A ready input drives the enable of a two-entry skid buffer, the one
       exception to registered inputs.
     - ``backpressure``, ``exec_rate`` (rate with ready held at 1)
   * - R11
     - moderate
     - A clock-gated register with a synchronous reset value gets no edge
       during reset, because its enable is low, so counters and
       configuration registers keep old values or X.
     - The registered reset is in the enable of every gate that feeds
       registers with a reset value.
     - ``reset`` (registers read back after reset). The four-state
       simulation after reset is not written yet
   * - R12
     - moderate
     - A store with its data present can wait for ever while loads take the
       request register every cycle.
     - A store whose data has been present for 16 cycles drains ahead of
       loads.
     - ``store_drain``, ``pipeline``
   * - R13
     - moderate
     - One feed point a bump at a 50 um pitch gives about 2.5% drop at the
       top at the expected 1.5 W/mm\ :sup:`2`, over the top's 2.0% share.
     - Each 16 um bump pad is modelled as points along the M9 straps under
       it, about 1.3% in a like case. The split stays at 1.0% for the
       partition and 2.0% for the top.
     - signoff's ir check at both levels, with those feed points. Not run
       yet
   * - R14
     - serious
     - With the wait buffer of R1, the later memory operations of a hart
       whose load waits follow it into the wait buffer. One
       read-modify-write hart fills all four entries, the full buffer holds
       A2, and every hart's memory operations stop again.
     - A hart with an operation in the wait buffer offers no memory
       operation in A0. Only operations already past A0 follow it, so a
       hart holds at most three entries.
     - ``read_modify_write``, ``pipeline`` and ``protocol`` (two harts
       sharing a partition)
   * - R15
     - serious
     - With the fix of R14, a waiting hart's memory operations stay in its
       partition's receive queue, which the partition's four harts share.
       They take all 8 entries, and the other three harts stop.
     - A hart may hold at most 6 of the 8 entries. Every credit names its
       hart (``unit_op_credit_hart``), and credits freed together go out one
       a cycle.
     - ``read_modify_write`` (the read-modify-write hart shares its
       partition with three streaming harts), ``pipeline`` and ``protocol``
       (a receive queue of 3 with at most 2 for each hart)
   * - R16
     - serious
     - Found by the protocol model and by the bench. Programs like the case
       of R2, on many harts, fill the wait buffer. The held pipe then stops
       the register slot too, so the RECVs that would free the values never
       run, and the block deadlocks.
     - A hold of the memory path never stops the register path. Register
       operations are still picked and complete in A1.
     - ``value_store_order`` (the case of R2 on four harts among twelve
       running random programs), ``protocol`` (held memory path),
       ``protocol_hold_stops_register_ops`` (must stop on the deadlock)
   * - R17
     - moderate
     - Found in the RTL. With the fix of R16, a post-increment held in A1
       that writes its base only when it leaves A1 needs the write port in a
       cycle that A0 could not foresee, where it can meet the write of a
       register operation.
     - A post-increment writes its base exactly once, in its first A1
       cycle, and the port is settled in A0 for that cycle. A later
       register operation of the hart may then pass the held operation.
     - ``backpressure``, ``mixed`` (post-increments held while the L2
       withholds its ready, checked by the reference model), ``pipeline``,
       ``pipeline_post_writes_twice`` (must stop on two writes on the
       register port)
   * - R18
     - serious
     - Found by the protocol model. With the execute strand ``V, V, D, D,
       D, D`` and the access strand ``S0, L0, S1, S1, S1, R, R`` on both
       harts, the stores between ``L0`` and the receives stay in the
       receive queue behind the waiting load, and the receives never run. Each
       strand alone seemed to keep rule 5.
     - The program rule treats both strands as views of one program order,
       with a store's address and data at one point and each value
       operation before its RECV. Rule 5 applies to that order, which this
       program breaks. Only programs that keep the rule are guaranteed.
     - ``protocol_long_r2`` and ``protocol_r2_stores_both`` (must stop on
       the deadlock), ``protocol``
   * - R19
     - serious
     - A hart runs out of load-data slots. With the access strand ``L1`` to
       ``L33``, ``S`` and the execute strand ``D, E1`` (``E1`` the load-use
       operation of ``L1``, ``D`` the data of store ``S``), ``L33`` waits
       for a slot at the head of the access queue with ``S`` behind it,
       ``D`` waits for the credit of ``S``, and ``E1``, which would free the
       slot, waits behind ``D``. The program kept every program rule.
     - The slot rule: the load-use operation of a hart's load ``n`` comes
       before its load ``n+32`` in program order. The reference model
       refuses bench programs that break it.
     - ``exec_rate`` (a hart with all 32 slots out before its first
       load-use operation, and no load leaving before the load-use
       operation that frees its slot), ``protocol`` (slot start state),
       ``protocol_slot_rule_broken`` (must stop on the deadlock)
   * - R20
     - moderate
     - The plan's ``op_ready`` counts the intake register and the pop but
       not the two operations that the core may send in the cycle the bit
       is read. An empty queue of depth 8 whose head waits is then sent ten
       operations. With the full rule a depth of 4 still falls short: a
       hart that the core feeds one operation a cycle issues only two in
       three.
     - A bit covers its own cycle only, and the bit for the next cycle
       keeps room for two operations in each of the two cycles (interface
       specification). ``EXEC_QUEUE_DEPTH`` is at least 5.
     - ``exec_rate`` (queues sent two operations a cycle behind a waiting
       head, checked against the rule in every cycle, and a hart fed one
       operation a cycle), the depth sweep in the specification
   * - R21
     - moderate
     - A reset pulse of one or two cycles. The block acts on ``rst_n`` two
       edges late, so its outputs still carry an issued operation, a branch
       outcome or a load request from before the reset after a core or the
       L2, reset by the same signal, has left reset. The response to such a
       request can meet a new load with the same tag.
     - The top logic and the partitions clear at one edge, and one edge of
       reset clears the whole block. The cluster holds ``rst_n`` low for at
       least three cycles, so the cores and the L2 stay in reset until the
       block has cleared.
     - ``reset`` (pulses of three cycles in mid-traffic with the cores and
       the L2 following ``rst_n``, three of them while stores and
       store-data credits are on their way, and a check on the pulse
       length). With ``+reset_low=1`` the run fails on the pulse check and
       on stale transfers, and with ``+peer_wait=2`` added only on the
       pulse check

The cases found sound were the slot loop (25 cycles, 30 with every step at
its maximum, against 32 slots), the tag and macro widths, the bypass for
back-to-back post-increment loads, one return a cycle for a partition, the
A1 and A2 paths at SS with the derated macro, the 180 um wires between the
levels, the pin counts against the edge lengths, the converging tracks
beside a register-file copy, scan with SDFH flops and the clock gate's test
enable, and one clock in each mode.

The bench runs ``workload`` (the sustained load rate and the activity for
power), ``config`` (configuration packets, including a read while the
request channel is blocked) and ``mixed`` cover the rest of the interface
specification.
