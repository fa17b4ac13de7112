B9 and T23: both levels from a clean checkout, and the ECO's slew split
=======================================================================

The build folder was empty (a new machine), so ``make -k -j3 signoff`` rebuilt both levels from RTL
in a clean checkout at dee4038 (17:05 UTC, log kept outside the repository). Detailed routing took
28 min 41 s at the partition (8 threads) and 20 min 16 s at the top (12 threads) on this machine,
against 1 h 30 min and 57 min 30 s on the last one, with the same violations pass by pass.

Partition (B9)
--------------

B9 repeats B7 and B8 exactly: SIGNOFF PASS lompoc_partition, 29 passed (frozen, antenna, rebuilt,
levels and faults not applicable), setup +46.6 ps at SS, hold +5.4 ps at FF, 29,979 cells, 4,097.0
um2 of cells, 60.9% routed utilization, IR drop 0.78% (5.46 mV), power 17.08 mW. Own checks: flat
timing func SS setup +45.9 ps, FF hold +5.4 ps (shift the same hold); slack correlation max 21.1 ps,
mean 3.3 ps, 0 of 500 outside 25 ps (PASS); targets, stage margins (0, 35, 23, 0 ps), four-state and
scan (4 chains of 1,254 and 1,255 flops) PASS with their self-tests; layer RC 63.6% within 10% (FAIL,
the listed miss).

Top (T23), first ECO
--------------------

The base run repeats T21 and T22 exactly (detailed route 17,119, 2,462, 1,452, 25, 1, 1, 0
violations; finish setup -3.14 ps at SS). The full ECO also repeats them (491 cells added, 19
resized, 6,572 nets rerouted, hold repair stopped at its cap, RSZ-0060), and its detailed route,
now in sessions of its own, ran as the loop of f2f424d meant: try 1 stopped on DRT-1231 at
u_receive0's payload_q[13] scan input (the pin of T21 and T22), destroyed the wires of that cell's
4 nets, and try 2 routed in 17 min 11 s (14,053, 880, 423, 6, 4, 4, 0 violations). The flavour
swap then left setup +11.0 ps (SS) and hold +5.4 ps (FF) in the flow's reading.

``signoff run signoff/lompoc_dae.toml`` on it: **SIGNOFF FAIL**, 28 passed; failed electrical and
record. Sign-off equalled the flow's slack (setup +11.0 ps, hold +5.4 ps).

* electrical: 17 pins over the 320 ps slew limit at FF (11 at TT, 6 at SS), 2 to 22 ps over, all
  loads of one net (net13847, 53 loads, driven by a BUFx24 in SL): the scan-enable pins of the
  clock gates in u_receive0's entries and u_pipe's w1 gate, and one buffer input. The flow's own
  final report had shown the same 6 pins at SS on the base run. The full ECO's repair_design did
  not see them, since on a routed database it has no wires (EST-0027: it does not use the
  extracted SPEF), and the flavour swap had nothing to give, as the driver was already the
  strongest cell in SL. The net is new since T19, which passed, and came with T21's changes.
* record: cell area 7,322.4 um2 against T19's recorded 6,989.5 (2% of it allowed), since T20 and
  T21 changed the top's placement and repair (one clock rule, an 80 um wire limit, the clock-gate
  move). The record is renewed on the run that passes.

The own checks were stopped after the target check (TARGETS PASS; top registers -6.6 to -12.3 ps
against the partitions' boundaries at SS, -10.5 to -16.9 ps at FF), since the database was to be
replaced.

The fix, in two steps
---------------------

af03375 added a split to eco_timing.tcl after repair_design: input pins over their slew limit at any
corner in the extracted reading move onto a new buffer (``ECO_SLEW_BUFFER``, BUFx8 in LVT) placed at
the centre of those loads of their net. The ECO rerun on T23's base (second ECO) split net13847 (17
loads) and routed on its second try (13,970, 831, 468, 5, 0 violations), but the flavour swap then
read 3 other scan-enable pins over the limit at FF (u_store_buffer's third receive gate, up to 323.4
ps): that net was at 290.8 ps before the ECO and came out of its new route longer. Setup +11.6 ps,
hold +4.5 ps in the flow's reading. It was not signed off.

58a4ae2 therefore splits every input pin within ``ECO_SLEW_MARGIN`` (10%) of the limit, 288 ps, which
is what that margin was for. The third ECO on T23's base found 29 such pins on 3 nets and split them
(4 loads of u_store_buffer's third receive gate's enable, 23 of net13847, 2 of net14175); the rest of
the repair repeated the first (494 cells added, 19 resized, 6,617 nets rerouted, hold repair at its
cap, RSZ-0060). Its detailed route stopped on try 1 at the same scan input (DRT-1231) and routed on
try 2 in 18 min 35 s (868, 418, 3, 0 violations in its last passes). The flavour swap found no pin
over the slew limit and nothing to swap: setup +11.7 ps (SS), hold +5.2 ps (FF), cells 95.2% LVT and
4.8% SLVT.

Sign-off of T23 (third ECO)
---------------------------

``signoff run signoff/lompoc_dae.toml -j 8 --record``, at 58a4ae2 on the database that the third ECO
wrote: **SIGNOFF PASS lompoc_dae**, 29 passed (lock, placement, size, structure, grid, design,
parasitics, electrical, corners, slack, equiv, crossings, coverage, bench, rtl, lvs, macros, power,
gatesim, ir, routing, drc, exceptions, clocks, constrained, sdc, mutants, levels, goals); frozen,
antenna, rebuilt and faults not applicable, and record not compared, since this run wrote it
(runs/signoff.csv, 18 figures). This is the top's first sign-off on the current flow (T19 was the
last before it).

