T12: the top routed in full, and a timing ECO for the routed top
===============================================================

T12's detailed route
--------------------

T12's global-routed database (64 um strip, runs/top_t11.rst) was routed in full on 14 threads
(``make -C flow/top route NUM_CORES=14``, flow of e56a2b2, DETAILED_ROUTE_END_ITERATION 20). The first
pass repeated the earlier T12 attempt exactly (19,262 violations), as the router does at a fixed thread
count. Passes, from the router's log::

    pass   violations after   time
    0      19,262             1 h 12 min (beside a one-thread trial, below)
    1       3,288             1 h 41 min
    2       2,164             1 h 24 min
    3         262             58 min
    4         142             29 min
    5          74             20 min (the router kept about two of its 14 threads busy)

The seventh pass was still at 10% after 18 minutes when this record was written, six hours and
40 minutes after the route started. The router stops at no violations or after pass 20, and writes its
database only then, so a run stopped before that keeps nothing. A step that ran the router again on a
routed database, to carry a route on from fewer passes, was written and then taken out unrun, since
the router's first pass on a routed database routes every net again (runs/top_t13.rst).

After the second pass, 822 of the 3,288 were M2 end-of-line keep-outs and 471 M3 spacing; by 40 x 20 um
square, the most lay at y 40 to 60 um over x 160 to 280 um (528, 440 and 371), the strip's upper rows
where T10's route had been densest.

After the third pass (2,164), 676 lay in the 5 um of rows at y 45 to 50 um, and 283 in the 20 x 10 um
square at x 180 to 200, y 40 to 50 um; 489 were M2 end-of-line keep-outs and 328 M3 spacing. Passes
from the second to the fourth took 58 to 101 minutes each: the router works on every square that holds a
violation, and these lay in many.

Cell area by 10 um square on T12's global-routed database (``make -C flow/top density``) shows why the
upper rows are hard. The strip's cells sit between x 40 and 330 um, at 45 to 72% of each square's area
in the rows at y 20 to 60 um (72.3% at x 170 to 180, y 40 to 50 um), while the columns at x 0 to 40 and
330 to 378 um hold almost none; the whole strip averages 31% (7,488 um2 of cells in 24,200 um2). The
placer meets its density of 0.42: after detailed placement (T12's 3_5_place_dp.odb, 39,863 cells,
6,021 um2) the same squares hold 35 to 45%. The clock-tree stage then adds 10,855 cells and 1,407 um2
(4_cts.odb: 50,718 cells, 7,428 um2), and they land in the rows that already hold the most: hold
repair found 7,017 endpoints short of hold and inserted 3,497 buffers, the delay chains 3,523, beside the clock tree's own buffers, so that
T12's global-routed top holds 7,330 hold-buffer cells (HB*). The square at x 170 to 180, y 40 to 50 um
goes from 44% to 72%. The hold buffers, not the placer, fill the rows where the router spends its
time; fewer of them, or room left for them, is the next step for the route's time.

Why global-route slack ran ahead of sign-off on T10
---------------------------------------------------

T10's sign-off run found setup at SS -120.3 ps where global routing had reported +18.6 ps. The worst
path (``u_receive3.head_valid[3]`` to ``u_pipe.m1_slot_q[0]``) was timed once with global-route
parasitics on T10's 5_1_grt.odb and once with T10's extraction on its 6_final.odb, in the flow's
environment (one thread each)::

                                          global route   extracted
    launch clock arrival                  505.96 ps      510.96 ps
    capture clock arrival                 1,591.78 ps    1,584.02 ps
    _32198_ (OR4x1, after a 30 fF net)    148.5 ps       203.3 ps
    place8781 (BUFx2)                     85.2 ps        107.7 ps
    place8623 (BUFx5, fanout 24)          109.3 ps       127.9 ps
    _41597_ (OA22x2, on that net)         114.0 ps       156.5 ps
    slack                                 +40.5 ps       -120.3 ps

