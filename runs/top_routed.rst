T5 and T6: the top's clock tree and routing
==========================================

Both runs place the top against the signed-off partition B4 (its abstract and a Liberty view per corner,
each written in a session of its own from constraints without ``set_driving_cell``), at a placement
density of 0.42 instead of T4's 0.60, with the top's own four scan chains stitched after global placement
(2,162 or 2,163 flops each) and buffers on the ``clk``, ``scan_clk`` and ``scan_mode`` ports.

.. image:: lompoc_dae_placed.png

The placed T6 (partitions as abstracts along the north, memories in orange, M7 bands hatched): at a density
of 0.42 the strip's logic spreads over most of its width instead of its middle 210 um.

Clock tree
----------

The partitions' and memories' clock pins are held back from the tree builder. After it has built the
register tree, ``flow/top/post_cts.tcl`` adds an H trunk from the clock mux: a buffer at the mux, a
repeater halfway along each arm, a buffer midway between each pair of partitions and one at each
partition's clock pin. Delay buffers then go in ahead of the register tree until its mean arrival meets the
partition's boundary registers, the memories are hung on leaves of the tree's usual depth, and every
driver behind a clock edge slower than 65 ps at SS is upsized or gets buffers near its loads.

::

    clock at u_partition0              212.6 ps
    clock at u_partition3              211.9 ps
    partition mean insertion delay     281.9 ps
    partition register mean arrival    494.1 ps
    after delay buffer 7               495.7 ps
    difference, top minus partition    1.6 ps

The trunk reaches the four partition pins within 0.7 ps of each other. The partition's figure of 281.9 ps
is the estimate from its own clock-tree stage; its routed database gives 260.0 ps, so the top's registers
stand about 20 ps after the partition's boundary registers at SS.

T5 clocked the L2 interface's registers up to 155 ps after the free branch. Their clock gates' nets
spanned the strip, and the buffers that the slow-edge step put near their loads added a level. Hold
repair then stalled on the L2 port's input registers: it kept adding buffers that changed nothing, and it
was capped at 8% of the instances (RSZ-0060 is caught, and the repair after global routing is left out at
the top)::

    final |       0 |    3360 |            0 |    +0.6% | -48.723 | -10216.772 | u_l2_interface.response_data[111]$_DFF_P_/D

The input path itself is short; its budget counts from the registers' mean clock arrival (305 ps at FF),
and the capturing register is clocked some 60 ps later. T6 copies each of the 80 clock gates into every
20 um square that holds its registers (681 copies), so that the tree reaches the gates at leaf level:

==================================  ==================  ==================
After the tree, placement RC        T5                  T6
==================================  ==================  ==================
Register clock arrival, FF          235 to 345 ps       231 to 306 ps
Worst clock pin slew, SS            61.3 ps             60.8 ps
Cells added by repair               3,378               4,892
Setup WNS, SS                       +35.2 ps            +35.1 ps
Hold WNS / TNS, FF                  -46.7 / -10,217 ps  -41.6 / -9,269 ps
==================================  ==================  ==================

The L2 port's input registers are still late in T6: the leaf that clocks them (``clkbuf_leaf_156``) drove
a slow edge, and the buffers added below it cost a level. Splitting such a leaf into copies that share its
input, rather than adding buffers below it, keeps the level count and is the next step.

Global routing
--------------

T5's global route did not converge. After 30 extra iterations the router turned off the clock nets'
non-default rules and started again, and the run was stopped there. A short global route of T6 with
``-allow_congestion`` showed why: 16 overflowing edges in all, on M4, M5 and M6 beside the pins of
address-register copy B. The layer adjustments that the flow's floorplan stores (a quarter off every layer)
were the cause, so the top now takes 10% off M4 and 5% off M5 to M7, applied again before global routing
(the floorplan's values stay in the database otherwise)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              661434        215420           32.57%             0 /  0 /  0
    M4              743799        220972           29.71%             0 /  0 /  0
    M5              734627         68217            9.29%             0 /  0 /  0
    M6              534172        175224           32.80%             0 /  0 /  0
    M7              384988          2364            0.61%             0 /  0 /  0
    Total          3885750        887572           22.84%             0 /  0 /  0

With the flow's repair after global routing left out, setup read -127 ps, all of it on ``scan_en`` to the
copied clock gates' SE pins (the flow's constraints leave ``scan_en`` free, and the far pins saw 1.4 ns
edges). ``flow/top/post_global_route.tcl`` now runs repair_design and a setup-only repair at the stage's
23 ps margin: 153 buffers on 52 nets for slew and capacitance, then::

    post_global_route: setup WNS 22.9 ps, TNS 0.0 ps (slow); hold WNS -57.9 ps, TNS -17581.4 ps (fast)

Checks on the global-routed T6
------------------------------

``signoff run --early`` on 5_1_grt.odb (build/signoff/top_early_t6) fails one item: the four ports
``core*_issue_op[47]`` are unconstrained, because each partition drives the bit as a constant and its
Liberty view has no arc for it. The target checks pass on the placed database (SLVT 6.2% of logic cells,
bands 33.3%, channels 6.05 um, every pin rule) and on the clock tree (top registers against each
partition's boundary registers: -1.2 ps at SS and +2.8 ps at FF). The scan trace of the global-routed
netlist finds the 20 chains, 28,721 scan flops, each on one chain, and the shift run at 100 MHz returns the
pattern on every chain (``make -C scripts/sim scan-top TOP_NETLIST=.../5_1_grt.v``, 2,419 cycles, 24 min)::

    chain 15: length 1255, inverted, 1165 bits compared, 0 mismatches
    chain 16: length 2162, true, 258 bits compared, 0 mismatches
    chain 19: length 2163, inverted, 257 bits compared, 0 mismatches
    SCAN PASS: top

Detailed routing
----------------

T6's first detailed-route pass ran for over 50 minutes on 14 threads and held about 18,000 violations at
90% of the die, against 8,529 for the whole first pass of the partition. It was stopped unfinished, so the
top has no routed database, GDS or whole sign-off run yet.

T7: splitting slow drivers
--------------------------

T7 repeats T6's tree with the slow-edge step splitting a driver into copies that share its inputs instead of
adding buffers below it (two copies, at ``clkbuf_leaf_156`` and its neighbours). The FF register spread is
80 ps, and hold repair stalls at -51.4 ps on ``u_l2_interface.response_data[121]`` against T6's -57.9 to
-59.4 ps, so the split alone does not bring the L2 port's input registers to the mean arrival. Their leaves
need to be driven from the tree's usual depth, or their budget counted from their own arrival.
