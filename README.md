# Lompoc-DAE

Lompoc-DAE is the decoupled access-execute load-store unit of a four-core accelerator cluster, built for
ASAP7 at 850 MHz (1.176 ns) at the slow corner. Each core runs four harts, and the compiler splits every
hart into an access strand and an execute strand. Four identical hardened partitions, one per core, take the
cores' decoded operations, hold the execute strands' queues and their load data, and issue to the vector
lanes. The top level holds the shared access unit: it runs the sixteen access strands against their address
registers, checks every load against the older stores of its hart, and owns the 128-bit L2 port. The block
sustains one load request and one return a cycle.

![Placed top level, partitions as abstracts along the north](runs/lompoc_dae_placed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and
the design review in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Targets and results

The design is **not signed off**: the partition has had one whole `signoff run` (SIGNOFF FAIL on two items), the top none. Figures
name the run (see [runs/](runs/README.rst)) and the commit they came from.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| clk 1.176 ns at SS with 5% OCV, 35 ps uncertainty; trial netlist: placed WNS within 5% (-59 ps), partition | +222.0 ps, TNS 0 (pre-CTS, ideal clocks) | P3, c289377 |
| the same, top (partitions by a timed view of their placement) | -48.35 ps, TNS -2,104 ps (pre-CTS) | T4, a37c739 |
| Partition utilization 54% | 53.9% placed | P3, c289377 |
| Outline about 2.5 to 1, channels at most 12 um | 378.4 x 153.9 um (2.46 to 1), channels 6.05 um | T4, a37c739 |
| Reserved third of M7 | 8 bands, 33.4% of the width | T4, a37c739 |
| Partition size (estimate 26,000 cells, depth 4 to 8 nearest it) | depth 8: 24,037 synthesized, 23,689 placed | P2, P3 |
| Top logic size (estimate 17,000 cells) | 34,065 synthesized | T4, a37c739 |
| SLVT at most 35% of cells | 2.8% in the partition | P3, c289377 |
| Load requests a cycle, at least 0.99 | 1.000 | bench workload, cb71df3 |
| Returns a cycle, at least 0.99 | 1.000 | bench workload, cb71df3 |
| Bench, coverage, mutants (signoff) | pass at both levels; mutants top 28/30 and 19/20, partition 29/30 and 20/20 | cb71df3 |
| Partition routed, whole `signoff run` | setup +111.8 ps (SS), hold +2.3 ps (FF), DRC 0, IR 0.78% (limit 1.0%); SIGNOFF FAIL on structure (now allowed, not rerun) and record | B4, flow of df158a6 |
| Top: clock tree, routing, IR, DRC, LVS; RC fit, slack correlation | not run yet | |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol and pipeline models; the full RTL of
both levels at full size; the self-checking testbench (12 runs, all pass); the technology set-up;
constraints for the `func` and `shift` modes at both levels; both levels' flows through placement with
their own floorplans, pins, power grids and scan-flop swap; CI.

Open, with their reasons in [signoff/pending](signoff/pending): clock trees, routing, GDS and a whole
`signoff run` at either level; the project's own four-state and scan-shift simulations, flat timing, the
layer RC fit and the slack correlation. Known weaknesses:

- The top's figures rest on a partition view with placement parasitics and no clock tree, and the fakeregfile
  macros have a typical view only, so every timing figure here is an estimate.
- The top logic is twice its size estimate (34,065 cells against 17,000), within the size check's 1.5 times the
  locked 34,000. The receive queues, store buffer and wait buffer are flops.
- Mutants that survive: the top's receive-queue slot select (no port difference, not proved by the tool), the
  store-data read enable during a drain (only the drain order between harts moves, which the interface leaves
  free), a per-hart credit count that the bench does not reach, and the partition's branch hart field while
  valid is low (undefined by the interface).
- The guarantee of deadlock freedom holds for programs that follow the program rule in the specification; the
  models show programs outside it that deadlock.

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
`make check`.
