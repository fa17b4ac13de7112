B5: the partition rebuilt from RTL and signed off again
=====================================================

B5 rebuilds the partition from RTL with the flow as it stood after T6 and T7 (layer RC table fitted to
extraction, macros on leaves of the tree's usual depth, slow clock edges mended, setup margins of 35 ps
after the tree and 23 ps after global routing) and one change of its own: hold is repaired 20 ps past zero
instead of 15 (``HOLD_SLACK_MARGIN`` in flow/lompoc_partition/config.mk), because B4 signed off at only
+2.3 ps at FF once extracted. Flow and configuration of 82500f9. Eight
threads; detailed routing ran beside the top's synthesis, placement and clock tree.

.. image:: lompoc_partition_routed.png

===================================  ===========================================
Clock tree (placement parasitics)    mean insertion 259.7 ps slow (with the port's driving cell), 127.8 ps fast
Timing repair after the tree         9,896 cells added; setup +121.9 ps SS, hold +20.0 ps FF
Global route                         overflow 0, 31.3% usage
Detailed route                       violations 9,044, 1,076, 748, 14, 3, 3, 0 (1 h 29 min)
Routed clock insertion               236.2 ps mean at SS, 201.7 to 263.5 ps (views/clock_insertion.rpt)
===================================  ===========================================

``signoff run signoff/lompoc_partition.toml --record`` on B5 (build/signoff/lompoc_partition) gave::

    SIGNOFF PASS lompoc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

A recording run takes ``record`` as not applicable and writes runs/signoff.csv. With that file committed,
a plain ``signoff run signoff/lompoc_partition.toml`` on the same GDS (build/signoff/partition_plain) gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lompoc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

 The plain run before it,
on the same GDS, failed ``record`` alone, on the three figures that moved from B4 (cell area 4,449.5
against 4,260.3 um2, setup +65.0 against +111.8 ps, wire length 174,453 against 168,113 um) and passed the
other 27 checks.

================================  ===========================
Setup WNS, func                   +65.0 ps SS, +149.0 ps TT, +196.7 ps FF
Hold WNS, func and shift          +17.3 ps FF, +36.3 ps SS
Clock latency, skew, slew         253.2 ps, 58.4 ps, 31.8 ps
Port skew                         16.9 ps
DRC, router violations            0, 0
IR drop                           0.78% (5.5 mV, limit 1.0%)
Power, steady window              17.09 mW, 13.43 mW of it macros
Cells, area, utilization          34,815 placed, 4,449.5 um2, 65.5%
================================  ===========================

Against B4 the hold margin grew from +2.3 to +17.3 ps, at the cost of 2,500 more hold buffers (the area
went from 4,260 to 4,450 um2) and 47 ps of setup slack, which stays positive at every corner.

B6: B5 rebuilt on a new machine
-------------------------------

The machine's build cache was empty, so ``make partition-gds`` rebuilt the partition from RTL with B5's
flow and configuration (unchanged since 82500f9), on 14 threads instead of 8 (``NUM_CORES=14``). The first
try stopped in the floorplan step: under the parent make's ``-j4`` the flow's own make raced its SDC
rule ("No rule to make target 2_1_floorplan.sdc"); the flow's stages now run with ``-j1`` (7be8c90).

The detailed route gave B5's counts exactly (9,044, 1,076, 748, 14, 3, 3, 0) in 22 min 4 s; synthesis to
views took 45 minutes. ``signoff run signoff/lompoc_partition.toml -j 4`` (build/signoff/lompoc_partition,
11 minutes beside the top's synthesis and placement)::

    SIGNOFF PASS lompoc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` passed 20 of 20 items against runs/signoff.csv: B6's figures are B5's (setup +65.0 ps,
hold +17.3 ps, cell area 4,449.5 um2, wire length 174,450 um, 17.094 mW).

The project's own checks on B6 (``make -k own-partition``) give B5's figures: four-state simulation and
its self-test pass; scan shift passes on the routed netlist; the target checks pass and so does their
self-test; stage margins 0, 35, 23 and 0 ps pass; flat timing passes (setup +65.0 ps at func SS, hold
+17.3 ps at FF, shift likewise); the slack correlation passes (500 worst endpoints, max 23.2 ps, none
outside 25 ps); the layer RC check fails as before (64.3% of 2,742 nets within 10%, against 90%).
