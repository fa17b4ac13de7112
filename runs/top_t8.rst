T8: the top rebuilt beside B5, with delay chains for hold
========================================================

T8 rebuilds the top from RTL (RTL and flow of b4a74eb) while the partition B5 was still
routing, so that the top's long detailed route could start early:

- synthesis, floorplan and placement took the partition's abstract and a slow timing view written from
  B5's global placement (scripts/placed_partition_view.tcl), and then, once synthesis was started again
  by the newer views, from B5's clock-tree stage (``VIEW_STAGE=4_cts`` in write_views.tcl, placement
  parasitics, one corner a session);
- the register tree was matched to B5's clock-tree stage insertion without the port's driving cell
  (253.7 ps, clock_insertion.tcl); B5's routed insertion came out at 236.2 ps, so the top's registers
  stand about 17 ps after the partitions' boundary registers at SS in the final views;
- the RTL drives the issue ports' strand bit (``core*_issue_op[47]``) at the top, since the partition's
  view has no arc for the constant it drives and the four ports were unconstrained in T6's early run.
  The abstract written from placement differs from the routed one only in the obstruction's east edge
  (87.548 against 87.48 um on ten layers); the pins are the same.

Hold: delay chains where repair stalls
--------------------------------------

Hold repair stops at its 8% cap with the L2 port's input registers and some scan links still short, as in
T5 to T7. flow/top/hold_chains.tcl then puts buffers straight in front of each short endpoint's data pin,
one to three a round by how far it is short, and passes over endpoints with less than 100 ps of setup
slack. After the tree (placement parasitics)::

    After timing repair: cells added 4408, setup WNS +35.2 ps slow, hold WNS -41.7 ps, TNS -8428.4 ps fast
    round 1: 4327 endpoints under the margin (0 ports, 16 held by setup), 5269 buffers; hold WNS -13.6 ps
    round 2: 431 endpoints under the margin (0 ports, 16 held by setup), 645 buffers; hold WNS 2.0 ps
    round 3: 40 endpoints under the margin (0 ports, 16 held by setup), 24 buffers; hold WNS 2.0 ps
    round 4: 16 endpoints under the margin (0 ports, 16 held by setup), 0 buffers

After global routing (after repair_design and a setup-only repair at 23 ps)::

    round 1: 1274 endpoints under the margin (0 ports, 61 held by setup), 1559 buffers; hold WNS -5.8 ps
    round 4: 61 endpoints under the margin (0 ports, 61 held by setup), 0 buffers
    post_global_route: setup WNS 23.1 ps, TNS 0.0 ps (slow); hold WNS -5.8 ps, TNS -9.5 ps (fast)

against T6's -57.9 ps and TNS -17.6 ns at the same stage. The chains cost 7,655 buffers in all.

Global routing needed 21 of its 30 extra iterations to clear a few overflowing edges at the north-west
corner of address-register copy B (253.6, 33.6 um), the place T6's trial route had shown, and ended with
no overflow (22.1% usage).

Checks on the global-routed T8
------------------------------

``signoff run signoff/lompoc_dae.toml --early .../5_1_grt.odb`` (build/signoff/top_early_t8): lock,
placement, exceptions, constrained (19 of 19) and sdc pass; T6's unconstrained ports are gone. The target
check on the tree (``check_targets.sh top cts``) passes: top registers against each partition's boundary
registers -12.5 ps at SS and -3.6 ps at FF (clock-tree estimates of both).

The scan shift at 100 MHz on T8's global-routed netlist with B5's routed partition netlist
(``make -C scripts/sim scan-top TOP_NETLIST=.../5_1_grt.v``, the netlist written without its tap cells)
finds the 20 chains and 28,721 scan flops, each on one chain, and every chain returns its pattern
(2,419 cycles of 10 ns), so the delay chains in front of scan inputs keep the chains whole::

    chain 16: length 2162, true, 258 bits compared, 0 mismatches
    chain 19: length 2163, inverted, 257 bits compared, 0 mismatches
    SCAN PASS: top

Detailed routing: a hold-buffer hotspot at the L2 port
------------------------------------------------------

T8's detailed route ran on 12 threads beside B5's sign-off and own checks. Its first pass took 1 h 16 min
and left 30,552 violations (0 in the first fifth of the die, 8,372 at 30%, 20,353 at 80%); the second pass
was still at 10% after 15 minutes and the run was stopped, so T8 has no routed database either.

A count of cell area and pins in 10 x 10 um squares of the global-routed database shows why. The strip
holds 7,636 um2 of standard cells, mostly at 40 to 65% of the area, but the two squares south of the L2
port's pins (x 200 to 220 um, y 0 to 10 um) are at 88% and 84% with 3,717 and 3,703 pins each. In the
30 x 12 um around them stand 1,229 delay-chain buffers and 355 buffers of hold repair, against 230 scan
flops and 127 port buffers: the hold fix of the L2 port's input registers, about 60 ps a bit in BUFx2 of
about 12 ps each, is what crowds the corner. T9 gives hold repair and the chains the kit's hold buffers
(HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars) so that a few cells do what a dozen did.
