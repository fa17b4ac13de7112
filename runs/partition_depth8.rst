P3: partition at depth 8
========================

The partition was rebuilt at ``EXEC_QUEUE_DEPTH`` 8 on a core of 86.4 x 89.1 um (16 strap pitches of 5.4 um,
330 rows), sized for 54% from the depth-8 synthesis. Synthesis to placement took 14 min 45 s on 8 threads.

::

    die                  88.560 x 91.260 um
    core area            7698.2 um2
    standard cells       23689 (3552.0 um2), of which 5018 flops
    macros               561.8 um2
    utilization          53.9% (cells, taps and macros over the core)
    threshold voltage    LVT 23032, SLVT 657 (2.8%), RVT 0
    setup WNS, slow       222.0 ps
    hold WNS, fast        -2.6 ps

The first run at this depth left 3,648 supply pins open: the buffers that global placement and repair insert
(BUFx2 to BUFx6f) got no power or ground until a later global_connect. The project's placed-design check
(``scripts/check_placed.tcl``) found them. The flow now runs ``global_connect`` after global placement,
resizing and detailed placement, and the same run then gave the figures above with every supply pin
connected. The floorplan check (``scripts/check_floorplan.tcl``) passes: 487 core pins on the north edge in
order, 382 pins on the south edge, clk 0.04 um from the middle, macros MY (west) and R0 (east) at
mid-height, no cell within 1 um of a macro, 5,018 scan flops and no plain flop, 53.9% utilization.

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions, constrained and
sdc (20 of 20 items).

Not run yet: clock tree, routing, extraction and sign-off timing; the slack above is pre-CTS with ideal clocks.
