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
20.1 ps at SS (T24: 38.4 ps). T25 is not a release: release 1.0 stays T24 at 650a6ca. The top's own
checks on T25 (layer RC, correlation, flat timing) were still running when this record was written.
