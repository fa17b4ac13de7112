# lompoc_dae through placement: make -C flow/top place

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(REPO_DIR)/flow
WORK_HOME ?= $(REPO_DIR)/build/flowtop
NUM_CORES ?= 12

include $(FLOW_DIR)/common/asap7_cells.mk

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
  $(ORFS_ARGS)

RESULTS = $(WORK_HOME)/results/asap7/lompoc_dae/base
LOGS = $(WORK_HOME)/logs/asap7/lompoc_dae/base

ROUTE_IMAGE_ECO = $(WORK_HOME)/lompoc_dae_eco_routed.png
.PHONY: synth floorplan place cts grt route finish route-image eco eco-image strip_report check image final-image density ir-probe bumps clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Global route alone, to judge a change before detailed routing
grt:
	$(ORFS) grt

route:
	$(ORFS) route

# The GDS is merged only when it is missing or older than the final DEF (see flow/Makefile, finish)
finish:
	$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	if [ ! -f $(RESULTS)/6_final.gds ] || [ $(RESULTS)/6_final.def -nt $(RESULTS)/6_final.gds ]; then \
	  $(ORFS) do-gds; fi

# Picture of the routed top, partitions included
route-image: finish
	$(PYTHON_EXE) $(FLOW_DIR)/common/routed_image.py $(RESULTS)/6_final.gds $(WORK_HOME)/lompoc_dae_routed.png

strip_report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/top/strip_report.tcl RUN_LOG_NAME_STEM=strip_report

# Timing ECO on the routed top, against its own extraction, in a variant of its own whose results are
# in $(ECO_RESULTS); the variant runs the flow's report step after each ECO step and the GDS step at
# the end. ECO_MODE lists the steps, in order; the first reads the final database of the variant
# ECO_FROM (base, the routed top, by default), each later one the step before it.
# full (eco_timing.tcl, then eco_route.tcl): repairs slew, capacitance, setup and hold with sizing
# and buffers, and reroutes the nets it touched and those of the cells beside them; the detailed
# route runs in a session of its own, again in a new one after a DRT-1231 stop. The router's
# first pass then routes every net again, so at the top this takes about as long as the route. With
# ECO_DRY_RUN=1 it stops before rerouting and writes no database.
# vt (eco_vt.tcl): setup repair by threshold-voltage swap, then the drivers of pins over their slew
# limit to SL; no cell moves and no net is rerouted.
# The top's final stage is "full vt" (T17 and T18). ECO_FROM=eco ECO_MODE=vt runs the second step alone
# on an existing ECO variant.
ECO_RESULTS = $(WORK_HOME)/results/asap7/lompoc_dae/eco
ECO_MODE ?= full vt
ECO_FROM ?= base
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_NEIGHBOUR_HALO ?= 0.3
ECO_ROUTE_TRIES ?= 4
# The buffer that takes a net's loads over the slew limit (eco_timing.tcl, slew_split)
ECO_SLEW_BUFFER ?= BUFx8_ASAP7_75t_L
ECO_FROM_DIR = $(WORK_HOME)/results/asap7/lompoc_dae/$(ECO_FROM)
# Written by eco_route.tcl when a try stopped on DRT-1231 and the next one is to start
ECO_RETRY = $(ECO_RESULTS)/5_eco_route.retry
ECO_ARGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	ECO_NEIGHBOUR_HALO=$(ECO_NEIGHBOUR_HALO) ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) \
	ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER)
