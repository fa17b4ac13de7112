Runs
====

One row per run that decided something. Slack is at the slow corner (setup) and the fast corner (hold) with
5% derates and the specification's uncertainty, from OpenROAD's placement parasitics unless the stage says
otherwise. Area is the standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Commit
   * - P1
     - partition, depth 6
     - placement
     - +215.6
     - 0
     - -2.5 (before repair)
     - 0 (trial global route)
     - not run
     - 21,407 / 3,264
     - RTL of a1fcc6d
   * - P2
     - partition, depths 4 to 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,959 to 24,037
     - RTL of a1fcc6d
   * - P3
     - partition, depth 8
     - placement
     - +222.0
     - 0
     - -2.6 (before repair)
     - not run
     - not run
     - 23,689 / 3,552
     - c289377

   * - T3
     - top, stand-in abstract
     - placement, global route
     - -22.4 (partition paths untimed)
     - -161.4
     - not run
     - 0
     - not run
     - 35,739
     - RTL of ed13f88, flow of 0122bc8
   * - T4
     - top, depth-8 partition view
     - placement
     - -48.35
     - -2,104
     - not run
     - not converged
     - not run
     - 34,065 synthesized
     - a37c739

   * - B4
     - partition, depth 8
     - GDS, whole sign-off run
     - +111.8 (extracted)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 32,166 / 4,260
     - flow of df158a6
   * - B4 ECO
     - partition, hold ECO
     - detailed route, stopped (DRT-1231)
     - 
     - 
     - +12.2 (flow SPEF, 3 buffers)
     - 
     - 523, 476
     - 
     - flow of 3518019
   * - B4
     - partition, depth 8
     - whole sign-off run: SIGNOFF PASS
     - +111.8 (extracted)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 32,166 / 4,260
     - 9d723e7
   * - T5
     - top, B4's views
     - clock tree; global route not converged
     - +35.2
     - 0
     - -46.7 (FF, TNS -10,217)
     - not cleared after 30 iterations
     - 
     - 
     - flow of 3518019
   * - T6
     - top, clock gates by region
     - global route; detailed route stopped unfinished
     - +22.9 (global route)
     - 0
     - -57.9 (FF, TNS -17,581)
     - 0
     - about 18,000 at 90% of the first pass
     - 
     - flow of 68b0507
   * - T7
     - top, slow drivers split
     - clock tree (experiment)
     - +16.3 (clock tree)
     - 
     - -51.4 (FF, stalled)
     - 
     - 
     - 
     - 5f214b5

   * - B5
     - partition, depth 8, 20 ps hold margin
     - GDS, whole sign-off run: SIGNOFF PASS
     - +65.0 (extracted)
     - 0
     - +17.3 (FF)
     - 0
     - 0
     - 34,815 / 4,450
     - 82500f9, recorded at 35958ce
   * - T8
     - top, B5's clock-tree views, delay chains for hold
     - global route; detailed route stopped in its second pass
     - +23.1 (global route)
     - 0
     - -5.8 (FF, TNS -9.5)
     - 0
     - 30,552 after the first pass
     - 52,958 placed
     - b4a74eb

   * - T9
     - top, T8's placement, the kit's hold buffers, B5's routed views
     - global route; first detailed-route pass compared, stopped
     - -63.6 (global route, after the chains)
     - -107.1
     - +1.9 (FF)
     - 0
     - 15,362 at 60% of the first pass
     - 51,290 placed
     - 7624362

   * - T9b
     - top, T9's tree, chain guard counting each cell at SS
     - global route
     - +21.1 (global route)
     - 0
     - -11.7 (FF, TNS -126.3)
     - 0
     - 29,559 after the first detailed-route pass, stopped
     - 
     - flow of 6a050b2

   * - T10
     - top, M5 and M6 straps at 5.4 um, hold repair after the chains
     - global route; detailed route stopped in its second pass; one-pass route to GDS, sign-off FAIL
       (23 checks pass)
     - +18.6 (global route); -120.3 (sign-off, one-pass route)
     - 0; -4,463 (one-pass route)
     - +14.4 (FF, global route); met in sign-off
     - 0
     - 23,111 after the first detailed-route pass
     - 51,332 placed
     - 5c0326f
   * - T11a
     - top, grid and copies for the drop (estimate 1.37% VDD, 1.86% VSS), M4 0.20 and M6 0.15 in global routing
     - global route; detailed route stopped at 90% of its first pass
     - +2.0 (global route)
     - 0
     - +15.0 (FF, global route)
     - 0
     - 13,832 at 90% of the first pass (T10: 15,317)
     - 51,872 placed
     - 240d354
   * - T11c
     - top, T11a with T10's global-route capacities
     - global route
     - +22.8 (global route)
     - 0
     - +14.6 (FF, global route)
     - 0
     - not run
     - 
     - 240d354, FASTROUTE_TCL of 5c0326f
   * - T12
     - top, T11a with a 64 um strip (die 378.432 x 162.54 um)
     - global route; a first detailed route stopped at 30 to 40% of its second pass (14,521 at 30%); the
       full route from the same global route: 19,262, 3,288, 2,164, 262, 142 and 74 after its first six
       passes (about 6 h 20 min on 14 threads), still running when recorded (runs/top_t12.rst)
     - +23.2 (global route)
     - 0
     - +14.4 (FF, global route)
     - 0
     - 19,262 after the first detailed-route pass (T10: 23,111)
     - 51,154 placed
     - 240d354, STRIP_HEIGHT=64.0 (committed in the record's commit)
   * - T13
     - top, T12's placement, tree stage and global route with a 5 ps hold margin (in the flow from 1d9afd3)
     - global route; full detailed route on 14 threads: 19,632, 3,101, 2,332, 374 and 226 after its first five passes, stopped in its sixth after 5 h 4 min (runs/top_t13.rst)
     - +24.5 (global route)
     - 0
     - +5.0 (FF, global route)
     - 0
     - 19,632 after the first detailed-route pass (T12: 19,262)
     - 46,648 / 7,027 at global route (T12: 51,154)
     - flow of e56a2b2, HOLD_SLACK_MARGIN=5 on the command line (do-cts, do-5_1_grt); route on the flow of 1d9afd3
   * - T14
     - top, T13's global route, detailed route with the clock nets at the default rule (pre_detail_route.tcl)
     - detailed route converged: 15,728, 1,919, 1,103, 10, 2, 1, 1, 0 violations, 48 min on 14 threads
     - see runs/top_t13.rst
     - 
     - 
     - 0
     - 0
     - 46,648 at global route; 482,035 um of wire
     - 9cf30f3
   * - T14 whole sign-off
     - top, T14 with its flavour-swap ECO
     - ``signoff run`` in full: SIGNOFF FAIL, 26 checks pass; slack, electrical, clocks and record fail
       (runs/top_t13.rst)
     - +10.8 (sign-off)
     - 0
     - -4.71 (FF, 12 endpoints)
     - 0
     - 0 (drc and routing pass)
     - 
     - 9cf30f3
   * - T15
     - top, full ECO on T14 (sizing, buffers, 10 ps hold margin, reroute), cells not barred
     - ECO route 13,900 to 0 violations in 52 min 37 s; finish
     - -28.96 (finish report, through two HB1xp67 the ECO chose)
     - -118.1
     - no violation (FF)
     - 0
     - 0
     - 498 added, 140 resized
     - d7b938c's parent
   * - T17
     - top, full ECO on T14 with the flow's barred cells and one clock-gate buffer
     - ECO route 13,802, 371, 2, 0; finish; whole sign-off stopped when the machine was shut down
       (slack passed, electrical failed on 11 slew pins)
     - +14.27 (finish report)
     - 0
     - no violation (FF)
     - 0
     - 0
     - 499 added, 140 resized
     - 089222e
   * - T18
     - top, flavour-swap step (slew drivers to SL) on T17
     - lost with the machine's build cache before it ended
     - 
     - 
     - 
     - 
     - 
     - 
     - 1ce25aa
   * - B6
     - partition, B5's flow and configuration rebuilt from RTL on 14 threads
     - GDS, whole sign-off run: SIGNOFF PASS, 28 checks, record within B5's figures
     - +65.0 (extracted)
     - 0
     - +17.3 (FF)
     - 0
     - 0 (B5's route pass for pass)
     - 34,815 / 4,449.5
     - 82500f9's flow, run at 7be8c90
   * - T19
     - top, rebuilt from RTL against B6, full ECO then the flavour-swap step (T14's base, T17's ECO)
     - GDS, whole sign-off run: SIGNOFF PASS, 29 checks, recorded (runs/top_t19.rst)
     - +14.3 (sign-off)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 0
     - 44,026 / 6,989.5
     - 1ce25aa's flow, run at 7be8c90
   * - T20
     - top, T19's placement with one clock routing rule in both routes and the gates moved to their registers
     - detailed route and finish; no ECO or sign-off (runs/top_t20.rst)
     - -10.0 (finish, before an ECO)
     - -12.1
     - +5.0 (global route)
     - 0
     - 0 (15,733 ... 0, as T19)
     - 
     - 3a23c21
   * - B7
     - partition, hold margin by class of path (8 ps, inputs 24 ps), from B6's placement
     - GDS, whole sign-off run: SIGNOFF PASS, 28 checks with the outline goal, recorded (runs/partition_b7.rst)
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 29,979 / 4,097.0
     - e2a5921
   * - B8
     - partition rebuilt from RTL on an empty build folder (8 threads)
     - GDS, whole sign-off run: SIGNOFF PASS, 29 checks; repeats B7 (runs/top_t22.rst)
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 29,979 / 4,097.0
     - d13c337
   * - T22
     - top rebuilt from RTL against B8 (12 threads)
     - routed, ECO repair; the ECO's detailed route did not run (recipe read before the split), no sign-off
     - -3.1 (finish, before the ECO)
     - -3.1
     - -10.4 (FF, ECO's reading before repair)
     - 0
     - 0 (17,119 ... 0, as T21)
     - 
     - d13c337
   * - B9
     - partition rebuilt from RTL on an empty build folder (8 threads)
     - GDS, whole sign-off run: SIGNOFF PASS, 29 checks; repeats B7 and B8 (runs/top_t23.rst)
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 29,979 / 4,097.0
     - dee4038
   * - T23
     - top rebuilt from RTL against B9 (12 threads); ECO run again with the slew split
     - GDS, whole sign-off run: SIGNOFF PASS, 29 checks (first ECO: FAIL, 17 pins over the slew limit)
     - +11.7 (sign-off)
     - 0
     - +5.2 (FF)
     - 0
     - 0 (17,119 ... 0; ECO 868, 418, 3, 0)
     - 45,887 / 7,322.9
     - dee4038, ECO at 58a4ae2
   * - B11
     - partition, release 1.0 run from a clean checkout (8 threads)
     - GDS, SIGNOFF PASS, 29 checks, also with --release; repeats B9
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 29,979 / 4,097.0
     - 650a6ca
   * - T24
     - top, release 1.0 run, platform's wire RC table (12 threads)
     - GDS, SIGNOFF PASS, 30 checks, also with --release; clock target 0.1 ps over, correlation 58 outside
     - +10.7 (sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (16,856 ... 0; ECO first try)
     - 45,657 / 7,312.9
     - 650a6ca
   * - T25
     - top after the release, clock wires at the fitted M5 values (12 threads)
     - GDS, SIGNOFF PASS, 30 checks; clock target passes (-7.9 to -9.5 ps SS)
     - +14.8 (sign-off)
     - 0
     - +3.0 (FF)
     - 0
     - 0 (17,287 ... 0; ECO DRT-1231 once, then 0)
     - 45,956 / 7,338.3
     - a8cba1a
   * - B13
     - partition, clean checkout (the acceptance run)
     - GDS, SIGNOFF PASS, 29 checks
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0 (8,887 ... 0)
     - 29,979 / 4,097.0
     - 1575fb7
   * - T27
     - top, clean checkout (the acceptance run), B13's views
     - GDS, SIGNOFF PASS, 30 checks; correlation 10 outside 25 ps, layer RC 46.9%
     - +14.8 (sign-off)
     - 0
     - +3.0 (FF)
     - 0
     - 0 (17,287 ... 0; ECO DRT-1231 once, then 0)
     - 45,956 / 7,338.3
     - 1575fb7
   * - B14
     - partition, clean checkout, rebuilt unchanged for T28
     - GDS, SIGNOFF PASS, 29 checks
     - +46.6 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0 (8,887 ... 0)
     - 29,979 / 4,097.0
     - 43df31a
   * - T28
     - top from the L2 interface's tag fix, clean checkout, B14's views
     - GDS, SIGNOFF PASS, 30 checks; correlation 4 outside 25 ps, layer RC 47.9%
     - +18.2 (sign-off)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (16,466 ... 0; ECO route clean on its first try)
     - 45,383 / 7,269.9
     - 43df31a

Records: `B5: the partition rebuilt and signed off <partition_b5.rst>`_, `T8: the top with delay chains for hold <top_t8.rst>`_, `T9: the kit's hold buffers <top_t9.rst>`_,
`T10: the top's straps at the partition's pitch <top_t10.rst>`_,
`T11 and T12: the top's grid for the register files, global-route capacity and a taller strip <top_t11.rst>`_,
`T12's full route, T10's slack gap and the timing ECO <top_t12.rst>`_,
`T13: the route with a 5 ps hold margin, and a timing ECO that needs no rerouting <top_t13.rst>`_,
`T15 to T18: the full ECO on T14's routed top <top_t15.rst>`_,
`T19: both levels rebuilt, the top signed off <top_t19.rst>`_,
`T20: one clock routing rule in both routes <top_t20.rst>`_, `B7: the partition's hold margin by class of path <partition_b7.rst>`_,
`B8 and T22: both levels rebuilt on a new machine <top_t22.rst>`_,
`B9 and T23: both levels from a clean checkout, and the ECO's slew split <top_t23.rst>`_,
`B11 and T24: release 1.0 <release_1_0.rst>`_, `T25: the top's clock wires after the release <top_t25.rst>`_,
`B13 and T27: both levels from a clean checkout at 1575fb7 <top_t27.rst>`_,
`B14 and T28: the top laid out again after the L2 interface's tag fix <top_t28.rst>`_,
`RS2: a routing-density term for the layer RC, offline <rc_coupling.rst>`_,
`C1: hold cells by cause <hold_buffers.rst>`_, `CS1: the top's correlation misses by net <top_correlation.rst>`_,
`RS1: the layer RC error by cause, and three attempts <layer_rc.rst>`_, `V1: the hand-off views <views.rst>`_,
`own checks on B5 <own_checks.rst>`_, `T5 and T6: the top's clock tree and routing <top_routed.rst>`_, `B4 hold ECO <partition_eco.rst>`_,
`own checks on B4 <own_checks_b4.rst>`_, `B1 to B4: partition to GDS and its sign-off <partition_routed.rst>`_, `T1 to T3: first top-level placements <top_first_place.rst>`_,
`T4: top placed against a timed view <top_place_timed.rst>`_, `P1 and P2: first partition placement and the queue depth <partition_first_place.rst>`_,
`P3: partition at depth 8 <partition_depth8.rst>`_.
