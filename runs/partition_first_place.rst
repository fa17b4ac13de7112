P1 and P2: first partition placement and the queue depth
========================================================

The first full-size run took the partition RTL through synthesis, the project's floorplan (LDQ macros at
mid-height against the side edges, core pins along the north edge in the core's order, unit pins around the
clock pin in the middle of the south edge), scan-flop swap, taps, power grid and placement at 1.176 ns, with
the queue depth at its planned 6. Timing was read at the slow corner with placement parasitics and ideal clocks.

Figures of P1 (``build/flow/lompoc_partition``, depth 6)::

    die                  83.160 x 90.180 um
    standard cells       21407 (3264.0 um2), of which 4654 flops
    utilization          54.1% (cells, taps and macros over the core)
    threshold voltage    LVT 20533, SLVT 874 (4.1%), RVT 0
    setup WNS, slow       215.6 ps
    hold WNS, fast        -2.5 ps

The worst paths end at the ``unit_op_payload`` and ``unit_store_data`` output registers. They use 125 ps of
the 341 ps that the partition keeps of its unit_* budget, so the budget binds them and not the logic. The
deepest internal path runs from the issue skid buffer's valid to the LDQ macro's read address (14 cells,
+249 ps). A trial global route of the placed database had no overflow at 26% usage.

P2 synthesized the partition at every legal depth to apply the sizing rule (the depth in 4 to 8 that brings
the partition nearest 26,000 cells):

==========  ===========
Depth       Cells
==========  ===========
4           19,959
5           20,902
6           21,547
7           22,902
8           24,037
==========  ===========

No depth reaches 26,000 cells. Each entry adds about 1,000 cells and 180 flops, so depth 8 is nearest and was
chosen. The die was re-derived for it (P3). The hold misses are before any repair and are left to the clock-tree
stage.
