# Lompoc-DAE

Lompoc-DAE is the decoupled access-execute load-store unit of a four-core accelerator cluster, built for
ASAP7 at 850 MHz (1.176 ns) at the slow corner. Each core runs four harts, and the compiler splits every
hart into an access strand and an execute strand. Four identical hardened partitions, one per core, take the
cores' decoded operations, hold the execute strands' queues and their load data, and issue to the vector
lanes. The top level holds the shared access unit: it runs the sixteen access strands against their address
registers, checks every load against the older stores of its hart, and owns the 128-bit L2 port. The block
sustains one load request and one return a cycle.

![Routed block, T28: the four partitions (blue) on the north edge, the five register-file and store-data macros (orange) in the strip, the strip's cells (grey) and the cluster's eight M7 bands (hatched)](runs/top_t28_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the
flow in [doc/flow.rst](doc/flow.rst) and the design review in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Targets and results

All figures in this section come from one run: `make -k -j3 signoff` from a clean checkout at 43df31a
with an empty build folder on a new machine (partition B14, top T28, 2026-12-23 to 24, 3 hours 13
minutes), and from `signoff run` at both levels on that build from 2984627, which adds the bench's
`tag_meet` run and the L2 model's fix (power figures, and runs/signoff.csv renewed with `--record`). Both
levels give **SIGNOFF PASS** (`signoff run signoff/lompoc_partition.toml`: 29 checks; `signoff run
signoff/lompoc_dae.toml`: 30 checks), with and without `--release`, with the die-area goals, and the
record check passed at both against the renewed runs/signoff.csv. B14 repeats B13 figure for figure,
apart from power. Of the specification's targets that the project checks itself, three are missed: the layer
RC fit, the top's slack correlation and the hand-off views' port timing. Each is listed in
[signoff/pending](signoff/pending) and below. Records: [runs/top_t28.rst](runs/top_t28.rst).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| clk 1.176 ns at SS with 5% OCV, 35 ps setup and 10 ps hold uncertainty, partition | setup +46.6 ps (SS), hold +5.4 ps (FF), extracted, SIGNOFF PASS (29 checks) | B14 (43df31a) |
| the same, top, with the four partition copies | setup +18.2 ps (SS), hold +4.6 ps (FF, func and shift), extracted, SIGNOFF PASS (30 checks); flat timing of the whole block +18.2 ps and +4.6 ps | T28 (43df31a) |
| Static IR drop, 1.0% partition and 2.0% top | partition 0.78% (5.46 mV); top VDD 1.37% (9.57 mV), VSS 1.86% (13.0 mV) | B14, T28 (43df31a; bench of 2984627) |
| Partition utilization 54% | 53.9% placed | B14 (43df31a) |
| Outline about 2.5 to 1, channels at most 12 um | 378.432 x 162.54 um (2.33 to 1), 61,510 um2, channels 6.05 um; sign-off's die-area goal met at both levels | T28 (43df31a) |
| Reserved third of M7 | 8 bands, 1,970 of 5,913 M7 tracks, blockages over 33.4% of the width, no top wire inside | T28 (43df31a) |
| Clock: top registers within 30 ps of the partitions' boundary registers | -6.3 to -14.0 ps (SS), -10.3 to -18.4 ps (FF); port skew 23.8 ps at SS | T28 (43df31a) |
| SLVT at most 35% of cells | partition 2.58% (772 of 29,979); top 5.48% (2,488 of 45,383) of logic cells | B14, T28 (43df31a) |
| Partition size (estimate 26,000 cells, depth 4 to 8 nearest it) | depth 8: 24,035 synthesized, 29,979 routed | B14 (43df31a) |
| Top logic size (estimate 17,000 cells) | 34,265 synthesized (partitions and memories included as cells), 45,383 routed | T28 (43df31a) |
| Whole block (about 121,000 placed cells) | sign-off's all-levels count 118,763; placed cells without taps, fill and decap 165,299 (45,383 at the top, 29,979 in each copy) | T28, B14 (43df31a) |
| Load requests and returns a cycle, at least 0.99 | 1.000 and 1.000 (bench workload, through sign-off) | B14, T28 (bench of 2984627) |
| Bench, coverage, mutants (signoff) | pass at both levels, coverage 100% of lines and branches, mutants 96.7% killed at the top | T28 (bench of 2984627) |
| Layer RC within 10% of extraction on 90% of nets over 20 um | partition 63.6% (fitted table); top 47.9% (platform's table) (**miss**); offline with a routing-density term 72.5% and 64.5% | B14, T28 (43df31a) |
| 500 worst endpoints within 25 ps of sign-off slack | partition max 21.1 ps, 0 outside; top 4 of 500 outside, max 34.3 ps, mean 10.6 ps (**miss**); offline with the density term 3 outside, max 33.0 ps | B14, T28 (43df31a) |
| Setup margins at most 4% a stage, none at sign-off | partition 0, 35, 23, 0 ps; top 0, 35, 23, 0 ps, ECO 10 and 10 ps | B14, T28 (43df31a) |
| Hand-off views agree with flat timing at the ports | GDS, LEF, netlists, SPEF and SDC read back and link; Liberty output hold +13.9 to +36.3 ps (SS) and up to +21.0 ps (FF) optimistic (**miss**) | T28, B14 (43df31a) |

## What is closed and what is open

Closed: the specification, interface and review table (R1 to R21); the protocol and pipeline models; the
full RTL of both levels; the self-checking testbench (12 runs, one of which runs `reset`, `tag_meet` and `repeat_response` in turn, all pass); the technology set-up;
constraints for the `func` and `shift` modes at both levels; both levels from RTL to signed-off GDS from
a clean checkout (B14 and T28 at 43df31a; release 1.0 is B11 and T24 at 650a6ca, where `signoff run
--release` passed at both), with the outline goal; the clock match between the top and the partitions
(missed by 0.1 ps in release 1.0, met since a8cba1a); the partition's views for the top, each corner
written in a session of its own; the hand-off views and integration notes; the project's own checks at
both levels (four-state and scan-shift simulations, flat timing in both modes at SS and FF, stage
margins, target checks), each with a self-test; CI.

Open, with their reasons and figures in [signoff/pending](signoff/pending) where sign-off's own list
applies:

- The layer RC target is missed (partition 63.6% with its fitted table, top 47.9% with the platform's
  table, B14 and T28, against 90%). The split by cause (runs/layer_rc.rst) puts the largest part in
  capacitance per micron at equal length, which follows each net's coupling to its neighbours and which a
  per-layer table cannot carry. Three attempts on the table did not reach 90%. A fourth, a routing-density
  term per layer taken from the global route (runs/rc_coupling.rst), reads 72.5% and 64.5% on B14 and T28
  offline, but OpenROAD's estimator takes one value per layer, so the flow cannot use it. Since 419e97d
  the top uses the platform's table, because the partition's table read worse there.
- The top's slack correlation between global route and sign-off misses on T28: 4 of the 500 worst
  endpoints differ by more than 25 ps (max 34.3 ps at u_config.drop_count_q[31], mean 10.6 ps, mean
  signed +4.1 ps). It was 10 outside on T27 and 58 (max 65.2 ps) in release 1.0. Split by section and net
  on T25's ten (runs/top_t25.rst, the same ten on T27), global route reads the top's register tree 15 to
  23 ps late at both ends of a path, because the estimate prices the double-spaced clock nets at the layer
  table's capacitance, and long M4 data nets read both ways by their neighbours. T28's four were not
  split. With the offline density term 3 endpoints stay outside (max 33.0 ps; 1 at 27.0 ps on T27), which
  the flow cannot reproduce for the same reason as above.
- The hand-off Liberty views read output hold more optimistic than flat timing of the routed block
  (T28: +19.7 to +33.2 ps at SS on core and L2 outputs, up to +36.3 ps on scan outputs, up to +21.0 ps
  at FF), and scan inputs' setup up to 15.3 ps, since write_timing_model keeps one clock-to-output table.
- Hold at the top is met with little to spare: +4.6 ps at FF in sign-off and in flat timing (T28), on a
  scan link from u_receive1 into u_receive3. The ECO's hold repair (10 ps margin) stops at its buffer cap
  (RSZ-0060). On T27 the worst was +3.0 ps in sign-off and +0.3 ps flat, from a u_partition3 store-data
  output, whose hold the partition's fast view reads about 3 ps better than the flat netlist.
- Any ECO that adds or moves cells after routing costs the top a new detailed route (15 to 19 minutes on
  this machine at 12 threads). Most ECO routes stop once on DRT-1231 at one scan input and route on
  their second try after the nets at that pin are torn up (T27: u_store_buffer.g_entry[23].line_q[7];
  T28 routed on its first try).
- The top logic is twice its size estimate (34,265 cells against 17,000), within the size check's 1.5 times
  the locked 34,000. The receive queues, store buffer and wait buffer are flops.
- Mutants that survive: the top's receive-queue slot select (no port difference, not proved by the tool), the
  store-data read enable during a drain (only the drain order between harts moves, which the interface leaves
  free), and the partition's branch hart field while valid is low (undefined by the interface). The per-hart
  credit count is killed by the `credit_backlog` phase of the `exec_rate` run, which depends on exact cycle
  timing, so a later RTL change could stop it from reaching a count of 4 without any failure.
- The guarantee of deadlock freedom holds for programs that follow the program and slot rules in the
  specification; the models show programs outside them that deadlock.
- Timing figures that involve the fakeregfile macros rest on their typical-only view and are estimates.
- Design weaknesses found on the way: the resizer's repair on a routed database has no wires, so a long
  scan-enable net to the clock gates stayed over the slew limit until the ECO's split from the extraction
  (T23); until T20 the placement step's clock-gate cloning left the original gate where it stood (63.6 um
  from its only register on T19); until T19 the target check counted the partition's own clock-port
  driving cell into the boundary latency; until 650a6ca the flat-timing check missed the drivers of
  macro bus pins and allowed 10 loaded nets without parasitics (the 10 it listed on T23 were unloaded
  macro outputs).

## RTL freeze

The RTL is frozen as of commit ed13f88. The review cases R19 to R21, the bench and the models found
nothing that called for a change after it. From there on, an RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it names that reason. Two have been made since:
82500f9 drives the issue ports' strand bit (`core*_issue_op[47]`) at the top, because `signoff run --early`
on T6 found those four ports unconstrained (the partition drives the bit as a constant and its Liberty view
has no arc for it); bench, coverage (100% of lines and branches) and mutants pass on it at the top.
43df31a changes the L2 interface because the bench's `tag_meet` run failed on it: a stray load response
taken at the edge at which a new load with the same tag entered the request register became that load's
data and freed its tag. The response is now judged against the tag state of its own edge, dropped and
counted. The top was laid out again from that RTL (T28, with the partition rebuilt unchanged as B14), not
patched as an ECO, so no ECO script or patch is left over from it.
With the freeze the outline was fixed at 378.432 x 153.9 um (58,240.7 um2, 2.46 to 1; runs T6 and T8). The top's
detailed route then showed the strip short of horizontal tracks (T10). It used 60 to 74% of the M4 and M6
tracks in the rows above the register-file copies, where the outer partitions' buses and the return trunks
cross, and its first pass left 23,111 violations. The strip was raised from 56 to 64 um (T12 floorplan step), which made the outline
378.432 x 162.54 um (61,510.3 um2). That is 2.33 to 1, against the specification's "about 2.5", and it
stands, because the extra height is what the strip's tracks needed and a wider die would only lengthen
the partitions' buses. The four partitions of 88.56 x 91.26 um at 53.9% placed utilization along the north edge are
unchanged. The limits carry this outline as a goal on die area, checked by sign-off at each level: at most
8,082.0 um2 for `lompoc_partition` and 61,511.0 um2 for `lompoc_dae`.

## Release 1.0

Release 1.0 is commit 650a6ca, built by one run: a clean clone with an empty build folder, `make -k -j3
signoff` alone on the machine (2026-12-22 23:44 to 02:46 UTC, 3 hours 2 minutes on 15 cores: partition B11
to GDS in about 55 minutes, top T24 to its routed base in about 55 minutes, the timing ECO 27 minutes,
both sign-offs, the own checks and the views), then `signoff run signoff/lompoc_partition.toml --release`
and `signoff run signoff/lompoc_dae.toml --release` on that build, each with its own `--out`. Verdicts:
SIGNOFF PASS at both levels in both runs (29 and 30 checks). The top's own checks stopped at the failing
clock-target row inside `make signoff`; the rest of them were run by hand on the same build and commit.
The targets table above now comes from the later clean run B14 and T28. Against the figures that the README gave
before (B9 and T23, built at dee4038 with the top's ECO at 58a4ae2), B11 repeats B9 exactly; T24 differs
because the top now estimates wire RC with the platform's table: setup +10.7 against +11.7 ps, hold +4.7
against +5.2 ps, 45,657 against 45,887 cells, VSS drop 1.87% against 1.86%, correlation 58 against 50
endpoints outside 25 ps, layer RC 47.7% against 37.1%, and the clock match with u_partition0 30.1 against
6.8 ps. The figures of each run and check are in [runs/release_1_0.rst](runs/release_1_0.rst).

## Tests

The bench's programs are generated by the testbench itself. Each run listed in `design.json` (`+test=NAME`)
selects one task in `tb/lompoc_tb.sv`, which builds the sixteen harts' programs from the run's seed. The
models' counterexample tests are in `tests/cases/model/`, one file per case, naming the model, the edit that
breaks it and the error the run must stop on, and `make model` runs them beside the two unedited models. No
test input comes from outside the project, so there is no `tests/fixtures/`.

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
check. `make views` (part of `make signoff`, through `make -f scripts/views/Makefile views views-check
views-selftest`) writes the hand-off views from the signed-off databases into build/views (GDS with the
partitions merged, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode, scan
chains) and reads them back as the cluster would; doc/integration.rst describes them. The own checks can be
run alone:

| Check | Command | Self-test |
|---|---|---|
| Four-state simulation of the top RTL (Icarus) | `make -C scripts/sim four-state` | `four-state-selftest` |
| Scan shift at 100 MHz through every chain | `make -C scripts/sim scan-partition scan-top` | `scan-selftest` |
| Flat timing in sta, func and shift, SS and FF | `make -f scripts/timing/Makefile flat-partition flat` | `selftest-flat` |
| Layer RC against OpenRCX, and the table's generator | `make -f scripts/timing/Makefile check-rc-partition check-rc-top fit` | `selftest-layer-rc` |
| Global-route against sign-off slack, 500 endpoints | `make -f scripts/timing/Makefile correlate-partition correlate-top` | `selftest-correlate` |
| Routing-density term for the layer RC (offline study, not a flow input) | `make -f scripts/timing/Makefile rc-coupling rc-coupling-slack` | `selftest-rc-coupling` |
| Setup margins by stage | `scripts/check_stage_margins.py LOG_DIR RESULTS_DIR [ECO_LOG_DIR]` | `scripts/check_stage_margins_selftest.sh` |
| No barred cell among the full ECO's new and resized cells | run inside `make -C flow/top eco ECO_MODE=full` (flow/common/barred_masters.tcl) | `scripts/eco_barred_selftest.sh ODB` (in `make ci`) |
| SLVT, utilization, layers, M7 bands, channels, pins, clock | `scripts/targets/check_targets.sh partition\|top` | `scripts/targets/selftest.sh` |

`signoff` itself is the project's sign-off and is not wrapped or re-checked by any of these.