eco: finish
	for mode in $(ECO_MODE); do \
	  case $$mode in vt|full) ;; *) echo "eco: ECO_MODE lists vt and full, not $$mode"; exit 1 ;; esac; done
	mkdir -p $(ECO_RESULTS)
	test -f $(ECO_FROM_DIR)/6_final.odb || { echo "eco: no $(ECO_FROM_DIR)/6_final.odb"; exit 1; }
	if [ "$(ECO_FROM)" != eco ]; then cp $(ECO_FROM_DIR)/1_2_yosys.v $(ECO_FROM_DIR)/1_2_yosys.sdc $(ECO_RESULTS)/; fi
	from=$(ECO_FROM_DIR); for mode in $(ECO_MODE); do \
	  for ext in odb sdc spef; do cp $$from/6_final.$$ext $(ECO_RESULTS)/5_eco_in.$$ext.new || exit 1; done; \
	  for ext in odb sdc spef; do mv $(ECO_RESULTS)/5_eco_in.$$ext.new $(ECO_RESULTS)/5_eco_in.$$ext; done; \
	  script=$(FLOW_DIR)/common/eco_timing.tcl; [ $$mode = vt ] && script=$(FLOW_DIR)/common/eco_vt.tcl; \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$$script RUN_LOG_NAME_STEM=5_eco_$$mode $(ECO_ARGS) || exit 1; \
	  [ "$(ECO_DRY_RUN)" = 1 ] && exit 0; \
	  if [ $$mode = full ]; then routed=0; for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	    rm -f $(ECO_RETRY); \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/common/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$$try \
	      ECO_ROUTE_TRY=$$try ECO_ROUTE_RETRY=$(ECO_RETRY) || exit 1; \
	    [ -f $(ECO_RETRY) ] || { routed=1; break; }; done; \
	    [ $$routed = 1 ] || { echo "eco: detailed route stopped on DRT-1231 in each of $(ECO_ROUTE_TRIES) tries"; exit 1; }; fi; \
	  $(ORFS) FLOW_VARIANT=eco do-finish || exit 1; \
	  from=$(ECO_RESULTS); done
	$(if $(filter 1,$(ECO_DRY_RUN)),,$(ORFS) FLOW_VARIANT=eco do-gds)

eco-image:
	$(PYTHON_EXE) $(FLOW_DIR)/common/routed_image.py $(ECO_RESULTS)/6_final.gds $(ROUTE_IMAGE_ECO)

check:
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/top/check_floorplan.tcl

image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/top/image.tcl RUN_LOG_NAME_STEM=image IMAGE_RECTS=$(WORK_HOME)/lompoc_dae_placed.txt
	$(PYTHON_EXE) $(FLOW_DIR)/top/image.py $(WORK_HOME)/lompoc_dae_placed.txt $(WORK_HOME)/lompoc_dae_placed.png

# The same picture of the final, routed top (the ECO's variant), without fill, decap cells and straps
final-image:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/top/image.tcl RUN_LOG_NAME_STEM=image IMAGE_STAGE=6_final IMAGE_STRAPS=0 \
	  IMAGE_RECTS=$(WORK_HOME)/lompoc_dae_final.txt
	$(PYTHON_EXE) $(FLOW_DIR)/top/image.py $(WORK_HOME)/lompoc_dae_final.txt $(WORK_HOME)/lompoc_dae_final.png
	$(PYTHON_EXE) $(FLOW_DIR)/top/image.py $(WORK_HOME)/lompoc_dae_final.txt $(WORK_HOME)/lompoc_dae_final_small.png 800

# Cell area and pins by 10 um square of the global-routed database (where detailed routing will crowd)
density:
	DENSITY_ODB=$(RESULTS)/5_1_grt.odb DENSITY_OUT=$(WORK_HOME)/density_5_1_grt.txt \
		openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/top/density.tcl
	cat $(WORK_HOME)/density_5_1_grt.txt

# The flow's own drop estimate on the placed top, one rail at a time (not sign-off; see ir_probe.tcl)
IR_NET ?= VDD
IR_SOURCES ?= $(REPO_DIR)/signoff/lompoc_dae.bumps.toml
ir-probe:
	IR_ODB=$(RESULTS)/3_place.odb IR_NET=$(IR_NET) IR_SOURCES=$(IR_SOURCES) IR_PDN=$(IR_PDN) \
	  IR_OUT=$(WORK_HOME)/ir_probe_$(IR_NET).csv \
	  openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/top/ir_probe.tcl | tee $(WORK_HOME)/ir_probe_$(IR_NET).log
	grep -q "Percentage drop" $(WORK_HOME)/ir_probe_$(IR_NET).log

# The sign-off configuration's feed points, from the grid of the top's floorplan
bumps:
	BUMP_ODB=$(RESULTS)/2_floorplan.odb BUMP_TOML=$(REPO_DIR)/signoff/lompoc_dae.bumps.toml \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/top/bump_sources.tcl

clean:
	rm -rf $(WORK_HOME)
