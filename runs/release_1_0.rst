Release 1.0: B11 and T24 from one clean-checkout run
====================================================

The run
-------

A clean clone at 650a6ca in a new folder, with ``build`` a link to an empty folder, and
``make -k -j3 signoff`` (started 2026-12-22 23:44 UTC, ended 02:46 UTC, 3 hours 2 minutes on this
machine's 15 cores). It built the partition (B11) from RTL to GDS and its views, signed it off, ran
its own checks, built the top (T24) against those views to GDS with its timing ECO, signed it off,
ran the top's own checks and wrote and checked the hand-off views. Then ``signoff run
signoff/lompoc_partition.toml --release`` and ``signoff run signoff/lompoc_dae.toml --release``, each
with an ``--out`` of its own, on the same build.

650a6ca differs from T23's flow in two ways: the top estimates wire RC with the platform's table
(419e97d, since the partition's fitted table read worse at the top), and the flat-timing check finds
bus-bit drivers of macros and allows no loaded net without parasitics (650a6ca). The partition's
inputs are unchanged, and B11 repeats B9 exactly.

Verdicts
--------

=====================================================  ==========================================
Run                                                    Verdict
=====================================================  ==========================================
``signoff run`` lompoc_partition (B11)                  SIGNOFF PASS, 29 checks
``signoff run`` lompoc_dae (T24)                        SIGNOFF PASS, 30 checks (levels now judged)
``signoff run --release`` lompoc_partition              SIGNOFF PASS, 29 checks, exit 0
``signoff run --release`` lompoc_dae                    SIGNOFF PASS, 30 checks, exit 0
=====================================================  ==========================================

The record check passed at both levels against runs/signoff.csv (recorded from B9 and T23): every
figure within its 2%.

Sign-off figures
----------------

=============================  ========================  =========================
Figure                         B11 (partition)           T24 (top)
=============================  ========================  =========================
setup, func SS                 +46.6 ps                  +10.7 ps
hold, func FF                  +5.4 ps                   +4.7 ps
hold, func SS / TT             +21.9 / +10.5 ps          +13.7 / +8.0 ps
setup, func TT / FF            +135.6 / +187.1 ps        +177.6 / +249.8 ps
static drop VDD / VSS          0.78% (5.5 mV) worst      1.36% (9.52 mV) / 1.87% (13.1 mV)
placed cells / cell area       29,979 / 4,097.0 um2      45,657 / 7,312.9 um2
synthesized cells              24,035                    34,459
all-levels cell count                                    118,887
power (bench workload)         17.08 mW                  110.97 mW
wire length                    169,989 um                487,878 um (M7 642 um)
mutants killed                 96.7%                     96.7%
port skew, func SS / TT / FF   (partition)               38.4 / 28.4 / 22.8 ps of 58.8
mean clock arrival, func       (partition)               442.8 / 325.3 / 257.3 ps (SS / TT / FF)
mean clock arrival, shift                                454.2 / 333.5 / 263.6 ps
=============================  ========================  =========================

T24's route
-----------

- Global route: no overflow; worst setup at global route, on the flow's estimate with the platform's
  table, -55.6 ps on a scan-enable clock-gate check that sign-off's func mode holds by case analysis
  (T23: -25.8 ps on the same kind of path).
- Detailed route: 16,856 violations after the first pass, 0 after the fourth, 19 minutes 56 seconds
  on 12 threads, peak 24.2 GB. Finish: setup -4.36 ps SS, TNS -5.31 ps.
- Timing ECO: no pin near the slew limit in the extraction, so no net split; setup repair on 6
  endpoints; hold repair 484 buffers (stopped at its cap, RSZ-0060, hold +5.6 ps on its estimate);
  486 cells added, 2 resized, 4,981 nets rerouted. The ECO's route finished on its first try this time
  (15 minutes 10 seconds). The flavour swap then changed 2 cells: setup +10.7 ps, hold +4.7 ps.

Own checks
----------

===============================================  =================================================  =======
Check                                            B11 / T24                                          Result
===============================================  =================================================  =======
Four-state simulation, scan shift (both levels)  pass                                               PASS
Targets, partition                               SLVT 2.58%, utilization 53.9%, layers, pins         PASS
Targets, top                                     41 of 42 rows pass; top registers against           FAIL
                                                 u_partition0's boundary registers -30.1 ps at SS
                                                 (limit 30); u_partition1 to 3 -22.2 to -26.2 ps;
                                                 FF -21.2 to -29.0 ps; SLVT 5.01% (2,288 of 45,657)
Stage margins                                    0, 35, 23, 0 ps; top ECO 10 and 10 ps               PASS
Layer RC, partition / top                        63.6% of 2,690 / 47.7% of 7,439 nets (90%)          FAIL
Correlation, partition                           max 21.1 ps, 0 outside 25 ps                        PASS
Correlation, top                                 58 of 500 outside 25 ps, max 65.2 ps, mean          FAIL
                                                 13.8 ps, mean signed -9.7 ps
Flat timing, partition                           func SS +45.9 / FF hold +5.4 ps, 0 unannotated      PASS
Flat timing, top                                 func SS setup +10.7 ps, FF hold +4.7 ps, shift      PASS
                                                 the same hold; 0 loaded nets unannotated
Views: GDS, LEF, link, SPEF and SDC read-back    0 unannotated nets at every corner                  PASS
Views: port timing against flat timing           output hold +19.5 to +32.8 ps (SS), up to           FAIL
                                                 +19.3 ps (FF) optimistic; scan inputs setup
                                                 +13.8 ps, hold -12.4 ps (SS)
Self-tests of every own check                    each failed on its damaged input                    PASS
===============================================  =================================================  =======

The top's own checks stopped at the failing target row inside ``make signoff`` (its recipe ends at
the first failing line), so the rest of them (the target self-test, stage margins, layer RC,
correlation and flat timing) were run by hand, in the same order, on the same build and commit right
after it.

What the platform's table did at the top
----------------------------------------

- Layer RC at the top: 47.7% within 10% (T23's route judged with the platform's table: 46.7%;
  with the partition's table: 37.1%). Still far from 90%; the cause is recorded in layer_rc.rst.
- Correlation at the top: 58 outside 25 ps, max 65.2 ps, global route now the more pessimistic on
  average (mean signed -9.7 ps), against T23's 50, 54.5 ps and +14.5 ps. The worst is
  u_store_buffer.drain_mask[10] (+65.2 ps), then u_store_buffer's clock-gate enables and head
  registers (-30 to -35 ps). So neither table brings the top inside 25 ps; the offline judgement on
  T23 (88 outside, max 47.4 ps) had foreseen no gain.
- Clock target: the shared clock-tree hook estimates clock wires with M5 of the loaded table. The
  platform's M5 capacitance (0.172 fF/um) is 65% above the fitted value (0.104). With it the top's
  register-tree latency loop (flow/top/post_cts.tcl) estimated the top registers at 472.1 ps when
  it stopped, and they routed at 442.8 ps (T23, fitted M5: 448.7 against 453.2 ps). The loop
  stopped one 25 ps delay buffer short, and the top registers came 22.2 to 30.1 ps before the
  partitions' boundary registers at SS, one of them 0.1 ps over the 30 ps limit. Sign-off's port
  skew (38.4 ps of 58.8 at SS) and every slack still pass. a8cba1a, after the release, gives the
  top's clock tree the fitted M5 values again; run T25 checks it.

The port-timing report
----------------------

After the run, build/views/lompoc_dae/port_timing.rpt held the views self-test's damaged case (one
corner, a Liberty arc shortened by 200 ps), not the real comparison: the self-test linked every file of
the views, the report included, and its damaged case wrote through the link. The same happened on T23.
The make log of the run holds the real comparison, and ``check-ports`` run again on the same build and
commit (with the FF flat table named as a target, since make had deleted it as an intermediate file)
wrote a report equal to it line for line. 47f7f90 fixes both faults in the view checks.

T24's correlation misses by cause, and two mixed tables judged offline
---------------------------------------------------------------------

``make -f scripts/timing/Makefile correlate-split-top`` on T24's databases (with the platform's table,
as the top's flow now estimates, and the target's default from 214e4d2) splits the
58 endpoints outside 25 ps, -1,286.3 ps summed (global route the more pessimistic):

