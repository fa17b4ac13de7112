Own checks on the routed partition (B4)
=======================================

Sign-off does not trace scan chains, run four-state simulation, time across the hierarchy, fit wire RC or
hold the flow to its stage margins and floorplan targets, so the project's own scripts do. Each was seen to
fail once on a damaged input (its self-test), and each fails on a missing file or an unread report. All
figures below are from the partition's routed database B4 (flow of df158a6) and the RTL and bench of
c137047; the top's rows wait for its routed database.

=========================================  ====================================================  ==========
Check (command)                            Figure                                                Verdict
=========================================  ====================================================  ==========
Four-state simulation, top RTL             19 control outputs known from the reset edge on        pass
(``make -C scripts/sim four-state``)
Scan shift at 100 MHz, partition netlist   chains of 1,254, 1,255, 1,254 and 1,255 flops,         pass
(``scan-partition``)                       5,018 scan flops, each on one chain
Flat timing, partition alone               setup +111.8 ps (func SS), hold +2.3 ps (func FF),     pass
(``scripts/timing flat-partition``)        shift +6,569.9 / +2.3 ps, 0 nets unannotated
Layer RC fit, M2 to M6                     65.1% of 2,684 nets over 20 um within 10% of           **miss**
(``scripts/timing check-rc-partition``)    extraction (platform table 55.8%), against 90%
Slack correlation, 500 worst endpoints     max 22.9 ps, mean 3.1 ps, none over 25 ps             pass
(``scripts/timing correlate-partition``)
Stage margins (``check_stage_margins.py``) 0 ps at every stage (B4 predates the margins)         pass
SLVT share (``check_targets.sh``)          2.41% of logic cells, 2.46% of all cells               pass
Utilization, placed / routed               53.9% / 63.1%                                          pass
Routing layers                             signal and supply wires on M1 to M6                    pass
Pins                                       487 core pins north in order, 382 south, clk centred   pass
Clock tree (SS / FF)                       insertion 260.0 / 147.8 ps mean, skew 50.6 / 28.1 ps   pass
=========================================  ====================================================  ==========

The RC fit is a real miss. The fitted table moves the median ratio of estimate to extraction from 1.047 to
1.004, but the spread stays (10th and 90th percentiles 0.86 and 1.20), because it comes from the difference
between each net's global-route length and its detailed-route length, which no per-layer table can remove.
Fitting against the detailed route's own per-layer lengths would reach about 76%. The flow uses the fitted
table nonetheless (flow/common/layer_rc.tcl), since it brings the correlation inside 25 ps where the
platform's table leaves three endpoints outside (max 30.3 ps).

Hold at FF is only +2.3 ps, on the scan link
``u_exec_queue.g_hart[3].u_queue.g_entry[5].stored[33]`` to ``u_store_forward.g_hart[0].index_list[5][3]/SI``
(a gated launch branch against an ungated capture). It passes alone and flat; flat timing with the top
around it is still to be run.
