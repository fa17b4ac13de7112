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
