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
routed partition (run B5, rebuilt from RTL with 20 ps of planned hold margin; 28 checks passed, record
included). The top is **not signed off**. Its detailed route converges since T14 (0 violations in 48 min on 14
threads, runs/top_t13.rst), and the whole `signoff run signoff/lompoc_dae.toml` on T14 with its flavour-swap
ECO gave SIGNOFF FAIL with 26 checks passed (drc, lvs, routing, ir at 1.932% against 2.0%, power, gatesim,
bench, coverage, mutants, levels and the rest) and four failed: slack (setup +10.8 ps met, hold -4.71 ps at
FF on 12 endpoints), electrical (173 slew and 6 capacitance pins at SS), clocks (one register at 79.2 ps of
clock slew against 60) and record (the run used a copy of the configuration). The full ECO, which sizes,
buffers and reroutes, now repairs those: on T14 it gave T17, whose finish report has no setup or hold
violation (setup +14.27 ps) and 11 slew pins, which its flavour-swap step now moves to SL
(runs/top_t15.rst). T17's work folder was lost with the machine's build cache before its whole sign-off
run ended; T19 rebuilds both levels from RTL with this flow.
Figures name the run (see [runs/](runs/README.rst)) and the commit they came from.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| clk 1.176 ns at SS with 5% OCV, 35 ps setup and 10 ps hold uncertainty, partition | setup +65.0 ps (SS), hold +17.3 ps (FF), extracted, SIGNOFF PASS | B5, 82500f9 (recorded 35958ce) |
| the same, top | whole sign-off on T14 with its flavour-swap ECO: setup +10.8 ps (SS), hold -4.71 ps (FF, 12 endpoints, **miss**); T17 (full ECO) finish report: setup +14.27 ps, no hold violation | T14 (9cf30f3), T17 (089222e) |
| Static IR drop, 1.0% partition and 2.0% top | partition 0.78%; top 1.932% in the whole sign-off run on T14 (ir passes) | B5, T14 (9cf30f3) |
| Partition utilization 54% | 53.9% placed, 65.5% routed | B5 |
| Outline about 2.5 to 1, channels at most 12 um | 378.432 x 162.54 um (2.33 to 1), 61,510 um2, channels 6.05 um; T8 to T11: 378.432 x 153.9 um (2.46 to 1) | T12 floorplan |
| Reserved third of M7 | 8 bands, 1,972 of 5,913 M7 tracks (33.4%), blocked to the top's wires | T8 floorplan |
| Clock: top registers within 30 ps of the partitions' boundary registers | extracted, SS: -37.6 and -40.0 ps against u_partition0 and 1 (**miss**), -25.0 and -24.3 ps against 2 and 3; FF within | T14 (9cf30f3) |
| SLVT at most 35% of cells | partition 2.2%; top 6.2% placed (T6) | B5, T6 |
| Partition size (estimate 26,000 cells, depth 4 to 8 nearest it) | depth 8: 24,035 synthesized, 34,815 routed | B5 |
| Top logic size (estimate 17,000 cells) | 34,468 synthesized (partitions and memories included as cells) | T8 |
| Load requests and returns a cycle, at least 0.99 | 1.000 and 1.000 | bench workload, c137047; B5 |
| Bench, coverage, mutants (signoff) | pass at both levels, coverage 100% of lines and branches | 82500f9 (top), B5 (partition) |
| Layer RC within 10% of extraction on 90% of nets over 20 um | partition 64.3%, top 44.1% with the fitted table (**miss**) | B5, T14 |
| 500 worst endpoints within 25 ps of sign-off slack | partition max 23.2 ps; top 28 of 500 outside, max 83.9 ps (**miss**) | B5, T14 |
| Setup margins at most 4% a stage, none at sign-off | partition 0, 35, 23, 0 ps; top 0, 35, 0, 0 ps, ECO 10 ps | B5, T17 |

## What is closed and what is open

Closed: the specification, interface and review table (R1 to R21); the protocol and pipeline models; the
full RTL of both levels; the self-checking testbench (12 runs, all pass); the technology set-up;
constraints for the `func` and `shift` modes at both levels; the partition from RTL to a signed-off GDS
with its views for the top (B5); the project's own checks on the partition (four-state and scan-shift
simulations, flat timing, slack correlation, stage margins, target checks), each with a self-test; the
top's constraints (`signoff run --early` passes `constrained`); the top routed to GDS with no routing
violation and a whole sign-off run recorded (T14); the top's scan chains (shift passes at 100 MHz on T14's
final netlist, 20 chains); the top's IR drop (1.932% in sign-off, T14); CI.

Open, with their reasons and figures in [signoff/pending](signoff/pending):

- The top's hold (-4.71 ps at FF on 12 endpoints), slew (173 pins at SS) and one register's clock slew in
  T14's whole sign-off run. The full ECO (`make -C flow/top eco`, flow/common/eco_timing.tcl) repairs
  slew, capacitance, setup and hold with sizing and buffers, buffers clock-gate nets that reach over
  30 um, and reroutes; its flavour-swap step (flow/common/eco_vt.tcl) then moves slow drivers to SL
  without touching a wire. T17 (full ECO on T14) met setup and hold in the flow's finish report and left
  11 slew pins, which the swap step clears in a trial. No whole sign-off run on the repaired top has
  ended yet (runs/top_t15.rst).
- Any ECO that adds or moves cells after routing costs the top a new route (about 50 minutes), since the
  router's first pass on a routed database routes every net again (runs/top_t13.rst).
- The top's registers sit 37.6 and 40.0 ps below the boundary registers of u_partition0 and u_partition1
  at SS once extracted, against 30 ps (T14); the tree stage balances them at placement parasitics.
- Flat timing of both levels on T14 fails hold at FF by the same 4.7 ps as sign-off, and passes setup
  (+10.8 ps at SS); the top's slack correlation misses (28 of 500 endpoints outside 25 ps, max 83.9 ps).
- The layer RC target is missed (partition 64.3%, top 44.1% against 90%), since the spread between global
  and detailed route lengths is beyond what a layer table can absorb.
- The top logic is twice its size estimate (34,468 cells against 17,000), within the size check's 1.5 times
  the locked 34,000. The receive queues, store buffer and wait buffer are flops.
- Mutants that survive: the top's receive-queue slot select (no port difference, not proved by the tool), the
  store-data read enable during a drain (only the drain order between harts moves, which the interface leaves
  free), a per-hart credit count that the bench does not reach, and the partition's branch hart field while
  valid is low (undefined by the interface).
- The guarantee of deadlock freedom holds for programs that follow the program and slot rules in the
  specification; the models show programs outside them that deadlock.
- Timing figures that involve the fakeregfile macros rest on their typical-only view and are estimates.
- Design weaknesses found on the way: the placement step's clock-gate cloning leaves the original gate
  where it stood, so a gate whose registers all moved away drives one long wire (T14; the full ECO's clock
  buffer mends it after routing); u_pipe's m1 and w1 registers, clocked through gated branches, carry most
  of the top's global-route-to-sign-off slack error.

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
(results/asap7/lompoc_dae/eco): by default the full ECO that sizes, buffers and reroutes, then the
flavour-swap step that changes no wire (`ECO_MODE="full vt"`); `ECO_FROM=eco ECO_MODE=vt` runs the second
step alone on an existing variant, and `ECO_DRY_RUN=1` stops the full ECO before rerouting.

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
