T10: the top's straps at the partition's pitch
==============================================

T9b's first detailed-route pass
-------------------------------

T9b's global-routed database (setup +21.1 ps, hold -11.7 ps) was routed on 12 threads, beside other work
on three, and stopped once its first pass had ended (1 h 37 min)::

    [INFO DRT-0199]   Number of violations = 29559.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    624      0    445      0     93      0     14      0
    EOL                  0   1028      0    313      0    456      0     64      0     20      0      3
    Metal Spacing      148    776      0   2694      0   1677      0    316      0    123      0      6
    Recheck             14   2897      0   1907      0    684      0    143      0     52      0      1
    Short                0   2324    118   1169     37   1487     36    273     21    200      9      8
    eolKeepOut           0   5379      0   1157      0   2396      0    336      0    102      0      9

That is T8's count (30,552) again, on the same layers: M2 to M4 hold 27,000 of them. The router writes
no report of where they lie after its first pass, only after later ones.

Diagnosis
---------

The top's grid had M5 straps every 2.16 um and M6 straps every 4.32 um, against 5.4 um for both in the
partition, which routes clean at 65% utilization with an IR drop of 0.78% (B5). Every M5 strap meets
every M2 rail of its supply through a via stack with landing pads on M3 and M4, so over the strip's cells
there were 1.71 stacks per um2 against the partition's 0.69. The stacks take M3 and M4 track segments
and M2 access points beside the cells' pins. That fits the kinds and layers of the violations
(eolKeepOut, spacing and shorts on M2 to M4) and T9's finding that thinning the densest corner did not
change the count, since the stacks cover the whole strip; where the violations lie was not read, as no
report was written. Global routing does not see the stacks as blockage, which is why it
reported no overflow.

The specification's grid table (Power grid and IR drop) gives the top the partition's rails and
straps, so the denser pitch was the flow's departure from it. T10 draws the top's M5 and M6 straps every
5.4 um (flow/top/pdn.tcl); the M7 to M9 grid, the
macro grids and the rails are unchanged. Its IR drop is sign-off's to measure once the top is routed.

Hold after the chains
---------------------

T9b ended global routing 11.7 ps short of hold on 85 endpoints, which a chain of HB4xp67 would have
broken for setup. T10 hands what the chains leave to repair_timing -hold (post_global_route.tcl), which
chooses the cell by setup slack, with a cap of 1% new cells.

A hold ECO after detailed routing was also tried, on B5's routed partition: extracted with OpenRCX and
read at both corners, it gave hold +17.3 ps and setup +63.0 ps (sign-off: +17.3 and +65.0). With a trial
margin of 20 ps, repair added 142 cells and 283 nets lost their wires; the router then reported 397,007
violations at 30% of its first pass, and 397,023 when every untouched net kept its wires but lost its
guides, so that only 937 wires went to track assignment. The cause was not found; the ECO was stopped
and is not part of the flow.

Global route
------------

Flow of the commit that adds this record; floorplan to global route on four threads, beside T9b's route::

    [INFO RSZ-0032] Inserted 3488 hold buffers.                     (after the tree)
    hold_chains: after the clock tree, 3684 buffers
    round 1: 445 endpoints under the margin (0 ports, 88 held by setup), 359 buffers; hold WNS -8.7 ps fast, setup WNS 18.6 ps slow
    [INFO RSZ-0046] Found 88 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 70 hold buffers.
    post_global_route: setup WNS 18.6 ps, TNS 0.0 ps (slow); hold WNS 14.4 ps, TNS 0.0 ps (fast)

=====================================  ====================  ====================
Global route                           T9b                   T10
=====================================  ====================  ====================
Setup WNS, SS                          +21.1 ps              +18.6 ps
Hold WNS / TNS, FF                     -11.7 / -126.3 ps     +14.4 / 0 ps
Overflow                               0 (13 extra rounds)   0 (12 extra rounds)
Resources M3 / M5 / M6 (tracks)        837,930 / 744,363     893,982 / 817,216
                                       / 542,539             / 562,787
Wire length                            592,852 um            591,531 um
Standard cells / area                  -                     51,332 / 7,533 um2
Densest 10 um square                   -                     75.2%, 2,057 pins
=====================================  ====================  ====================

Detailed route
--------------

