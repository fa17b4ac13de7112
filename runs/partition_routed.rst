B1 to B4: partition to GDS and the first whole sign-off run
===========================================================

The partition went from placement to GDS with scan chains stitched by location after global placement (four
chains of 1,254 or 1,255 flops, west to east in vertical lanes, both ends at the south edge; chains 1 and 3
come out inverted because SDFH has only QN), a clock tree of LVT BUFx4/8/12 with the clock wire model on M5,
the LDQ macros' clock pins hung one level above the nearest register leaf, the constraints read again after
the tree, and repair at the slow and fast corners with a 15 ps hold margin.

B1 gave the builder the whole LVT buffer list: it used BUFx24 at every level, the macro clock pins arrived at
194 and 332 ps against a register mean of 279 ps, and hold repair stopped (RSZ-0060) after 5,149 buffers. B2
put the macros on copies of leaf buffers; they arrived 50 ps late and repair stopped again. B3 limited the
tree to BUFx4/8/12 (7,718 hold buffers, global route +105.6 ps, no overflow). B4 drove the macros' buffer
(BUFx12) one level above the leaf.

B4 figures:

===================================  ===========================================
Clock tree (placement parasitics)    mean insertion 281.9 ps slow, 157.9 ps fast
Global route                         overflow 0, 30.4% usage, setup +106.0 ps
Detailed route                       violations 8,529, 1,016, 711, 0
Final database                       32,166 cells, 4,260 um2, 63.05% utilization
Hold buffers                         7,408 (3,950 of the short endpoints are scan SI pins)
===================================  ===========================================

``signoff run signoff/lompoc_partition.toml`` on B4 (build/signoff/partition_full) gave SIGNOFF FAIL on two
items, with everything else passing:

================================  ===========================
Setup WNS, func, SS               +111.8 ps (TT +176.8, FF +213.7)
Hold WNS, func, FF                +2.3 ps (SS +20.3)
Clock latency, skew, slew         260 ps, 50.6 ps, 34.3 ps
Port skew                         23.7 ps
DRC, router violations            0, 0
IR drop                           0.78% (limit 1.0%)
Power                             17.5 mW, 13.4 mW of it macros
================================  ===========================

The failures: ``structure`` found ``core_issue_op[47]`` constant, since only execute ops, whose strand bit
is 0, reach the issue port; the configuration now allows it with that reason, and the run has not been
repeated since. ``record`` found no row in runs/signoff.csv; it stands in signoff/pending.

Open: the hold margin at sign-off is only +2.3 ps on a scan link, against 4 to 6 ps that flat timing is
known to lose inside a block; power is taken over the whole bench run rather than its steady window; the
7,408 hold buffers raise utilization from 53.9% to 63.1%.

B4 signed off
-------------

With the ``[[allow]]`` for ``core_issue_op[47]`` in place and power taken over the workload's steady window
(365.7 to 1,776.9 ns), a first ``signoff run --record`` passed every check but ``record``, which failed only
because signoff/pending still held a row for it. With the row gone and runs/signoff.csv committed,
``signoff run signoff/lompoc_partition.toml`` on the same GDS (build/signoff/lompoc_partition) gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lompoc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================  ===========================
Setup WNS, func, SS               +111.8 ps
Hold WNS, func, FF                +2.3 ps
Power, steady window              17.2 mW
IR drop                           0.78% (limit 1.0%)
================================  ===========================

The testbench in that run is the one with the review cases R19 to R21 (commit c137047); the layout is B4's.
The hold margin is still thin, and the hold ECO that was to widen it is recorded in
`partition_eco.rst <partition_eco.rst>`_.
