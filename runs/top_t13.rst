T13: the top's route with a 5 ps hold margin, and a timing ECO that needs no rerouting
=====================================================================================

The hold margin
---------------

T13 (runs/top_t12.rst) repeated T12's tree stage and global route with a 5 ps hold margin in place of
15 ps: 2,290 hold cells after the tree against 7,020, 46,648 cells at global route against 51,154, and a
densest 10 um square of 66.6% against 71.7%, with setup +24.5 ps and hold +5.0 ps at global route.
The top's configuration now sets HOLD_SLACK_MARGIN = 5 (flow/top/config.mk); the partition keeps its
own 20 ps, since flat timing reads hold inside the block 4 to 6 ps worse than alone.

Carrying a route on from a routed database: it cannot be done
-------------------------------------------------------------

The router writes its database only when it ends (no violations, or pass 20). The plan was to end a
route after a few passes and run the router again on its database (a ``route-continue`` step, written
but not run). Before the top depended on it, the router was tried on the partition's routed database
(B5, 5_2_route.odb, clean) with the wires of 19 of its nets destroyed, ``detailed_route
-droute_end_iter 1`` on one thread:

* track assignment ran over every net again (137,218 vertical and 95,338 horizontal wires), as in a
  fresh route;
* the first pass had reached 10% after 11 min 13 s, with 3.6 GB. The partition's own fresh route
  reached 10% of its first pass in 58 s on eight threads (4.4 GB), about as much work.

The router's first pass, started on a routed database, routes every net again; it does not keep what is
there and mend the rest. The trial was stopped at that point. A route that ends early therefore cannot be
carried on, and the step was taken out. So was the plan to end T13's route after four passes: that run
(DETAILED_ROUTE_END_ITERATION 3 on make's command line) was stopped 57 minutes in, at 90% of its first
pass (12,078 violations at 80%; T12 had 12,429 at 80%).

The same finding rules out, at the top, any ECO that adds or moves cells after routing: its reroute costs
a first pass over every net (over an hour on 14 threads here) and the passes that clean up after it.

A database after every pass: not available
------------------------------------------

The router has a snapshot folder (``detailed_route_debug -snapshot_dir``), meant to receive
drt_iter<N>.odb after its passes. T13's route was started with it set (a PRE_DETAIL_ROUTE_TCL hook),
and nothing was written after its first pass. On the flow's small example design (gcd, the same
OpenROAD), with the folder alone, with ``-iter 1`` and ``-iter 2``, and with ``-dr -iter 1``, four passes
each, nothing was written either. The hook was taken out again; a stopped route still keeps nothing.

T13's route
-----------

T13's global-routed database, routed in full on 14 threads (``make -C flow/top route NUM_CORES=14``),
with the committed DETAILED_ROUTE_END_ITERATION of 20, flow of 1d9afd3 (the snapshot hook above was
set and wrote nothing). Passes, from the router's log, beside T12's::

    pass   T13 violations after   time          T12 violations after   time
    0      19,632                 58 min        19,262                 1 h 12 min
    1       3,101                 1 h 25 min     3,288                 1 h 41 min
    2       2,332                 1 h 8 min      2,164                 1 h 24 min
    3         374                 43 min           262                 58 min
    4         226                 31 min           142                 29 min

T13 gains on T12 in the early passes and loses in the late ones: after five passes it had 226
violations against T12's 142, and its sixth pass stood at 213 at half way (11 min). At that pace it
would not have ended in the time left, and a route that ends unfinished keeps nothing, so it was
stopped there, 5 h 4 min after it started, for the trial below (T14).
After the second pass, 657 of T13's 3,101 violations involve a clock net (T12: 684 of 3,288); after the
fourth, 197 of 374 (T12: 149 of 262).

T14: the clock nets at the default rule
---------------------------------------

T14 is T13's global-routed database routed with flow/top/pre_detail_route.tcl, which takes the tree
builder's non-default rule off every clock net (1,297 nets) before the detailed route; global routing
keeps the room it reserved for the rule. Same thread count (14), same seed, flow of 9cf30f3. Beside
T13::

    pass                   T14 violations after   time        T13 violations after   time
    0                      15,728                 17 min      19,632                 58 min
    1                       1,919                 16 min       3,101                 1 h 25 min
    2                       1,103                  8 min       2,332                 1 h 8 min
    3                          10                  3 min         374                 43 min
    4 to 6 (guide tiles)   2, 1, 1                under 1 min    226                 31 min (pass 4)
    7 (stubborn tiles)          0                 1 min

**T14's detailed route converged: no violations, after eight passes, in 48 min 25 s** (the stage 49 min
34 s), against more than five hours without converging for T13 and T12. 482,035 um of wire and 521,282
vias. The only difference between the two runs is the doubled spacing on the clock nets, to which the
late passes had pointed.