On 14 threads, the first pass took 1 h 0 min (T9b: 1 h 37 min on 12 threads beside other work)::

    [INFO DRT-0199]   Number of violations = 23111.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    325      0    321      0    132      0      9      0
    EOL                  0      0    977      0    253      0    221      0     40      0     16      0      1
    Metal Spacing      167      0    745      0   1633      0   1059      0    199      0     56      0      4
    Recheck             17      0   2611      0   1612      0    453      0    141      0     75      0      6
    Short                0      1   2171    118    708     17    811     31    180     25    288      9      1
    eolKeepOut           0      0   5355      0    889      0   1176      0    192      0     63      0      3

=================  ===========  ===========  ==========================
First pass         T9b          T10          B5 (partition, 8 threads)
=================  ===========  ===========  ==========================
Violations         29,559       23,111       9,044
on M2              12,404       11,859       5,215
on M3              7,240        5,095        2,504
on M4              6,700        3,720        869
Wire length        503,925 um   499,403 um   175,678 um
=================  ===========  ===========  ==========================

The wider strap pitch took a third of the violations off M3 and half off M4, as expected from fewer via
stacks, but left M2 where it was: M2 holds half of them, at 1.5 times the partition's count for each
cell, so something else crowds the cells' own access on M2.

The second pass then ran at a fifth of the first one's speed (20% in 23 min 29 s), which would have
taken about two hours a pass. It was stopped, and the route was run again with
the router's last pass set on make's command line, so that the top gets a routed database with the first
pass's violations, and from it a GDS, a whole sign-off run and the project's own checks on a routed top,
each miss with its figure. The router counts its passes from 0: with ``DETAILED_ROUTE_END_ITERATION=1``
it went on into a second pass, which was stopped three minutes in, and the run was repeated with
``DETAILED_ROUTE_END_ITERATION=0``. Its first pass repeated the earlier one's counts at every step
(12,078 at 60%, 23,111 at the end) on the same 14 threads. The committed setting stays at 20.

Where the first pass's violations lie
-------------------------------------

From the router's report of the one-pass route (5_route_drc.rpt, 23,111 violations), by 10 um row of the
strip (y from the die's south edge)::

    y  0-10 um   1,422        y 30-40 um   6,721
    y 10-20 um   2,337        y 40-50 um   6,428
    y 20-30 um   3,504        y 50-60 um   2,674      above: 25, over the partitions

    kinds: end-of-line keep-out 7,678, recheck 4,915, short 4,159, metal spacing 3,863,
           end-of-line spacing 1,508, cut spacing 787, cut short 201

The rows at y 30 to 50 um, above the register-file copies (whose tops are at y 34.2 um) and below the
partitions (y 58.3 um), hold 57% of them, and the 20 x 10 um squares at x 160 to 300 um in those rows
the most (1,240 and 1,192 at x 240 to 260 um). That is where the partitions' buses converge on the
strip and run east-west over the densest logic (61 to 75% of the area, ``make -C flow/top density``).
Across the M5 strap pitch the violations are spread evenly (3,791 in the eighth of the pitch nearest a
strap, 2,187 in the fewest), so the straps are no longer the cause. Global routing sees no overflow
there because its capacity on M4 to M7 is reduced by only 10% and 5% (flow/top/fastroute.tcl).

That was judged at once: global routing of T10's tree-stage database (4_cts.odb, before the repair after
global routing) with the platform's 25% reduction on every layer from M2 to M7, ten extra rounds, on two
threads (flow/top/grt_capacity_probe.tcl)::

    M2   usage 32.79%   overflow 101        M5   usage 13.03%   overflow  21
    M3   usage 25.57%   overflow   3        M6   usage 31.31%   overflow  36
    M4   usage 32.89%   overflow 218        M7   usage  0.95%   overflow   0
    [WARNING GRT-0115] Global routing finished with congestion.

Of the 333 overflowing regions in its report, 285 lie at y 0 to 20 um, beside the register files' pins
at the south edge, and only 44 at y 30 to 50 um. Global routing therefore does not see the band where
the router's violations are as short of tracks even at the platform's reduction: the band's trouble is
local, in reaching the pins of dense cells (M2 end-of-line keep-out is the largest kind) under the
crossing buses, which a reduction of track capacity does not model. Thinning the band's logic (a partial
placement blockage over y 30 to 50 um, or cell padding there) is the next change to try, judged by the
router's first pass.

One-pass route: GDS, sign-off and the project's checks
------------------------------------------------------

The one-pass route went through the flow's fill, final report and GDS merge (``make -C flow/top finish
route-image``; picture in lompoc_dae_routed.png: M6 in red carries the partitions' buses across the
middle of the strip). Its final report: setup WNS -120.3 ps, TNS -4,463.2 ps, design area 40,729 um2
(71%, partitions included).

