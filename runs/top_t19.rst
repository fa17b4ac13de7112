T19: both levels rebuilt from RTL, the top with the full ECO and the flavour-swap step
=====================================================================================

The machine's build cache was empty, so both levels were rebuilt from the committed files: the partition
as B6 (runs/partition_b5.rst: B5's route and figures exactly, SIGNOFF PASS), then the top against B6's
views, with the flow of 1ce25aa (base stages unchanged since 9cf30f3, T14's) and its final stage "full vt"
(``make -C flow/top NUM_CORES=14 finish route-image``, then ``eco eco-image``). 14 threads. While the
full ECO ran, the working tree also held a trial step that would move the register tree's latency
(switched on only by ECO_LATENCY_MATCH=1, off here); it was dropped once the latency miss turned out to
be the target check's error (below), and is in no commit.

.. image:: top_t19_routed.png

Base flow
---------

===============================  ================================================================
Synthesis                        1 min 4 s
Placement                        7 min 28 s (global placement 4 min 45 s)
Clock tree (4_1_cts)             6 min 1 s; five register delay buffers bring the top's registers to
                                 443.9 ps against the partitions' 439.6 ps at placement parasitics
                                 (4_trunk.rpt)
Global route (5_1_grt)           7 min 39 s; setup +24.5 ps SS, hold +5.0 ps FF after the delay
                                 chains (528 buffers) and 11 hold buffers
Detailed route                   19 min 19 s; 15,728, 1,919, 1,103, 10, 2, 1, 1, 0 violations
Finish                           5 min; setup +5.3 ps, hold -4.7 ps in the ECO's own reading
===============================  ================================================================

The route's counts are T14's, pass for pass, and the global-route slacks T13's: at a fixed flow the top
repeats itself (T14 ran the detailed route on 14 threads too; B6 shows the partition does the same
on 14 threads against B5's 8).

ECO
---

The full ECO (5_eco_timing.rpt), timed with the base's extraction: the clock buffer on
u_store_buffer.g_receive[3].u_first_gate.u_icg's net (one register 63.6 um away), 499 cells added and 140
resized, hold repair stopped at its buffer cap (RSZ-0060) with hold at +5.8 ps and setup at +10.8 ps;
7,140 nets rerouted, 13,802, 371, 2 and 0 violations, one try. These are T17's figures.

The flavour-swap step (5_eco_vt.rpt) then read setup +14.3 ps and hold +4.3 ps, found nothing to swap
for setup, and moved the 11 drivers of pins over their slew limit to SL::

    pins over the slew limit, before         11
    slew round 1: drivers to SL              11
    slew round 2: drivers to SL              0
    pins over the slew limit, after          0
    cells in SL after the change             2168 (4.9%)
    setup WNS after, extraction read again, slow 14.3 ps
    hold WNS after, extraction read again, fast 4.3 ps

The flow's finish report on the result: worst setup slack +14.27 ps, no setup, hold, slew, capacitance or
fanout violation.

Sign-off
--------

The first whole run (``signoff run signoff/lompoc_dae.toml -j 12 --record``, 25 min) passed every check
but ``levels``: "lompoc_partition: no run of its own has judged this GDS". The partition's GDS had been
merged again after B6's sign-off run, by a later ``make own-partition``, whose dependency on the
partition's flow calls the flow's finish target, and that merges the GDS on every call (its KLayout
check is a phony target); the new file differs from the judged one in its header's date. The partition's
sign-off was run again on the file as it stood (SIGNOFF PASS, 28 checks), then the top's whole run
(build/signoff/lompoc_dae, 22 min)::

    SIGNOFF PASS lompoc_dae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' finish targets now merge the GDS only when it is missing or older than the final DEF.

==============================  ================================================================
Setup WNS, func                 +14.3 ps SS, +189.5 ps TT, +255.0 ps FF
Hold WNS                        +2.1 ps FF func, +1.8 ps FF shift, +7.7 ps TT, +14.8 ps SS
IR drop                         1.932% (13.5 mV) against 2.0%
Clock                           latency 475.6 ps, skew 48.4 ps, slew 51.3 ps, port skew 20.6 ps
Power                           110.4 mW (the top 42.0 mW, each partition copy 17.1 mW)
Cells                           44,026 placed at the top, 34,459 synthesized; 118,887 logic cells
                                over both levels; cell area 6,989.5 um2 at the top
Wire                            481,830 um, 522,539 vias, 710.9 um on M7; 0 router violations,
                                DRC 0 on 130 of 646 windows
Die                             378.432 x 162.54 um, 61,510.3 um2
Mutants                         93.3% killed (the survivors listed in the README), lines and
                                branches 100%
==============================  ================================================================

The recording run wrote the top's rows of runs/signoff.csv (18 figures). A plain run on the same GDS
afterwards (``signoff run signoff/lompoc_dae.toml -j 12 --out build/signoff/top_plain``) gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lompoc_dae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on T19
-----------------

=========================================  =======================================================
Stage margins                              0, 35, 23, 0 ps, ECO 10 and 10 ps, each within 47 ps:
                                           pass
Targets (``check_targets.sh top``)         all rows pass: SLVT 4.92% of logic cells, M7 bands
                                           clear of top wiring, channels 6.05 um, pins, clock
                                           trees; top registers against the boundary -3.9,
                                           -6.3, +8.4, +9.4 ps at SS and -10.0 to +1.4 ps at FF
Flat timing, both levels                   func SS setup +13.4 ps, func FF hold +2.8 ps, shift
                                           passes at both; pass. Flop latency, top minus each
                                           partition copy: -8.3, -10.8, +3.9, +5.0 ps at SS
Layer RC (``check-rc-top``)                44.1% of nets over 20 um within 10%: fails (90%)
Slack correlation (``correlate-top``)      19 of the 500 worst endpoints differ by more than 25 ps
                                           (max 77.8 ps, mean 10.8 ps, global route the more
                                           optimistic): fails. 11 are u_pipe's m1 and w1
                                           registers, six the register file copies' inputs
Scan shift at 100 MHz (``scan-top``)       20 chains traced (28,721 flops), 2,419 cycles, no
                                           mismatch: pass (1,042 s)
Target self-test                           every case behaves, the new clock_driven case too
=========================================  =======================================================

The clock latency rows
----------------------

On T14 the target check read the top's registers 37.6 and 40.0 ps below the boundary registers of
u_partition0 and u_partition1 at SS. The boundary figure was the partition clock pin's arrival at the
top plus the partition's mean insertion delay from a run of its own, and that run read the partition
with its own constraints, which put a BUFx2 driving cell on every input, the clock too: 253.2 ps. At
the top the trunk's last buffer drives the pin, and its delay is already in the pin's arrival, so the
BUFx2 was counted twice. The check now measures the partition with the clock port undriven (220.0 ps)
and refuses a comparison made otherwise (a self-test case). Flat timing, which reads both netlists with
every copy's extraction, now reports each copy's mean flop latency against the top's, and agrees with
the check within 5 ps (the check's undriven port gives the partition's first buffer a sharper edge
than the trunk does). On T19's routed base, which is T14 again, the corrected check reads -4.4, -6.8,
+8.2 and +9.0 ps and flat timing -8.8, -11.3, +3.8 and +4.6 ps: T14's latency was within the
specification's 30 ps (Clock tree section), and the rows failed on the check's error.

Where the slack correlation misses
----------------------------------

The worst endpoint, u_pipe.m1_size_q[1], reads +137.6 ps at global route (5_1_grt.odb with the fitted
layer RC) and +53.7 ps on the base's own extraction, before the ECO (+59.8 ps after it), so the ECO is
not the cause. The extracted worst path runs through place8624, a BUFx5 with 24 loads: its net has
26.0 fF of wire at global route and 29.8 fF extracted, and the OA22 that it drives 32 um away
(_41405_) takes 106.4 ps against 140.1 ps. That is the spread between global and detailed route
wires that the layer RC check also shows (44.1% of nets within 10%); no change was made for it.
Over the 500 worst endpoints, 23 differ by more than 25 ps between global route and the base's
extraction, and 19 between global route and the final extraction.