T14's finish step (``make -C flow/top finish route-image``, flow of 9cf30f3, 14 threads, 11 min): the
flow's final report on its own extraction gives setup +5.33 ps at SS (no endpoint short; clock period
minimum 1,170.67 ps against 1,176), hold -4.94 ps at FF on 16 endpoints (the first a u_receive3
payload register), 173 pins over the 320 ps slew limit (the worst 441.5 ps, on _37189_/Y) and 6 over
their capacitance limit, and an IR estimate of 0.79% (VDD) and 0.88% (VSS). The flow's report reads
the extraction once for both corners, so its hold figure is an estimate; sign-off has not yet timed T14.
The layout, partitions as their abstract outlines: runs/top_t14_routed.png.

The timing ECO on T14 (``make -C flow/top eco``, flavour swaps, 10 ps margin): one cell from L to SL,
setup +10.8 ps at SS, hold -4.7 ps at FF in its own timing; no net lost its wires. The flow's finish
step on the ECO's database: setup +10.80 ps, no setup miss, 16 hold misses, 173 slew and 6 capacitance
misses as before (the swaps touch none of those). The stage-margin record on T14 with the ECO passes
(floorplan 0, tree 35, global route 0, detailed route 0, ECO 10 ps; T13's global-route log predates
the logged repair command, see above).

.. image:: top_t14_routed.png

Sign-off on T14 with the ECO, in part (``signoff run signoff/lompoc_dae.toml --only
slack,ir,power,electrical -j 8``, its own output folder, 27 minutes): SIGNOFF FAIL with 2 of 4 checks
passed::

    slack        FAIL  setup +10.8 ps (func and shift, every corner, met); hold -4.71 ps at FF in both
                       modes, 12 of 20,159 endpoints, 16.6 ps in all; worst u_receive3.input_payload_q[35]
                       to u_receive3.g_entry[1].payload_q[35]
    electrical   FAIL  func/shift SS: 173 pins over the 0.32 ns slew limit (worst _37189_/Y 0.4415 ns),
                       6 over their capacitance limit (_37189_/Y 99.66 fF against 92.16); TT and FF: 6
                       and 3 slew pins (clock-gate enables), 6 and 7 capacitance pins
    power        PASS  110.4 mW (the partitions at 17.09 mW each and the memories as stated: 98.9 mW)
    ir           PASS  1.932% (13.5 mV) at the bump sites, against 2.0%

The whole run on T14 with the ECO followed (``signoff run`` on a copy of signoff/lompoc_dae.toml whose
[files] name T14's work folder, since the project's folder had moved on; -j 5, 1 h 27 min, beside
other runs; figures recorded at 089222e). **SIGNOFF FAIL, 26 checks passed; failed slack, clocks,
electrical and record; not applicable frozen, antenna, rebuilt and faults**::

    slack        FAIL  as in the partial run: setup +10.8 ps met; hold -4.71 ps at FF, 12 endpoints
    electrical   FAIL  as in the partial run: 173 slew and 6 capacitance pins at SS
    clocks       FAIL  8 of 10: clock slew 79.155 ps against 60 at TT (func and shift) on one pin of
                       8,649, u_store_buffer.g_receive[3].first_data_q[127]/CLK: its clock gate
                       (u_store_buffer.g_receive[3].u_first_gate.u_icg) drives it alone from 63.6 um
                       away, with no tree behind it
    record       ERROR the copy of the configuration has no row in runs/signoff.csv (expected: it is
                       not the project's configuration)
    lvs          PASS  7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
    drc          PASS  3 of 3, the deck on 130 of the die's 646 windows
    routing, ir, power, gatesim, bench, coverage, mutants, macros, grid, placement, parasitics,
    corners, crossings, equiv, rtl, structure, design, size, sdc, constrained, exceptions, levels,
    goals, lock: PASS

Of the project's own checks on T14: flat timing (both levels' final netlists, each partition copy's
extraction) gives setup +10.8 ps at func SS and hold -4.7 ps at func FF, as sign-off does, and fails on
that hold; shift passes at SS, fails hold at FF by the same 4.7 ps. The scan shift simulation passes on
the final netlist (20 chains at 100 MHz, 1,281 s). The slack correlation against sign-off's SS table:
28 of the 500 worst endpoints differ by more than 25 ps (max 83.9 ps, mean 12.4 ps, the global route
the more optimistic; T10's one-pass route had 310); of the 20 that the report lists, 16 are u_pipe's
m1 and w1 registers, whose clocks come through gated branches, and three the register file's inputs. The target checks fail 2 of 42 rows: the top's
registers reach 459.9 ps of clock latency at SS against 497.6 and 500.0 ps at the boundary registers
of u_partition0 and u_partition1 (37.6 and 40.0 ps, against 30), while u_partition2 and 3 are within
(25.0 and 24.3 ps) and all four are within at FF. The RC check on T14's converged route: 44.1% of
6,051 nets over 20 um within 10% with the fitted table, 51.7% with the platform's (T10's one-pass
route: 37.3% and 43.6%), against 90%.

What the route's last passes work on
------------------------------------

