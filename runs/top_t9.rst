T9: the kit's hold buffers for the top's hold
============================================

T9 takes T8's placement (T8's results up to 3_place, copied) and builds the tree again with two changes:

- hold repair and the delay chains may use the kit's hold buffers HB1xp67 to HB4xp67 (LVT), which the
  platform's ``*xp*`` pattern bars; post_cts.tcl frees them for hold repair and the chains only and bars
  them again before any other repair (the chains use HB4xp67, assumed at 25 ps a cell at FF);
- the register tree is matched to B5's routed insertion delay (236.2 ps, views/clock_insertion.rpt), and
  repair after the tree reads B5's routed views, as a rebuild with ``make`` would.

Flow of 7624362 for the tree step (setup guard of 100 ps alone); the guard that also counts each chain
cell's delay at SS came after this step. Three threads for the tree, eight for global routing.

Clock tree
----------

::

    partition mean insertion delay     236.2 ps
    partition register mean arrival    443.4 ps
    after delay buffer 3               438.7 ps
    difference, top minus partition    -4.7 ps

===============================================  ====================  ====================
After the tree, placement parasitics             T8 (BUFx2 only)       T9 (hold buffers)
===============================================  ====================  ====================
Cells added by repair (cap 8%)                   4,408                 4,407
Hold WNS / TNS after repair, FF                  -41.7 / -8,428 ps     -7.4 / -82 ps
Delay-chain cells                                5,938 BUFx2           2,632 HB4xp67
Hold WNS after the chains, FF                    +2.0 ps               +2.4 ps
Setup WNS after the chains, SS                   +35.3 ps              +20.5 ps
Standard cells / area                            53,917 / 7,479 um2    50,609 / 7,443 um2
Densest 10 um square (south of the L2 port)      82.6%, 3,401 pins     67.7%, 2,225 pins
===============================================  ====================  ====================

With the hold buffers, repair alone comes within 7.4 ps, and the L2 port's corner is no longer the
densest square: the strip's middle rows, at 65 to 70%, now are (``make -C flow/top density``). Setup fell
to +20.5 ps because the guard let chains of HB4xp67, which are slow at SS, in front of endpoints with
100 ps of setup slack; the guard now counts 90 ps for each cell.

Global route
------------

Global routing cleared its overflow after 13 extra iterations (T8: 21), at 22.0% usage. After repair_design
and the setup-only repair at 23 ps (setup +22.8 ps), the chains at global route, still with the 100 ps
guard alone, took hold to +1.9 ps and setup to -63.6 ps (TNS -107.1 ps)::

    round 1: 560 endpoints under the margin (0 ports, 36 held by setup), 538 buffers; hold WNS 1.9 ps fast, setup WNS -63.7 ps slow
    post_global_route: setup WNS -63.6 ps, TNS -107.1 ps (slow); hold WNS 1.9 ps, TNS 0.0 ps (fast)

so the guard's per-cell term is needed at this stage too. The densest 10 um square of the global-routed
database is at 72.8% with 2,421 pins (T8: 88.6% with 3,717); 51,290 standard cells, 7,530 um2.

Detailed route, first pass only
-------------------------------

T9's detailed route was started on 10 threads to compare its first pass with T8's, and stopped after 60%
of it:

==================  ============================  ============================
First pass          T8                            T9
==================  ============================  ============================
20%                 0 violations, 5 min 45 s      0 violations, 5 min 4 s
30%                 8,372, 8 min 55 s             8,000, 7 min 48 s
40%                 8,372, 13 min 49 s            8,000, 12 min 59 s
60%                 15,730, 27 min 16 s           15,362
==================  ============================  ============================

The violations hardly moved, so the crowded corner at the L2 port was not what makes the top's detailed
route slow: the violations come from the strip as a whole, where repair, hold buffers and the copied clock
gates bring the middle rows to 65 to 70% of the area. The next run needs to find where in the strip they
lie (the router's report at its fifth pass, or a pass capped at one iteration) before changing the strip.

T9b: global route again with the full guard
-------------------------------------------

T9b repeats T9's global-route step from T9's tree (a copy of its results up to 4_cts) with the guard that
counts 90 ps at SS for each HB4xp67 of a chain (flow of 6a050b2)::

    round 1: 560 endpoints under the margin (0 ports, 85 held by setup), 480 buffers; hold WNS -11.7 ps fast, setup WNS 22.2 ps slow
    round 4: 85 endpoints under the margin (0 ports, 85 held by setup), 0 buffers
    post_global_route: setup WNS 21.1 ps, TNS 0.0 ps (slow); hold WNS -11.7 ps, TNS -126.3 ps (fast)

Setup is back above zero, and 85 endpoints keep a hold miss of up to 11.7 ps because a chain of HB4xp67
would cost them more setup slack than they have. They need a smaller delay cell (HB1xp67 or HB2xp67)
chosen by the miss, which the chains do not do yet.
