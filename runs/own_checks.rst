Own checks on the routed partition (B5)
=======================================

Sign-off does not trace scan chains, run four-state simulation, time across the hierarchy, fit wire RC or
hold the flow to its stage margins and floorplan targets, so the project's own scripts do. Each was seen to
fail once on a damaged input (its self-test), and each fails on a missing file or an unread report. All
figures below are from the partition's routed database B5 (flow and configuration of 82500f9), run by
``make -k own-partition`` with the scripts of 6b1dbce; the top's rows wait for its routed database.

=========================================  ====================================================  ==========
Check (command)                            Figure                                                Verdict
=========================================  ====================================================  ==========
Four-state simulation, top RTL             19 control outputs known from the reset edge on        pass
(``make -C scripts/sim four-state``)
Scan shift at 100 MHz, partition netlist   chains of 1,254, 1,255, 1,254 and 1,255 flops,         pass
(``scan-partition``)                       5,018 scan flops, each on one chain
Flat timing, partition alone               setup +65.0 ps (func SS), hold +17.3 ps (func FF),     pass
(``scripts/timing flat-partition``)        shift +6,599.2 / +17.3 ps, 0 nets unannotated
Layer RC fit, M2 to M6                     64.3% of 2,742 nets over 20 um within 10% of           **miss**
(``scripts/timing check-rc-partition``)    extraction (platform table 56.7%), against 90%
Slack correlation, 500 worst endpoints     max 23.2 ps, mean 4.1 ps, none over 25 ps, against    pass
(``scripts/timing correlate-partition``)   sign-off's own slack table
Stage margins (``check_stage_margins.py``) 0, 35, 23 and 0 ps (floorplan, tree, global route,    pass
                                           detailed route), limit 47.0 ps
SLVT share (``check_targets.sh``)          2.22% of logic cells, 2.37% of all cells               pass
Utilization, placed / routed               53.9% / 65.5%                                          pass
Routing layers                             signal and supply wires on M1 to M6                    pass
Pins                                       487 core pins north in order, 382 south, clk centred   pass
Clock tree (SS / FF)                       insertion 253.2 / 143.8 ps mean, skew 58.4 / 34.6 ps   pass
=========================================  ====================================================  ==========

Every self-test passed in the same run (four-state, scan, stage margins, targets, flat timing, layer RC and,
after its reference was moved to build/signoff/lompoc_partition, correlation). The first
``make -k own-partition`` read the correlation's reference from an older run folder, fell back to its own
extraction and failed its self-test on the missing file; ``correlate-partition selftest-correlate`` were run
again after the fix.

The RC fit is a real miss. The fitted table moves the median ratio of estimate to extraction from 1.041 to
0.995, but the spread stays (10th and 90th percentiles 0.85 and 1.18), because it comes from the difference
between each net's global-route length and its detailed-route length, which no per-layer table can remove.
The flow uses the fitted table nonetheless (flow/common/layer_rc.tcl), since it keeps the correlation
inside 25 ps.

Hold at FF is +17.3 ps after B5 planned 20 ps of hold margin (B4: +2.3 ps at 15 ps). Flat timing with the
top around the partitions waits for the top's routed database.
