T11: the top's grid for the register files, and global-route capacity from T10's route
=====================================================================================

Where T10's drop came from
--------------------------

T10's sign-off run measured 3.28% (VDD) and 4.31% (VSS) of static drop at the store buffer's register
files, against the top's 2.0%. Its power list gives each ``fakeregfile_128x64`` 6.7 mW and each
``fakeregfile_32x46`` 5.7 mW: sign-off adds the specification's 2.0 and 1.0 mW to the Liberty view's own
power, so the five macros at the strip's south edge draw 30 mW, more than the strip's 36,821 logic
cells (about 12 mW). The worst standard cells (15 mV on VDD) stood beside the macros at x 110 to
160 um; elsewhere the strip dropped 1 to 5 mV.

The flow's own estimate (``flow/top/ir_probe.tcl``: the grid rebuilt on a placed top, each partition
and macro at its share from T10's sign-off power list, the logic's 12 mW spread evenly, feed points from
the bump file) gives 3.28% and 4.30% on T10's placed top, against sign-off's 3.28% and 4.31%. On that
placement, one grid change at a time (scratch runs in build/irprobe, two threads each, about three
minutes a rail)::

    grid                                                              VDD      VSS
    T10: M5 macro straps 0.12 um / 2.16, 3 M7 pairs a period,
         M8/M9 1.6 um every 8 um                                       3.28%    4.30%
    T10 with the specification's 2.0 and 1.0 mW alone per macro       0.82%    -
    macro straps every 1.08 um                                         3.07%    -
    5 M7 pairs a period                                                2.69%    -
    + macro straps 0.216 um every 1.08 um                              2.28%    2.92%
    + M8/M9 every 4 um (breaks the kit's 1.0 um wide-metal spacing)    1.65%    2.18%
    + 7 M7 pairs a period                                              1.63%    2.15%
    the same, register-file copies moved out from under the M7 bands   1.12%    1.59%
    T10's grid, copies moved                                           -        4.10%
    + 5 M7 pairs and the macro straps, copies moved                    -        2.75%
    7 M7 pairs, macro straps, M8/M9 1.6 um every 5.2 um, copies moved  1.36%    1.85%   (T11)
    the same with M8/M9 2.0 um every 6 um                              1.38%    1.72%

Both ``fakeregfile_128x64`` copies stood under a cluster band (x 110.4 to 126.2 and 252.3 to
268.1 um), where the top may draw no M7 strap, so their current came through M6 from M7 straps up to
16 um away. The mesh on M8 and M9, which carries the strip's current from the pads (VSS pads sit at
y 50 um, above the macros), was the larger part. T11 takes the row marked T11: the kit's wide-metal
rule (M8.S.8, M9.S.8: 1.0 um between edges of 1 um and more) sets the 5.2 um pitch, and the
specification's grid table names 1.6 um straps. The floorplan moves each copy outward until it clears
the bands and the partitions' pin rows (west copy to x 101.52 um, east copy to x 268.272 um). The
sign-off configuration's feed points are regenerated from the new mesh (``make -C flow/top bumps``).

Global-route capacity: what T10's route used
--------------------------------------------

T10's one-pass route (its DEF) gives the share of each layer's tracks that the router used, by 10 um
square. In the rows at y 30 to 50 um over x 120 to 300 um, M4 used 50 to 70% and M6 55 to 74% of
all tracks, M5 20 to 38% and M7 almost none; in the rows below y 30 um, M4 and M6 used 5 to 50%.
Most of the horizontal wire there is the strip's own (nets of fanout up to eight: 13.7 mm on M4 and
11.9 mm on M6 within x 200 to 300 um, y 30 to 50 um), such as the store buffer's second-data
registers of core 3 at x 185 to 192 um, fed from buffers at x 300 to 308 um; the partitions' buses
add 9.5 mm. A picture of a 5 um square at (244, 40) um shows M6 taken on nearly every track.
Under every M5 strap, the via stacks to the rails put an M4 landing pad on a rail track every
0.54 um for each supply, which costs a wire crossing the strap two to four of every eleven M4
tracks. Global routing had M4 at 0.10 and M6 at 0.05 and saw no overflow.

T11 sets M4 to 0.20 and M6 to 0.15 (flow/top/fastroute.tcl). As a check of that change alone,
T10's tree-stage database was routed globally with it (30 extra rounds at most; no overflow, wire
length 605,015 um against 591,531 um) and the router's first pass run on it on nine threads; it was
stopped at 60% with 11,237 violations, where T10's first pass had 12,078 (6,212 against 6,508 at
30%). The change alone takes about 7% off.

Variants to global route
------------------------

Floorplan to global route on the flow of 240d354 (synthesis of T10 reused), side by side on four
and five threads:

- T11a: the committed flow (grid, copies moved, M4 0.20 and M6 0.15).
- T11b: T11a with one site of padding on each side of every cell in global and detailed placement
  (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and _DETAIL_PLACEMENT = 1) and a density of 0.50. Detailed
  placement stopped (DPL-0033): the clock mux's two fixed cells abut, and the padding check fails on
  them. Not pursued.
- T11c: T11a with T10's global-route capacities (M4 0.10, M6 0.05), for comparison.

