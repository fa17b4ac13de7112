# Lompoc-DAE

Lompoc-DAE is the decoupled access-execute load-store unit of a four-core accelerator cluster, built for
ASAP7 at 850 MHz (1.176 ns) at the slow corner. Each core runs four harts, and the compiler splits every
hart into an access strand and an execute strand. Four identical hardened partitions, one per core, take the
cores' decoded operations, hold the execute strands' queues and their load data, and issue to the vector
lanes. The top level holds the shared access unit: it runs the sixteen access strands against their address
registers, checks every load against the older stores of its hart, and owns the 128-bit L2 port. The block
sustains one load request and one return a cycle.

![Routed partition](runs/lompoc_partition_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and
the design review in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Targets and results

The partition is **signed off**: `signoff run signoff/lompoc_partition.toml` gives SIGNOFF PASS on the
routed partition (run B5, rebuilt from RTL with 20 ps of planned hold margin; 28 checks passed, record included). The top is **not signed
off**: its detailed route has not converged. T10 (56 um strip) was routed with the first pass alone (23,111
violations left), so that the top got a GDS and a whole `signoff run`, each miss with its figure: SIGNOFF FAIL
(23 checks pass), failing slack (setup -120.3 ps at SS; hold met), electrical, lvs, routing and drc as the
unrepaired violations make it, ir (3.28% and 4.31% against 2.0%) and record (runs/top_t10.rst). The grid and the
register-file copies' place were then changed for the drop (the flow's own estimate: 1.37% and 1.86%, T11a), global
routing was given the capacity that T10's route showed, and the strip was raised to 64 um (T12: its router's first pass leaves 19,262
violations against T10's 23,111; runs/top_t11.rst). The new grid's drop is an estimate until a routed top is measured by sign-off.
T13 (T12's placement with a 5 ps hold margin, 46,648 cells) had 226 violations left after five passes
and five hours. **T14, T13's global route with the clock nets at the default routing rule, routes with no
violations in 48 min on 14 threads** (runs/top_t13.rst). With its timing ECO, a partial sign-off run
(slack, ir, power, electrical) gives setup +10.8 ps (met), hold -4.71 ps at FF on 12 endpoints, IR
1.932% (met, limit 2.0%) and 173 slew pins over their limit; the rest of `signoff run` is not yet run on it.
The top's final stage is now a timing ECO by flavour swap alone, which changes no wire; on T10's routed
top, sign-off's slack check gives setup -19.6 ps after it, against -120.3 ps before.
Figures name the run (see [runs/](runs/README.rst)) and the commit they came from.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| clk 1.176 ns at SS with 5% OCV, 35 ps setup and 10 ps hold uncertainty, partition | setup +65.0 ps (SS), hold +17.3 ps (FF), extracted, SIGNOFF PASS | B5, 82500f9 (recorded 35958ce) |
| the same, top | sign-off on T14 with its ECO: setup +10.8 ps (SS), hold -4.71 ps (FF, 12 endpoints, **miss**) | T14 (9cf30f3) |
| Static IR drop, 1.0% partition and 2.0% top | partition 0.78%; top 1.932% in sign-off on T14 (new grid); T10's grid had 3.28% and 4.31% | B5, T14 (9cf30f3), T10 |
| Partition utilization 54% | 53.9% placed, 65.5% routed | B5 |
| Outline about 2.5 to 1, channels at most 12 um | 378.432 x 162.54 um (2.33 to 1), 61,510 um2, channels 6.05 um; T8 to T11: 378.432 x 153.9 um (2.46 to 1) | T12 floorplan |
| Reserved third of M7 | 8 bands, 1,972 of 5,913 M7 tracks (33.4%), blocked to the top's wires | T8 floorplan |
| Clock: top registers against the partitions' boundary registers | -12.5 ps (SS), -3.6 ps (FF), clock-tree estimates | T8 |
| SLVT at most 35% of cells | partition 2.2%; top 6.2% placed (T6) | B5, T6 |
| Partition size (estimate 26,000 cells, depth 4 to 8 nearest it) | depth 8: 24,035 synthesized, 34,815 routed | B5 |
| Top logic size (estimate 17,000 cells) | 34,468 synthesized (partitions and memories included as cells) | T8 |
| Load requests and returns a cycle, at least 0.99 | 1.000 and 1.000 | bench workload, c137047; B5 |
| Bench, coverage, mutants (signoff) | pass at both levels, coverage 100% of lines and branches | 82500f9 (top), B5 (partition) |
| Layer RC within 10% of extraction on 90% of nets over 20 um | partition 64.3%, top 37.3% (one-pass route) with the fitted table (**miss**) | B5, T10 |
| 500 worst endpoints within 25 ps of sign-off slack | partition max 23.2 ps; top 310 of 500 outside, max 195.4 ps, one-pass route (**miss**) | B5, T10 |
| Setup margins at most 4% a stage, none at sign-off | partition 0, 35, 23, 0 ps; top 0, 35, 0, 0 ps | B5, T10 |

## What is closed and what is open

Closed: the specification, interface and review table (R1 to R21); the protocol and pipeline models; the
full RTL of both levels; the self-checking testbench (12 runs, all pass); the technology set-up;
constraints for the `func` and `shift` modes at both levels; the partition from RTL to a signed-off GDS
with its views for the top (B5); the project's own checks on the partition (four-state and scan-shift
simulations, flat timing, slack correlation, stage margins, target checks), each with a self-test; the
top's constraints (T6's unconstrained strand bits are driven by the top, and `signoff run --early` on
T8's global route passes `constrained`); the top's scan chains (shift passes on T8's global-routed netlist);
CI.

Open, with their reasons in [signoff/pending](signoff/pending):

- The top's detailed route converges since T14 (0 violations, 48 min on 14 threads): the tree builder's
  double-spacing rule on 1,297 clock nets, most of them the gated clock regions' nets in the densest
  rows, had held T12 and T13 at 74 and 226 violations after five to six hours (runs/top_t12.rst,
  runs/top_t13.rst); the detailed route now draws clock nets at the default rule
  (flow/top/pre_detail_route.tcl). The router writes its database only when it ends, and a route cannot
  be carried on from a routed database: there the router's first pass routes every net again.
- The top's setup at sign-off on T10's one-pass route (-120.3 ps) was 159 ps worse than at global route. On
  its worst path the clock arrivals agree within 8 ps and the gap is in long and high-fanout data nets,
  whose extracted wires exceed the global-route estimate (runs/top_t12.rst). Any ECO that adds or moves
  cells after routing costs the top a new route, since the router's first pass on a routed database routes
  every net again (runs/top_t13.rst). The top's timing ECO (`make -C flow/top eco`, flow/common/eco_vt.tcl)
  therefore only swaps cells between the kit's R, L and SL flavours, which share one layout: no wire
  changes. On T10's routed top it took setup from -120.3 to -19.6 ps (201 cells to SL; five endpoints
  still short). It now runs in `make signoff`, and the top's sign-off reads its variant.
