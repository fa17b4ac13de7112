# Lompoc-DAE

Lompoc-DAE is the decoupled access-execute load-store unit of a four-core accelerator cluster, built for
ASAP7 at 850 MHz (1.176 ns) at the slow corner. Each core runs four harts, and the compiler splits every
hart into an access strand and an execute strand. Four identical hardened partitions, one per core, take the
cores' decoded operations, hold the execute strands' queues and their load data, and issue to the vector
lanes. The top level holds the shared access unit: it runs the sixteen access strands against their address
registers, checks every load against the older stores of its hart, and owns the 128-bit L2 port. The block
sustains one load request and one return a cycle.

![Placed partition](runs/lompoc_partition_placed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and
the design review in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Targets and results

The design is **not signed off**. Figures name the run (see runs/) and the commit they came from.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| clk 1.176 ns at SS with OCV; setup WNS within 5% (-59 ps) after placement, partition | +222.0 ps, TNS 0 (pre-CTS, ideal clocks) | P3, c289377 |
| clk 1.176 ns at SS; placement, top | see the top row below | |
| Partition utilization 54% | 53.9% placed | P3, c289377 |
| Partition size (estimate 26,000 cells; depth nearest it) | 24,037 synthesized, 23,689 placed at depth 8 | P2, P3 |
| SLVT at most 35% of cells | 2.8% (partition) | P3, c289377 |
| Load requests a cycle (at least 0.99) | 1.000 | bench workload, signoff bench |
| Returns a cycle (at least 0.99) | 1.000 | bench workload, signoff bench |
| Hold, routing, IR drop, DRC, LVS, correlation | not run yet | |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol and pipeline models; the full RTL of
both levels; the self-checking testbench (12 runs, all pass); the technology set-up; constraints for the
`func` and `shift` modes at both levels; the partition flow through placement with its own floorplan, pins,
power grid and scan-flop swap.

Open: the items in [signoff/pending](signoff/pending); clock trees, routing, GDS and a full `signoff run`
at either level.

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