The clock trees agree within 8 ps at either end. The difference is in the data path's long and
high-fanout nets, whose extracted capacitance and resistance exceed the global-route estimate: the net
out of ``place9513`` reads 30.2 fF at global route and 40.9 fF extracted, and the gate delays that
include those nets' wire delays grow by 20 to 55 ps each. This agrees with the layer RC check on T10
(median estimate/extraction 0.917 with the fitted table, 37.3% of nets within 10%). T10's route was
a one-pass route with detours; how much of the gap a converged route keeps is measured below.

A timing ECO on the routed top
------------------------------

``make -C flow/top eco`` (flow/common/eco_timing.tcl) copies 6_final.odb and its extraction into a
variant of its own, reads the SPEF at both corners, repairs slew and capacitance, then setup with a
10 ps margin and hold with a 5 ps margin; only new and resized cells are legalised, and the nets of
every changed cell and of every cell within 0.3 um of one lose their wires. Global routing then routes
them incrementally and the router runs again; where it stops on DRT-1231 (a pin without an access
point, seen in the partition's hold ECO), that pin's cell's nets lose their wires too and it runs
again, up to four times. The variant then runs the flow's fill, report and GDS steps.

A dry run on T10's routed top (``ECO_DRY_RUN=1``, which stops before rerouting; one thread, about
five minutes, run twice with the same figures)::

    setup WNS before, slow      -120.3 ps
    setup TNS before, slow      -4,463.2 ps
    hold WNS before, fast       +4.1 ps
    repair_design               124 resized, 16 buffers (157 slew, 6 capacitance misses)
    repair_timing -setup        199 endpoints; 109 resized (86 to a faster Vt, 23 up), 3 cloned,
                                8 pin swaps
    repair_timing -hold         6 hold buffers
    setup WNS after repair      +10.3 ps (extracted wires, changed nets estimated)
    hold WNS after repair       +5.0 ps
    cells changed               237 (25 added); 1,102 abutting cells; 2,380 nets to reroute

The ECO has not yet been run on T12's route; it needs T12's routed and extracted database.

T13: the tree stage with a 5 ps hold margin (trial)
---------------------------------------------------

Almost all of the 7,017 endpoints that the tree stage's hold repair found were scan links (SI pins)
with about +7 ps of hold slack at FF, short only of the flow's 15 ps margin (HOLD_SLACK_MARGIN); repair
then stopped at its cap of 8% of the instances, and the delay chains took the rest. T13 repeats T12's
tree stage from T12's placement with HOLD_SLACK_MARGIN = 5 (one thread, in a work folder of its own,
beside T12's route; ``make -C flow/top ORFS_ARGS='HOLD_SLACK_MARGIN=5 do-cts'``)::

                                          T12 (15 ps)         T13 (5 ps)
    endpoints short of the margin         7,017               2,158
    hold buffers from repair              3,497 (cap hit)     2,287 (all met, hold WNS +5.0 ps)
    delay-chain buffers                   3,523               3
    cells after the tree stage            50,718              45,988
    cell area after the tree stage        7,428 um2           6,945 um2
    densest 10 um square                  71.7%               66.2%

That takes 4,730 cells and 483 um2 out of the strip's busiest rows, but those rows still hold 50 to
66% after the tree. The margin was set for the partition, where flat timing reads hold inside the block
4 to 6 ps worse than alone; at the top, hold misses left after routing would go to the ECO above, which has not yet been
run through rerouting.
T13's global route (``ORFS_ARGS='HOLD_SLACK_MARGIN=5 do-5_1_grt'``, eight threads, 21 minutes) has no
overflow and 567,797 um of wire (T12: 576,190 um); after it the delay chains added 528 buffers and hold
repair 11. Its stage report: setup +24.5 ps at SS, hold +5.0 ps at FF, against T12's +23.2 and +14.4 ps;
46,648 cells (T12: 51,154), 7,027 um2, densest 10 um square 66.6%. T13 has not been routed, and the flow
still has the 15 ps margin.