==========================================  ==================================================
Setup WNS, func SS                           +11.7 ps (the flow's reading +11.7 ps)
Hold WNS, FF (func and shift)                +5.2 ps (the flow's reading +5.2 ps)
Slew, capacitance, router and deck           no violation (drc on 130 of the die's 646 windows)
Static IR drop                               1.857% (13.0 mV) against 2.0%
Power (workload bench, TT)                   110.86 mW
Cells at the top                             45,887 placed, 7,322.9 um2; all levels 118,887
Wire length                                  487,712 um
Mutants at the top                           96.7% killed (2 survivors, written reasons kept)
==========================================  ==================================================

Own checks on T23
-----------------

Run at 58a4ae2 and after, on the third ECO's database, each as ``make own-top`` runs it:

==========================================  ==================================================
Scan shift (Icarus, every chain)             SCAN PASS: top, chain trace PASS (28,721 flops)
Targets                                      TARGETS PASS: SLVT 4.83% (2,216 of 45,887), M7 bands
                                             clear, channels 6.05 um, top registers -6.8 to -13.1
                                             ps (SS) and -10.6 to -17.5 ps (FF) from the
                                             partitions' boundary registers
Stage margins                                0, 35, 23, 0 ps; ECO 10 and 10 ps: PASS
Slack correlation (500 worst endpoints)      FAIL: 50 outside 25 ps, max 54.5 ps, mean 15.5 ps,
                                             mean signed +14.5 ps (global route the more
                                             optimistic); worst slack global route 23.7 ps,
                                             extracted 11.7 ps
Layer RC fit (base route against its         FAIL: partition's table 37.1% of 7,447 nets within
extraction)                                  10%, platform's 46.7%
==========================================  ==================================================

The worst correlation endpoints are u_pipe's w1 payload registers and u_l2_interface's output
registers (+46 to +54.5 ps). The 500 worst endpoints span 11.7 to 50.5 ps of slack, so a small
optimism of global route moves many of them across the line; the split of these 50 endpoints by
net, as CS1 did for T19, has not been made.

Flat timing on T23 (``make -f scripts/timing/Makefile flat``, both netlists and SPEFs): func SS setup
+4.4 ps, hold +19.1 ps; func FF hold +5.2 ps; shift SS hold +19.1 ps; all PASS. Flat setup reads 7.3 ps
worse than sign-off's +11.7 ps, which times the partitions through their Liberty views. The top's
registers arrive 11.5 to 18.0 ps before the partitions' at SS. Each corner reads 10 loaded nets without
parasitics, all driven by u_store_buffer.u_data_high's macro outputs rdata_out[36] to [45]. Examined
after the run (sta on T23's ECO netlist): the nets u_store_buffer.data_high[36] to [45] have no load,
since the store buffer uses 36 bits of that macro's 46, and no wire, so the SPEF has no entry for them.
The check listed them because its lookup escaped the brackets of a macro's bus pin and did not find
the driver, and it allowed up to 10. At 650a6ca the lookup also tries the plain name and the bar is
none; on T23's databases flat func SS then reads 0 loaded nets unannotated (setup +4.4 ps, PASS), and
the self-test fails on a SPEF with one loaded net dropped.

The correlation misses by net (CS1's method, ``make -f scripts/timing/Makefile correlate-split-top``
at 22ef120 on T23's databases): the 50 endpoints outside 25 ps differ by 2,102.9 ps summed. Data nets
that are long or of high fanout carry 2,245.5 ps of it, the clock 86.2 ps (the same rule in both
routes, as T20 made it), short data nets -241.3 ps, the ECO's netlist change -6.5 ps. The largest
single nets are 44 to 89 um long with the same length and the same layers in both routes, but with
20 to 35% less capacitance per micron in the global-route estimate (for example _12563_, an OR4x1 in
SL driving one load over 49.7 um of M6: 0.149 against 0.203 fF/um, 200.9 ps summed over 13
endpoints; net11096, 61.2 um on M4 and M6: 0.166 against 0.225 fF/um). The cause is the one RS1 found
for the layer RC fit, capacitance per micron at equal length, which the partition's table, used at
the top, reads low; these nets lie under the 80 um wire limit of T21.

Hand-off views of B9 and T23 (``make views``, after the own checks): GDS merge, LEF abstract (pins,
M7 band openings), link of the top netlist with the LEF and Liberty views, and read-back of every
SPEF (0 unannotated nets at both levels) pass; the self-test catches each damaged view. The port
comparison fails as listed in signoff/pending: the view reads output hold 12.0 to 19.7 ps more
optimistic than flat timing at FF and 13.7 to 33.8 ps at SS, and scan inputs' setup up to 12.3 ps at SS.

Platform table at the top, judged on T23
----------------------------------------

Before the top's flow was moved to the platform's table (419e97d), ``correlate.sh top`` was run on T23's
databases with ``RC_TABLE`` set to the platform's ``setRC.tcl``, that is the same global route
estimated with the table the top now uses, against sign-off's slack table (T23's recording run):

==============================  ===============  ===============
T23, global route estimated      partition table  platform table
with                             (the flow's)     (offline)
==============================  ===============  ===============
max difference                   54.5 ps          47.4 ps
mean difference                  15.5 ps          13.9 ps
mean signed (global less         +14.5 ps         -11.8 ps
sign-off)
outside 25 ps                    50               88
global route worst slack         23.7 ps          -4.0 ps
==============================  ===============  ===============

With the platform's table the estimate turns pessimistic on average; the maximum and the mean fall,
the count outside 25 ps rises (the worst are u_store_buffer's clock-gate enables, u_pipe's immediate
and register-file write data, and u_l2_interface's outstanding registers, all read slower at global
route). This judges a route that was built and repaired against the other table; the release run at
650a6ca builds the top on the platform's table from the start, and its own figures are the ones that
count.
