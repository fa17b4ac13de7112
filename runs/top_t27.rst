B13 and T27: both levels from a clean checkout at 1575fb7
=========================================================

B13 (partition) and T27 (top) are one run of ``make -k -j3 signoff`` in a fresh clone of 1575fb7, with an
empty build folder on a machine that had never built the block, 2026-12-23 10:30 to 13:15 UTC (2 hours 45
minutes on 15 cores). The run rebuilt both levels from RTL to GDS, wrote the partition's views (each
corner in a session of its own, from an SDC without driving cells), ran the top's timing ECO, sign-off at
both levels, the own checks and the hand-off views. 1575fb7 changes no flow input since a8cba1a, so B13
is expected to repeat B11 and T27 to repeat T25, and they do, figure for figure.

========================  ======================  ========================================
Step                      Finished (UTC)          Notes
========================  ======================  ========================================
partition to GDS          11:10                   detailed route 27 min 55 s, 8 threads
partition sign-off        11:15                   SIGNOFF PASS, 29 checks
top base to GDS           11:57                   detailed route 20 min 35 s, 12 threads
top timing ECO            12:39                   route stopped on DRT-1231 once, then clean
top sign-off              13:03                   SIGNOFF PASS, 30 checks
views                     13:15                   view check fails on port timing (listed)
========================  ======================  ========================================

Sign-off
--------

::

    SIGNOFF PASS lompoc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lompoc_dae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed against runs/signoff.csv, and both die-area goals passed (8,082.0 and 61,510.3
um2).

After the run, ``signoff run signoff/lompoc_partition.toml --release`` and ``signoff run
signoff/lompoc_dae.toml --release`` on the same build, each with its own ``--out``, gave the same
verdicts (13:29 to 14:03 UTC)::

    SIGNOFF PASS lompoc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lompoc_dae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The build tree was also put through the README's test command in a fresh clone of ef86d3e with an empty
build folder and an empty HOME (``.ci/run``): CI PASS in 8 minutes.

=============================  ===============================  ===============================
Figure                         B13 (partition)                  T27 (top)
=============================  ===============================  ===============================
setup, func SS                 +46.6 ps                         +14.8 ps
hold, func FF                  +5.4 ps                          +3.0 ps (SS +12.1 ps)
static drop                    0.78% (5.46 mV)                  VDD 1.36% (9.51 mV), VSS 1.86% (13.0 mV)
placed cells, cell area        29,979, 4,097.0 um2              45,956, 7,338.3 um2
synthesized cells              24,035                           34,459
power (TT, bench workload)     17.08 mW                         110.87 mW
port skew, func SS             16.4 ps (limit 58.8 ps)          20.1 ps (limit 58.8 ps)
all-levels cells                                                118,887
detailed route violations      8,887, 1,094, 660, 11, 3, 3, 0   17,287, 2,376, 1,402, 35, 3, 3, 0
=============================  ===============================  ===============================

The ECO log reads as T25's: one net split for slew (u_store_buffer.g_receive[3].u_second_gate.enable),
hold repair stopped at its cap (RSZ-0060), hold -8.9 ps before and +6.4 ps after on its estimate, 492
cells added, 6,458 nets rerouted, route try 1 stopped on DRT-1231 at
u_store_buffer.g_entry[23].line_q[7] SI, try 2 clean.

Own checks
----------

=============================================  ==============================================  ========
Check                                          B13 / T27                                       Verdict
=============================================  ==============================================  ========
Four-state simulation, scan trace and shift    pass at both levels (T27: 20 chains)            PASS
Targets                                        every row at both levels; top registers         PASS
                                               -7.9 to -9.5 ps from the boundary (SS)
Stage margins                                  0, 35, 23, 0 ps at both; top ECO 10 and 10 ps   PASS
Layer RC, the level's flow table               B13 63.6% of 2,690; T27 46.9% of 7,464          FAIL
Correlation, 500 worst endpoints               B13 0 outside (max 21.1 ps); T27 10 outside     FAIL
                                               (max 34.3 ps, mean 9.7, mean signed -6.3)
Flat timing, func SS                           B13 +45.9 ps; T27 +11.6 ps setup                PASS
Flat timing, hold FF (func and shift)          B13 +5.4 ps; T27 +0.3 ps                        PASS
Views: read-back, link, GDS, LEF, SDC          pass; self-test catches every damaged view      PASS
Views: Liberty against flat timing             8 port groups beyond 10 ps                      FAIL
Self-tests (each check on a bad input)         every one failed its bad input as it should     PASS
=============================================  ==============================================  ========

The ten endpoints outside 25 ps at the top are T25's ten, with the same figures (runs/top_t25.rst gives
them split by section and net). The top's own-check recipe in the Makefile stops at its first failing
line (layer RC), but the timing checks run under ``make -k`` inside it, so correlation and flat timing
were run and are listed above.

Flat hold at FF is +0.3 ps at the top, from u_partition3/u_store_forward.unit_store_data[91] into
u_store_buffer.g_receive[3].first_data_q[91], where sign-off, which reads the partition through its
fast view, gives +3.0 ps. Both pass, but the margin is thin and the view reads a partition output's hold
about 3 ps better than the flat netlist does.

The Liberty views of the top read output hold more optimistic than flat timing, as on T24, for example::

    core outputs (470 ps)      760   hold flat 120.9   view 143.0   +19.2 to +26.0   (SS)
    L2 outputs (640 ps)        193   hold flat  95.8   view 126.1   +26.0 to +33.6   (SS)
    reset and scan inputs       21   setup spread -4.1 to +12.6, hold spread -12.3 to +5.2  (SS)

Picture
-------

runs/top_t27_final.png is ``make -C flow/top final-image`` on T27's ECO database: the partitions (blue),
the five strip macros (orange), the eight M7 bands (hatched) and the strip's cells (grey), without fill,
decap cells and straps.

What failed or was not run
--------------------------

- Layer RC and the top's correlation fail as listed. The offline density model of runs/rc_coupling.rst
  was measured on these databases and is not part of the flow.
- The view check fails on port timing as listed in signoff/pending.
