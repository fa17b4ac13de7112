# Lompoc-DAE: RTL, benches, models, both levels' flows and sign-off
#
#   make ci          what CI runs on every landing (about 20 to 30 minutes)
#   make bench       the testbench on the RTL through signoff, both levels
#   make model       the protocol and pipeline models (rumur), outside CI
#   make partition   the partition through placement; make top likewise
#   make check       the project's own placed-design checks on the partition
#   make signoff     both levels from RTL to GDS, signoff at each, and the project's own checks
#                    (outside CI, hours; make -k signoff runs every check past a failure)

SHELL := /bin/bash
CI_DIR := build/ci
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $(PLATFORM_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
	$(PLATFORM_LIB)/fakeregfile_128x64.lib $(PLATFORM_LIB)/fakeregfile_32x46.lib
PART_CI := $(CI_DIR)/flow/lompoc_partition
PART_CI_RESULTS := $(PART_CI)/results/asap7/lompoc_partition/base
PART_RESULTS := build/flow/lompoc_partition/results/asap7/lompoc_partition/base
OPENROAD := openroad -exit -no_init -no_splash
TOP_CI := $(CURDIR)/$(CI_DIR)/flowtop
TOP_CI_NETLIST := $(TOP_CI)/results/asap7/lompoc_dae/base/1_2_yosys.v

include flow/common/asap7_cells.mk

.PHONY: ci bench function model partition top check ci-place ci-early ci-floorplan clean \
	signoff mtimes partition-gds top-gds signoff-partition signoff-top own-partition own-top views

ci:
	$(MAKE) -j3 function ci-floorplan ci-early
	@echo "CI PASS"

# Bench, coverage and mutants on the RTL, each level with its own output folder
function:
	signoff run signoff/lompoc_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/partition
	signoff run signoff/lompoc_dae.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/top

bench:
	signoff run signoff/lompoc_partition.toml --only lock,design,bench --out build/signoff/bench_partition
	signoff run signoff/lompoc_dae.toml --only lock,design,bench --out build/signoff/bench_top

model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

# The partition through global placement, then the flow's own stop conditions. The flows run
# their own steps in order, so they get no share of the parallel jobs above.
ci-place:
	$(MAKE) -j1 -C flow DESIGN=lompoc_partition WORK_HOME=$(CURDIR)/$(PART_CI) NUM_CORES=8 global-place
	CHECK_ODB=$(PART_CI_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/lompoc_partition.sdc \
	  CHECK_LIBS="$(SLOW_LIBS)" LOMPOC_MODE=func $(OPENROAD) scripts/check_placed.tcl

ci-floorplan: ci-place
	CHECK_LEVEL=partition CHECK_ODB=$(PART_CI_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/lompoc_partition/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	scripts/check_floorplan_selftest.sh $(PART_CI_RESULTS)/3_3_place_gp.odb
	scripts/eco_barred_selftest.sh $(PART_CI_RESULTS)/3_3_place_gp.odb

# Constraints and taps before routing: the placed partition, and the top's synthesized netlist. The top
# takes the partition from a Liberty view, which CI writes from the partition's global placement.
ci-early: ci-place
	signoff run signoff/lompoc_partition.toml --early $(PART_CI_RESULTS)/3_3_place_gp.odb --out $(CI_DIR)/signoff/partition_early
	CHECK_ODB=$(PART_CI_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/lompoc_partition.sdc CHECK_LIBS="$(SLOW_LIBS)" \
	  LOMPOC_MODE=func VIEW_LIB=$(PART_CI_RESULTS)/lompoc_partition_slow.lib $(OPENROAD) scripts/placed_partition_view.tcl
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk FLOW_DIR=$(CURDIR)/flow REPO_DIR=$(CURDIR) \
	  WORK_HOME=$(TOP_CI) PARTITION_VIEWS=$(CURDIR)/$(PART_CI_RESULTS) NUM_CORES=4 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	  $(TOP_CI_NETLIST)
	signoff run signoff/lompoc_dae.toml --early $(TOP_CI_NETLIST) --out $(CI_DIR)/signoff/top_early

partition:
	$(MAKE) -C flow DESIGN=lompoc_partition place reports image

top:
	$(MAKE) -C flow/top place image

check:
	CHECK_LEVEL=partition CHECK_ODB=$(PART_RESULTS)/3_place.odb CHECK_CONFIG=flow/lompoc_partition/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(PART_RESULTS)/3_place.odb CHECK_SDC=constraints/lompoc_partition.sdc \
	  CHECK_LIBS="$(SLOW_LIBS)" LOMPOC_MODE=func $(OPENROAD) scripts/check_placed.tcl

# Both levels to GDS and sign-off
# The partition's views (LEF and a Liberty view per corner) feed the top, whose levels check needs the
# partition's whole run on the same GDS.
PART_FLOW := build/flow/lompoc_partition
PART_LOGS := $(PART_FLOW)/logs/asap7/lompoc_partition/base
TOP_RESULTS := build/flowtop/results/asap7/lompoc_dae/base
TOP_LOGS := build/flowtop/logs/asap7/lompoc_dae/base
# The top's final design is the timing ECO's variant (flow/top/Makefile, eco)
TOP_ECO_LOGS := build/flowtop/logs/asap7/lompoc_dae/eco
SIGNOFF_JOBS ?= 8

signoff: signoff-partition own-partition signoff-top own-top views

# A build folder kept from an earlier checkout is reused where the inputs are unchanged
mtimes:
	scripts/restore_mtimes.sh

partition-gds: mtimes
	$(MAKE) -C flow -j4 DESIGN=lompoc_partition views route-image

signoff-partition: partition-gds
	signoff run signoff/lompoc_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/lompoc_partition

# The ECO first: under make -j the pictures would otherwise start before its GDS exists
top-gds: partition-gds
	$(MAKE) -C flow/top eco
	$(MAKE) -C flow/top route-image eco-image

signoff-top: top-gds signoff-partition
	signoff run signoff/lompoc_dae.toml -j $(SIGNOFF_JOBS) --out build/signoff/lompoc_dae

own-partition: partition-gds
	$(MAKE) -C scripts/sim four-state four-state-selftest scan-partition scan-selftest
	scripts/targets/check_targets.sh partition
	python3 scripts/check_stage_margins.py $(PART_LOGS) $(PART_FLOW)/results/asap7/lompoc_partition/base
	scripts/check_stage_margins_selftest.sh
	scripts/targets/selftest.sh partition
	$(MAKE) -f scripts/timing/Makefile check-rc-partition correlate-partition flat-partition selftest

own-top: top-gds
	$(MAKE) -C scripts/sim scan-top
	scripts/targets/check_targets.sh top
	scripts/targets/selftest.sh top
	python3 scripts/check_stage_margins.py $(TOP_LOGS) $(TOP_RESULTS) $(TOP_ECO_LOGS)
	$(MAKE) -f scripts/timing/Makefile check-rc-top correlate-top flat

# Hand-off views from both signed-off levels, read back as the cluster would (scripts/views)
views: signoff-top
	$(MAKE) -f scripts/views/Makefile views views-check views-selftest

clean:
	rm -rf $(CI_DIR)