``signoff run signoff/lompoc_dae.toml -j 10`` on it (1 h 12 min)::

    SIGNOFF FAIL lompoc_dae (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack, electrical,
    record; not applicable: frozen, antenna, rebuilt, faults

The checks as they ended, and the misses::

    PASS  structure    7 of 7        PASS  equiv       6 of 6        PASS  crossings   2 of 2
    PASS  parasitics   3 of 3        FAIL  electrical  1 of 13       FAIL  slack      35 of 36
    PASS  corners     11 of 11       PASS  coverage    3 of 3        PASS  bench      16 of 16
    PASS  rtl          6 of 6        PASS  gatesim    24 of 24       PASS  macros     15 of 15
    PASS  power        4 of 4        FAIL  lvs         6 of 7        FAIL  ir          0 of 2
    FAIL  routing      4 of 41       PASS  mutants     2 of 2        FAIL  drc         3 of 22

    PASS  exceptions   3 of 3        PASS  clocks     10 of 10       PASS  constrained 19 of 19
    PASS  sdc         21 of 21       PASS  levels      1 of 1        PASS  goals       2 of 2

    fail setup/func/SS: -0.1203 ns (at least 0), u_receive3.head_valid[3]$_SDFFE_PN0P_/QN to
         u_pipe.m1_slot_q[0]$_DFF_P_/D; 143 of 20164 endpoints miss, by 4.463 ns in all
    fail slew/func/SS: 222 pins over; worst _37169_/Y 0.4564 ns (at most 0.32)
    fail capacitance/func/SS: 9 pins over; worst _37169_/Y 102 fF (at most 92.16)
    fail shorts: 1141 shorts: scan_out[12] to scan_out[15], ... VDD to VSS to _00036_ to _00037_, ...
    fail drop/VDD: 3.2774 % (at most 2), 22.9 mV at u_store_buffer.u_data_middle.u_macro (133.936, 9.12)
    fail drop/VSS: 4.3103 % (at most 2), 30.2 mV at u_store_buffer.u_data_middle.u_macro (133.936, 8.352)
    fail rule/M4.AUX.3: 425 of 'M4 may not bend'; rule/M4.S.1: 396 of 'Min. vertical spacing between M4'

Hold passes at every corner in both modes. The setup miss is a long path from a receive queue to the
pipeline that starts on a leaf about 100 ps later than the one that captures it; at global route it had
+18.6 ps, and the one-pass route's detours and shorts add wire delay and load (the slew and capacitance
misses sit on the same nets). The shorts, routing and DRC misses are the router's 23,111 unrepaired
violations. record fails because runs/signoff.csv holds no row for the top, which is recorded only once
it passes. The IR drop is the first the top has had measured: the worst nodes are the pins of the store
buffer's register files (1 mW each, drawn through their M4 pins and the strip-macro grid), and the worst
standard cell, at (147.5, 1.4) um beside them, sits at 2.2%; the supply pins of 562 of 141,435 cells lie below 98% of
the supply. Whether the denser straps of T8 and T9 would have met 2% is not known, since neither was
routed; the macro grid and the straps beside the register files are the next run's to check.

The project's own checks on the one-pass top:

- scan shift on its final netlist: SCAN PASS, 20 chains, 2,419 cycles at 100 MHz, no mismatches;
- target check (``scripts/targets/check_targets.sh top``): TARGETS PASS; top registers against the
  partitions' boundary registers -27.1 to -16.1 ps at SS and -18.4 to -8.3 ps at FF;
- setup margins by stage: pass (0, 35, 0 and 0 ps);
- layer RC fit: FAIL, 37.3% of 6,270 nets over 20 um within 10% of extraction with the fitted table
  (platform table 43.6%), against 90%; the one-pass route's detours are in the extraction;
- flat timing of both levels: func SS FAIL (setup -120.3 ps, hold +27.9 ps), func FF, shift SS and
  shift FF pass (hold +7.2 ps at FF). Until this run the flat check reported slack without judging it;
  it now fails on a negative setup or hold slack, and its self-test has a case for that;
- slack correlation against sign-off's slack table (func SS): FAIL, 310 of the 500 worst endpoints differ
  by more than 25 ps; global route less extracted, max 195.4 ps, mean +49.8 ps; worst slack +18.6 ps at
  global route against -120.3 ps extracted. The one-pass route's detours are what it measures.
