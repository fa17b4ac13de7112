B14 and T28: the top laid out again after the L2 interface's tag fix
=====================================================================

The cause
---------

The bench's ``tag_meet`` run puts a stray load response with a new load's tag on ``l2_resp_*`` in the
cycle in which that load enters the request register, and one to three cycles earlier. On the RTL before
43df31a the same-edge case fails::

    tag 120: stray a26fffbd55d0121be6dd8252d368c1e5 taken 0 edge(s) before its load entered the request register (op cycle 2820, request cycle 2828)
    ERROR cycle 2833: hart 9 load-use op 0 issued with operand a26fffbd55d0121be6dd8252d368c1e5 before the L2 returned its load 0
    BENCH FAIL: test tag_meet stopped at cycle 2833 after 1 error(s)

The L2 interface registers a response and looks up its tag in the next cycle. By then the outstanding
bit that the new load set at the same edge is visible, so the stray was taken as the load's answer and
cleared the bit, and the L2's real answer was later dropped as a stray. The cases one to three cycles
earlier already passed. 43df31a keeps the tag of the load that entered at the last edge (10 flops) and
leaves it out of the lookup, and clears only a tag that the response may answer. A real answer can come
only from the edge after its load entered, so none is lost. With the fix the run passes, and so do the
other eleven runs, coverage (100% of lines and branches) and mutants (96.7% at the top, 29 of 30; the
same two survivors as before).

The layout
----------

Only the top's RTL changed, so the top was laid out again from it rather than patched. B14 and T28 are
one run of ``make -k -j3 signoff`` in a fresh clone of 43df31a, with an empty build folder on a machine
that had not built the block, 2026-12-23 22:13 to 2026-12-24 01:26 UTC (3 hours 13 minutes on 15 cores,
with bench and mutant runs beside it in the first hour). B14 repeats B13 figure for figure.

========================  ===============  ==================================================
Step                      Finished (UTC)   Notes
========================  ===============  ==================================================
partition to GDS          23:04            detailed route 35 min 50 s, 8 threads
partition sign-off        23:12            SIGNOFF PASS, 29 checks
top base to GDS           00:11            detailed route 28 min 35 s, 12 threads
top timing ECO            00:46            ECO route clean on its first try
top sign-off              01:15            SIGNOFF PASS, 30 checks
views                     01:24            view check fails on port timing (listed)
========================  ===============  ==================================================

The ECO log::

    eco: setup WNS before, slow 19.4 ps
    eco: hold WNS before, fast -3.4 ps
    [INFO RSZ-0032] Inserted 481 hold buffers.
    eco: hold repair stopped RSZ-0060
    eco: hold WNS after repair (extracted wires, new and changed nets estimated), fast 6.4 ps
    eco: cells added 485
    eco: nets rerouted 6236
    eco: detailed route tries 1

Sign-off
--------

The bench in that run was 43df31a's, without ``tag_meet`` and with the L2 model's zero lines: under
Verilator the model's conditional expression added a line that no store had written to its memory with
zeros, so swapped load data between such lines went unseen by every run (fixed in 2984627). Sign-off
was therefore run again at both levels on the same build from 2984627, which adds the run and the model's
fix, with ``--record`` to renew runs/signoff.csv (01:26 to 01:59 UTC)::

    SIGNOFF PASS lompoc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lompoc_dae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the record check writes the figures instead of comparing them, so it counts as not
applicable. In the first run's sign-off it passed at both levels against the earlier file. The power and
IR figures below are from the second runs. The model's fresh lines add 0.7% to the partition's power
(17.08 to 17.20 mW) and 0.9% to the top's (110.82 to 111.82 mW), and move the top's drop by 0.002%.

=============================  ===============================  ===============================
Figure                         B14 (partition)                  T28 (top)
=============================  ===============================  ===============================
setup, func SS                 +46.6 ps                         +18.2 ps
hold, func FF                  +5.4 ps                          +4.6 ps (SS +20.8 ps)
static drop                    0.78% (5.46 mV)                  VDD 1.37% (9.57 mV), VSS 1.86%
                                                                (13.0 mV)