======================================  ==========
Part                                    ps, summed
======================================  ==========
clock, same rule in both routes         -48.2
data, high fanout or long               -371.9
data, short (pin access and vias)       -761.7
data, other                             -143.9
ECO netlist change                      +58.6
check (CRPR, setup)                     -19.3
======================================  ==========

On T23, with the partition's table, long data nets carried the misses and the estimate was optimistic;
on T24, with the platform's, short nets carry them and the estimate is pessimistic. The estimator joins
every pin to its gcell centre with a stub on M2, priced at M2's value, and the platform's M2 (0.185
fF/um) is 17% above the fitted one (0.158). Two mixed tables, the platform's with the fitted values
for M2, or for M2 and M3, were judged on T24's route against its extraction and sign-off
(``check_layer_rc.sh top TABLE`` and ``correlate.sh top`` with ``RC_TABLE``):

=================================  =================  =========================================
Table on T24's global route        Layer RC (7,439)   Correlation (500 worst)
=================================  =================  =========================================
platform (the flow's)              47.7%              58 outside, max 65.2 ps, signed -9.7 ps
platform, fitted M2                42.8%              60 outside, max 84.1 ps, signed +7.6 ps
platform, fitted M2 and M3         45.7%              28 outside, max 75.9 ps, signed +2.3 ps
=================================  =================  =========================================

The second halves the count outside 25 ps but raises the maximum and reads worse than the platform's
table on the layer RC check, which bars it at the top. Neither was adopted, and neither was run
through the flow.
