T25: the top's clock tree on the fitted M5 wire values, after release 1.0
========================================================================

T25 is the top alone at a8cba1a, one change after release 1.0: the top's clock-tree hook
(flow/top/pre_cts.tcl) sets the clock wires to M5's fitted values after the shared hook, while signals
keep the platform's table. Built in a clone of its own against B11's partition (copied from the
release build, so the partition was not rebuilt), ``make top-gds`` and then sign-off and the top's own
checks, started 02:54 UTC. Detailed routes ran beside the release run's own sign-off and checks, so
their times are longer than T24's.

The clock
---------

=============================================  ===========================  ===========================
                                               T24 (platform's M5)          T25 (fitted M5)
=============================================  ===========================  ===========================
latency loop: delay buffers, estimate at stop  4, -4.8 ps                   5, +8.0 ps
top registers, routed, SS / FF                 442.8 / 257.3 ps             454.2 / 264.7 ps
against the partitions' boundary, SS           -22.2 to -30.1 ps (FAIL)     -7.9 to -9.5 ps (PASS)
against the partitions' boundary, FF           -21.2 to -29.0 ps            -11.3 to -14.5 ps
target check                                   41 of 42 rows                TARGETS PASS
=============================================  ===========================  ===========================

The route
---------

- Global route: no overflow; worst setup at global route -91.9 ps, on the scan-enable clock-gate checks
  that sign-off's func mode holds by case analysis.
- Detailed route: 17,287 violations after the first pass, 0 at the end, 24 minutes 6 seconds on 12
  threads beside other runs. Finish: setup +10.3 ps SS, TNS 0.
- Timing ECO: one net split for slew (4 clock-gate enable loads of u_store_buffer.g_receive[3]); hold
  repair stopped at its cap (RSZ-0060), hold -8.9 ps before and +6.4 ps after on its estimate; 492
  cells added, 6,458 nets rerouted. The ECO's route stopped on DRT-1231 on its first try (at
  u_store_buffer.g_entry[23].line_q[7] SI) and finished on its second (17 minutes 56 seconds). After the
  flavour-swap step (no swap needed): setup +14.8 ps, hold +3.0 ps, no pin over the slew limit.
- SLVT 4.88% (2,243 of 45,956 logic cells).

Sign-off
--------

``signoff run signoff/lompoc_dae.toml`` on T25: **SIGNOFF PASS lompoc_dae, 30 checks** (record check
passed against runs/signoff.csv): setup +14.8 ps SS, hold +3.0 ps FF (+12.1 ps SS), static drop VDD
1.36% (9.51 mV), VSS 1.86% (13.0 mV), 45,956 placed cells, 7,338.3 um2, power 110.87 mW, port skew
20.1 ps at SS (T24: 38.4 ps). T25 is not a release: release 1.0 stays T24 at 650a6ca. 

The top's own checks
--------------------

Run by hand in T25's clone at a8cba1a after sign-off, in this order (05:16 to 05:47 UTC): scan trace,
target check, stage margins, layer RC, correlation, flat timing.

=============================================  ==============================================  ========
Check                                          T25                                             Verdict
=============================================  ==============================================  ========
Scan trace (final netlist)                     20 chains, 28,721 flops, none twice, none off   PASS
Targets                                        every row; clock -7.9 to -9.5 ps (SS)           PASS
Stage margins                                  0, 35, 23, 0 ps; ECO 10 and 10 ps               PASS
Layer RC (platform's table, the flow's)        46.9% of 7,464 nets within 10% (T24: 47.7%)     FAIL
Correlation, 500 worst endpoints               10 outside 25 ps, max 34.3 ps, mean 9.7 ps,     FAIL
                                               mean signed -6.3 ps (T24: 58, 65.2, 13.8)
Flat timing, func SS / FF                      setup +11.6 ps / hold +0.3 ps, 0 unannotated    PASS
Flat timing, shift SS / FF                     hold +12.1 / +0.3 ps, 0 unannotated             PASS
=============================================  ==============================================  ========

The ten endpoints outside 25 ps (global route less extracted, ps):