- The top's IR drop: sign-off measured 3.28% (VDD) and 4.31% (VSS) on T10's grid, against 2.0%, at the register
  files, to which sign-off gives 6.7 and 5.7 mW (the specification's 2.0 and 1.0 mW on top of the Liberty view's
  own power). The flow's own estimate (`make -C flow/top ir-probe`), which reproduces T10's sign-off figure within
  0.01 points, gives 1.37% and 1.85% for the new grid (denser M8/M9 mesh and M7 pairs, macro straps, the copies
  out from under the cluster's M7 bands) on T12's placed top; sign-off has not yet measured it.
- Flat timing of both levels on the one-pass route fails at func SS (setup -120.3 ps) and passes at FF
  and in shift; the top's slack correlation on it misses (310 of 500 endpoints outside 25 ps, max 195.4 ps).
- The top's timing after global routing (T10): setup +18.6 ps, hold +14.4 ps, with delay chains in front of
  the short endpoints (flow/top/hold_chains.tcl) and hold repair for those where a chain would cost too
  much setup. A hold ECO after detailed routing was tried on the partition and dropped: its router
  reported 397,007 violations in its first pass for 142 new cells (runs/top_t10.rst).
- The layer RC target is missed (partition 64.3%, top 37.3% on the one-pass route, against 90%), since the spread between global and detailed route
  lengths is beyond what a layer table can absorb.
- The top logic is twice its size estimate (34,468 cells against 17,000), within the size check's 1.5 times
  the locked 34,000. The receive queues, store buffer and wait buffer are flops.
- Mutants that survive: the top's receive-queue slot select (no port difference, not proved by the tool), the
  store-data read enable during a drain (only the drain order between harts moves, which the interface leaves
  free), a per-hart credit count that the bench does not reach, and the partition's branch hart field while
  valid is low (undefined by the interface).
- The guarantee of deadlock freedom holds for programs that follow the program and slot rules in the
  specification; the models show programs outside them that deadlock.
- Timing figures that involve the fakeregfile macros rest on their typical-only view and are estimates.

## RTL freeze

The RTL is frozen as of commit ed13f88. The review cases R19 to R21, the bench and the models found
nothing that called for a change after it. From there on, an RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it names that reason. One has been made since:
82500f9 drives the issue ports' strand bit (`core*_issue_op[47]`) at the top, because `signoff run --early`
on T6 found those four ports unconstrained (the partition drives the bit as a constant and its Liberty view
has no arc for it); bench, coverage (100% of lines and branches) and mutants pass on it at the top.
With the freeze the outline was fixed at 378.432 x 153.9 um (58,240.7 um2, 2.46 to 1; runs T6 and T8). The top's
detailed route then showed the strip short of horizontal tracks (T10), and the outline is now 378.432 x 162.54 um
(61,510.3 um2, 2.33 to 1), with the strip raised from 56 to 64 um (T12 floorplan step, FLW-0902); the four
partitions of 88.56 x 91.26 um at 53.9% placed utilization along the north edge are unchanged.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only `SIGNOFF PASS`
counts. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout and, for `make model` only, rumur (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants through `signoff` at both levels, the partition flow through global
placement with the flow's own stop conditions, the floorplan and scan-target check (and its self-test on a
damaged database), and `signoff run --early` at both levels.

Other targets: `make bench`, `make model` (outside CI, about 5 minutes), `make partition`, `make top`,
`make check`. `make -C flow/top eco` runs the timing ECO on the routed top in a variant of its own
(results/asap7/lompoc_dae/eco): flavour swaps alone by default, or with `ECO_MODE=full` the ECO that
sizes, buffers and reroutes (with `ECO_DRY_RUN=1` that one stops before rerouting).

`make signoff` (outside CI, several hours) builds the partition from RTL to GDS and writes its views, runs
`signoff` on it, builds the top against those views to GDS with its timing ECO, runs `signoff` on the
top, and runs the project's own checks at both levels: `make -k signoff` carries on past a failing
check. The own checks can be run alone:

| Check | Command | Self-test |
|---|---|---|
| Four-state simulation of the top RTL (Icarus) | `make -C scripts/sim four-state` | `four-state-selftest` |
| Scan shift at 100 MHz through every chain | `make -C scripts/sim scan-partition scan-top` | `scan-selftest` |
| Flat timing in sta, func and shift, SS and FF | `make -f scripts/timing/Makefile flat-partition flat` | `selftest-flat` |
| Layer RC against OpenRCX, and the table's generator | `make -f scripts/timing/Makefile check-rc-partition check-rc-top fit` | `selftest-layer-rc` |
| Global-route against sign-off slack, 500 endpoints | `make -f scripts/timing/Makefile correlate-partition correlate-top` | `selftest-correlate` |
| Setup margins by stage | `scripts/check_stage_margins.py LOG_DIR RESULTS_DIR [ECO_LOG_DIR]` | `scripts/check_stage_margins_selftest.sh` |
| No barred cell among the full ECO's new and resized cells | run inside `make -C flow/top eco ECO_MODE=full` (flow/common/barred_masters.tcl) | `scripts/eco_barred_selftest.sh ODB` (in `make ci`) |
| SLVT, utilization, layers, M7 bands, channels, pins, clock | `scripts/targets/check_targets.sh partition\|top` | `scripts/targets/selftest.sh` |

`signoff` itself is the project's sign-off and is not wrapped or re-checked by any of these.
