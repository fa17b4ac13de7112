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

The fix (af03375)
-----------------

eco_timing.tcl now splits such nets after repair_design: every input pin over its slew limit at any
corner in the extracted reading moves onto a new buffer (``ECO_SLEW_BUFFER``, BUFx8 in LVT) placed
at the centre of its net's over-limit loads. On T23's base it found the same 17 pins and moved them
off net13847 in one split (eco_slew_0 at 232.0, 38.9 um); the rest of the ECO is unchanged (492
cells added, 6,597 nets rerouted, setup +11.5 ps and hold +6.1 ps with new nets estimated).