=================================================  ======
Endpoint                                           ps
=================================================  ======
u_store_buffer.head_q[18]/D                        -34.3
u_pipe.u_regfile.u_copy_a.u_macro/wdata_in[6]      -28.9
u_pipe.w1_payload_q[53]/D                          +28.1
u_partition3/scan_in[3]                            -27.5
u_store_buffer.head_q[7]/D                         -26.7
u_pipe.w1_payload_q[42]/D                          +25.9
u_pipe.w1_payload_q[5]/D                           +25.7
u_pipe.u_wait.match_q[29]/D                        -25.5
u_pipe.u_wait.match_q[34]/D                        -25.1
u_pipe.u_regfile.u_copy_b.u_macro/wdata_in[63]     -25.0
=================================================  ======

The clock-wire change alone took the count from 58 to 10 and the maximum from 65.2 to 34.3 ps, with
the same signal table as T24. Flat timing's hold at FF (+0.3 ps) is below sign-off's +3.0 ps, which
reads the partitions through their fast view; both pass.

The ten misses by section and net
---------------------------------

``make -f scripts/timing/Makefile correlate-split-top`` on T25's databases with the platform's table (the
top's flow table), at 353ee67 (two faults fixed on the way: a path that starts at a port was searched
from the top instance, and the partition view's scalar tables stopped the reader). Global route less
extraction, ps. Launch and Capture are the two clock sections of the path; Long, Short and Other are
the data nets' share by class (long or high fanout, under 10 um, the rest), read over the whole path:

=================================================  =====  ======  =======  =====  =====  =====
Endpoint                                           Total  Launch  Capture  Long   Short  Other
=================================================  =====  ======  =======  =====  =====  =====
u_pipe.w1_payload_q[53]/D                          +30.7  -21.8   +22.0    +26.0  +2.7   +1.3
u_pipe.w1_payload_q[42]/D                          +28.4  -21.8   +18.3    +29.1  +2.0   0.0
u_pipe.w1_payload_q[5]/D                           +28.2  -21.8   +16.1    +30.6  +3.0   0.0
u_pipe.u_regfile.u_copy_b.u_macro/wdata_in[63]     -22.6  -23.5   +18.6    -6.2   -9.6   -2.5
u_pipe.u_wait.match_q[34]/D                        -25.1  -18.8   +22.5    -18.7  -9.0   -1.7
u_pipe.u_wait.match_q[29]/D                        -25.5  -18.8   +22.2    -18.6  -9.2   -1.7
u_store_buffer.head_q[7]/D                         -24.4  -18.8   +21.1    -9.6   -16.8  0.0
u_partition3/scan_in[3]                            -27.5  -20.4   +0.5     -7.2   -0.4   0.0
u_pipe.u_regfile.u_copy_a.u_macro/wdata_in[6]      -28.8  -21.5   +16.5    -16.8  -5.1   -1.9
u_store_buffer.head_q[18]/D                        -32.0  -18.8   +15.4    -7.4   -16.2  0.0
=================================================  =====  ======  =======  =====  =====  =====

(Total is the difference on sign-off's own path; it can differ from the endpoint's figure above where
global route's worst path at that endpoint starts elsewhere. The ECO's netlist change gives -4.2 ps on
u_partition3/scan_in[3] and nothing elsewhere.)

Summed over the ten: clock -31.0 ps, long or high-fanout data nets +1.3 ps, short data nets -58.5 ps,
other data -6.6 ps, ECO -4.2 ps, check +0.3 ps. Two causes are left:

- The clock. Global route reads the top's register tree 15 to 23 ps late at both ends of a path. Its
  upper nets keep the tree builder's rule of double spacing in both routes; extraction finds 0.12 to
  0.15 fF/um on them, while the platform's table gives 0.17 to 0.19 fF/um on M4 and M5 to every net,
  since the estimate of a global route has no input for a net's spacing. The two ends cancel on
  register-to-register paths, and not where one end is the partitions' trunk: u_partition3/scan_in[3]
  is launched at a top register (the scan input's reference pin) and captured by the trunk, and
  carries -19.9 ps of clock. Taking each path's clock share off its figure (arithmetic on this table,
  not a run) would leave 7 of the 10 outside, since on the other paths the clock offsets data error.
- Long data nets on M4 read both ways: 0.115 to 0.217 fF/um extracted against 0.188 to 0.190 in the
  table, by the wires beside them. The w1_payload paths carry +26 to +31 ps of them (optimistic), the
  wait-match paths -18.7 ps (pessimistic). Short nets remain pessimistic (pin stubs, as on T24).

A per-layer table moves all of these together, so it can trade optimistic endpoints for pessimistic
ones but not bring both inside; this is the same per-net coupling that holds the layer RC fit down.