=====================================  ====================  ====================  ====================
Global route                           T10                   T11a                  T11c
=====================================  ====================  ====================  ====================
Setup WNS, SS                          +18.6 ps              +2.0 ps               +22.8 ps
Hold WNS / TNS, FF                     +14.4 / 0 ps          +15.0 / 0 ps          +14.6 / 0 ps
Overflow                               0                     0                     0
Wire length                            591,531 um            600,529 um            590,853 um
Hold buffers: repair after the tree    3,488                 3,542                 3,540
chains after the tree / after GRT      3,684 / 359           2,861 / 244           1,737 / 249
Standard cells                         51,332                51,872                -
Densest 10 um square                   75.2%                 71.0% (x 300, y 40)   -
Drop estimate VDD / VSS (placed)       3.28 / 4.30%          1.37 / 1.86%          (same grid)
=====================================  ====================  ====================  ====================

T11a's drop estimate is ``make -C flow/top ir-probe`` on its own placed database with the feed points
regenerated from its grid. The longer detours of T11a's global route cost 20 ps of setup against
T11c.

Region capacity in the band
---------------------------

A further probe globally routed T11a's tree-stage database with 35% taken off M4 and M6 in the band
alone (x 100 to 330 um, y 28 to 58 um; ``set_global_routing_region_adjustment``) on two threads. It
had not ended 20 of its 30 extra rounds after 75 minutes and was stopped: the band cannot give up
that share without overflow, which is what the detailed route finds.

T11a's first detailed-route pass
--------------------------------

On twelve threads, beside T12's placement and tree on four, stopped at 90% of the first pass
(59 minutes) to free the cores for T12. The router's running counts against T10's (14 threads):

==========  ==========  ==========  ==========
Pass 0      T10         T11a        T12
==========  ==========  ==========  ==========
30%         6,508       5,586       4,746
60%         12,078      10,470      9,857
80%         15,317      13,832      12,429
90%         15,317      13,832      12,429
end         23,111      -           19,262
==========  ==========  ==========  ==========

T12: a 64 um strip
------------------

T11a's change leaves the band above the copies short of tracks. The outline has room for a taller
strip: the floorplan check allows 2.3 to 1, which a 64 um strip meets (die 378.432 x 162.54 um, 2.33
to 1; strip 65.34 um above the core margin, partitions' lower edge at 66.96 um). T12 is T11a's flow
with ``STRIP_HEIGHT=64.0`` on make's command line, floorplan to global route on four threads:

- floorplan check: 0 misses (die 2.33 to 1, M7 bands 33.4%, no M7 supply shape in them);
- global route: no overflow, wire length 576,190 um (T11a 600,529 um), setup +23.2 ps, hold
  +14.4 ps; 51,154 cells, 7,488 um2, densest 10 um square 72.3%;
- drop estimate on its placed database with feed points from its own grid: 1.37% (VDD), 1.85% (VSS).

.. image:: lompoc_dae_t12_placed.png

T12 placed (``make -C flow/top image``; partitions as abstracts along the north, register files in orange,
M7 bands hatched, M7 straps in green): the strip's logic fills the rows under the partitions, where the
buses come down, and leaves gaps between the register files below.

Its detailed route ran on 14 threads from global route. The first pass took 1 h 4 min::

    [INFO DRT-0199]   Number of violations = 19262.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    314      0    236      0     74      0      6      0
    EOL                  0    912      0    181      0    135      0     30      0      6      0      1
    Metal Spacing      126    551      0   1295      0    744      0    169      0     41      0      4
    Recheck             15   2493      0   1434      0    332      0    116      0     58      0      4
    Short                0   1893     77    575     17    569     29    121     20    176      6      2
    eolKeepOut           0   4890      0    664      0    770      0    149      0     24      0      3
    Total wire length = 488874 um.

=================  ===========  ===========
First pass         T10          T12
=================  ===========  ===========
Violations         23,111       19,262
on M2              11,859       10,739
on M3              5,095        4,149
on M4              3,720        2,550
on M6              498          305
Wire length        499,403 um   488,874 um
=================  ===========  ===========

The second pass, which reroutes every region again, reached 30% in 33 min 33 s with the running
count down from 19,262 to 14,521 (T10's second pass: 20% in 23 min 29 s with no change in its count
yet; T12's: 20% in 28 min 28 s, a clean-clone ``make ci`` of e56a2b2 running beside it for 25 of them (CI PASS)). It was
stopped at 42 minutes, between 30 and 40%: at that pace a pass takes about 1.5 to 2 hours, the route,
which needs several more passes, needs a run of five hours or more from T12's global route (with an
empty cache, ``make -C flow/top route`` rebuilds that from the committed flow in about 1.5 hours).

What is still open
------------------

- The first pass leaves 19,262 violations, still twice the partition's 9,044 against 2.8 times its
  wire; M2 holds 10,739 of them (end-of-line keep-out 4,890), spread over the strip, and the second
  pass runs at about half the first one's speed.
- The new grid's drop is the flow's estimate; sign-off has not measured it on a routed top.
- T11a's setup at global route (+2.0 ps) came back in T12 (+23.2 ps) with 4% less wire.