placed cells, cell area        29,979, 4,097.0 um2              45,383, 7,269.9 um2
synthesized cells              24,035                           34,265
power (TT, bench workload)     17.20 mW                         111.82 mW
port skew, func SS             16.4 ps (limit 58.8 ps)          23.8 ps (limit 58.8 ps)
all-levels cells                                                118,763
detailed route violations      8,887, 1,094, 660, 11, 3, 3, 0   16,466, 2,305, 1,325, 25, 3, 2,
                                                                2, 0; ECO 12,486, 723, 395, 3, 0
=============================  ===============================  ===============================

After that, ``signoff run signoff/lompoc_partition.toml --release`` and ``signoff run
signoff/lompoc_dae.toml --release`` on the same build, from 2984627 with the renewed runs/signoff.csv
(fd157eb adds to that only documents, records and the text of signoff/pending), each with its own ``--out``, passed with the record check against the renewed file (02:10 to
02:47 UTC)::

    SIGNOFF PASS lompoc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lompoc_dae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` passed (CI PASS, 8 minutes) in a fresh clone of fd157eb with an empty build folder and an
empty HOME.

Against T27: setup +14.8 to +18.2 ps, hold at FF +3.0 to +4.6 ps, 573 fewer placed cells (synthesis
differs from T27's by 194 cells, and placement and repair follow), IR at VSS 1.86% either way.

Own checks
----------

=============================================  ==============================================  ========
Check                                          B14 / T28                                       Verdict
=============================================  ==============================================  ========
Four-state simulation, scan trace and shift    pass at both levels (T28: 20 chains)            PASS
Targets                                        every row at both levels; top registers         PASS
                                               -6.3 to -14.0 ps from the boundary (SS)
Stage margins                                  0, 35, 23, 0 ps at both; top ECO 10 and 10 ps   PASS
Layer RC, the level's flow table               B14 63.6% of 2,690; T28 47.9% of 7,262          FAIL
Correlation, 500 worst endpoints               B14 0 outside; T28 4 outside (max 34.3 ps,      FAIL
                                               mean 10.6, mean signed +4.1)
Flat timing, func SS                           B14 +45.9 ps; T28 +18.2 ps setup                PASS
Flat timing, hold FF (func and shift)          B14 +5.4 ps; T28 +4.6 ps                        PASS
Views: read-back, link, GDS, LEF, SDC          pass; self-test catches every damaged view      PASS
Views: Liberty against flat timing             10 port groups and corners beyond 10 ps         FAIL
Self-tests (each check on a bad input)         every one failed its bad input as it should     PASS
=============================================  ==============================================  ========

The four endpoints outside 25 ps at the top (global route less extracted)::

     -34.3 ps  u_config.drop_count_q[31]$_SDFFE_PP0P_/D
     -26.6 ps  u_pipe.u_regfile.u_copy_b.u_macro/wdata_in[33]
     -25.8 ps  u_store_buffer.drain_hart_q[1]$_DFF_P_/D
     -25.3 ps  u_pipe.u_regfile.u_copy_a.u_macro/wdata_in[59]

They were not split by section and net as T25's ten were. The offline density term of
runs/rc_coupling.rst reads 64.5% at the top with the partition's fit (70.6% with its own) and 72.5% at
the partition, as on B13. Its slack check (``make -f scripts/timing/Makefile rc-coupling-slack``) leaves
3 endpoints outside 25 ps at the top (max 33.0 ps at u_pipe.u_regfile.u_copy_b.u_macro/wdata_in[33],
mean 7.3 ps), where T27 had 1 (27.0 ps), and 0 at the partition (max 21.4 ps).

The Liberty views read output hold more optimistic than flat timing, as on T27::

    core outputs (470 ps)    760   hold flat 117.7   view 140.4   +19.7 to +26.4   (SS)
    L2 outputs (640 ps)      193   hold flat  83.5   view 113.8   +26.2 to +33.2   (SS)
    scan outputs (640 ps)     20   hold flat  94.6   view 124.4   +13.9 to +36.3   (SS)
    reset and scan inputs     21   setup spread -3.8 to +15.3, hold spread -12.9 to +4.9  (SS)

Picture
-------

runs/top_t28_final.png is ``make -C flow/top final-image`` on T28's ECO database.

What failed or was not run
--------------------------

- Layer RC, the top's correlation and the views' port timing fail as listed in signoff/pending.
- The own checks ran in the first run, from 43df31a. None of them uses the bench, so 2984627 changes
  none of their inputs.
- The interface's rule is checked by the bench alone. No formal proof of it was run.