T12's router reports after its passes, counted by the nets they name: after the second pass 684 of
3,288 violations involve a clock net, after the fourth 149 of 262, after the sixth 61 of 74. Most of
these are the nets of the gated clock regions (u_receive*.g_entry[*].entry_clk_region_*). All of the
last 74 lie within x 190 to 209 um and y 46 to 50 um, and 18 of them are on one net,
clknet_0_u_receive3.g_entry[1].entry_clk_region_1. The tree builder gives a non-default rule to 1,297 of the 3,279 clock nets of T13's
global-routed database (960 of them gated-region nets), and the rule doubles the spacing on every
layer from M2 to M7 (M2: 36 nm against 18 nm). Those nets reach the flops' clock pins in the densest
rows, where the doubled spacing costs the tracks that the pins need. The next step for the route's time
is to route the clock nets at the default rule: T14 above.

A timing ECO by threshold-voltage swap
--------------------------------------

The kit's R, L and SL flavours of a cell share one layout, so a cell can change flavour on the routed
database with no cell moved and no wire changed, and the extraction stays that of the final wires.
flow/common/eco_vt.tcl does that: it reads 6_final.odb with its SPEF at both corners, runs the
resizer's setup repair with flavour swaps alone (``-sequence vt_swap``, no pin swap, buffering or
cloning), undoes any other change (its last phase sizes a few cells), runs a second round of flavour
swaps alone where it undid something, and stops with an error if a cell was added or removed or the net
on any pin changed. ``make -C flow/top eco`` now runs it by default (ECO_MODE=vt); the ECO that sizes,
buffers and reroutes stays as ECO_MODE=full (flow/common/eco_timing.tcl).

Trial on T10's routed top (the one-pass route, runs/top_t10.rst), one thread, ECO_SETUP_MARGIN 10 ps::

                                       setup WNS (SS)   setup TNS (SS)   hold WNS (FF)
    before                             -120.3 ps        -4,463.2 ps      +4.1 ps
    round 1 (7 sizings undone)          -38.9 ps          -139.9 ps      +4.1 ps
    round 2, flavour swaps alone        -19.6 ps           -22.2 ps      +4.1 ps

201 cells went from L to SL (the top then has 5.1% SL cells, against the specification's limit of 35%).
A first try that left the resizer free (5 minutes of repair) reached +10.3 ps with 121 flavour swaps,
but also two sizings and a pin swap, which would need rerouting. On T10, flavour alone leaves five endpoints short, the worst
u_pipe.m1_slot_q[0] at -19.6 ps. The check that undoes other changes was seen to act on a damaged input
(a BUFx2 swapped to BUFx3 on the partition's database: one change undone; six flavour swaps counted).

The first full trial through the flow's finish step showed a fault in the ECO itself: the final report
gave +18.7 ps where the ECO had ended at -19.6 ps. The ECO's database had lost the wires of 541 nets,
those on the swapped cells: in that session the global router, whose callbacks the resizer needs,
takes the wires off every net whose cell changes. The extraction then left those nets out (50,580
nets against 51,121), and the report read them as wireless. The ECO now applies its swaps to a fresh
copy of its input database, with no tool attached, checks that the copy has as many nets without wires
as the input (none) and writes that copy; it also reads the extraction again before its last report.
Repeated on T10: 201 swaps applied, no net without wires in input or output, -19.6 ps after the
extraction was read again. The flow's finish step on the written database (its own extraction, one
thread) then reports setup -19.65 ps and TNS -22.23 ps, the ECO's own figures.

Sign-off's slack check on that database (``signoff run --only slack`` with the ECO's files, one job,
18 minutes) agrees: setup -19.646 ps at func SS, two of 20,164 endpoints short by 22.2 ps in all, hold
+7.2 ps; 35 of 36 items pass. Its worst path runs from u_receive3.head_valid[3] to
u_pipe.m1_slot_q[0]: every data cell on it is SL already, and the launch clock arrives 103 ps after the
capture clock (0.511 ns through the register tree's delayed branch, clock_regs, against 0.408 ns
through the branch that feeds u_pipe's m1 clock gate). That skew, not the cells, is what the flavour
swaps cannot reach.

The ECO is a repair stage and plans a margin (10 ps, under the 4% of the period that each stage may
plan); the stage-margin record now reads it from the ECO's log (5_eco_vt.log) and fails where an ECO
folder holds no ECO log (its self-test covers both cases). The record also could not see the top's
setup repair after global routing, which its hook called without writing the command to the log; the
hook now logs it (log_cmd). T13's global-route log predates that, and its margin there is the
configuration's SETUP_SLACK_MARGIN of 0.

The top's final design is now the ECO's variant: ``make signoff`` runs the ECO after finishing, and
signoff/lompoc_dae.toml, the scan shift, the target checks, flat timing and the extracted side of the
slack correlation read results/asap7/lompoc_dae/eco. The layer RC check and the global-route side of
the correlation still read the base variant, whose wires are the same.
