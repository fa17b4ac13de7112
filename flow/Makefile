# Partition and top flows on ORFS: make DESIGN=lompoc_partition place
# The flow's own stages run one at a time (-j1): under a parallel parent make, its floorplan step
# raced its own SDC rule (2_1_floorplan.sdc, "No rule to make target").

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN ?= lompoc_partition
WORK_HOME ?= $(REPO_DIR)/build/flow/$(DESIGN)
RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/base
REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN)/base
LOGS = $(WORK_HOME)/logs/asap7/$(DESIGN)/base

include $(FLOW_DIR)/common/asap7_cells.mk

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(DESIGN)/config.mk \
	FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) WORK_HOME=$(WORK_HOME) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: view-files eco techsetup techsetup-check synth floorplan place reports image check-vt clean cts grt route finish views route-image

techsetup:
	tclsh $(REPO_DIR)/scripts/techsetup/asap7_cells.tcl $(FLOW_DIR)/common/asap7_cells.mk

# The committed cell lists must equal what the installed kit gives now.
techsetup-check:
	mkdir -p $(REPO_DIR)/build/flow
	tclsh $(REPO_DIR)/scripts/techsetup/asap7_cells.tcl $(REPO_DIR)/build/flow/asap7_cells.mk
	diff $(FLOW_DIR)/common/asap7_cells.mk $(REPO_DIR)/build/flow/asap7_cells.mk

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Global placement only, as CI runs it
global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global route alone, to judge a change before detailed routing
grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# Fill, final report, 6_final.odb and the merged GDS
# The flow's own finish target merges the GDS again on every call (its klayout check is phony), and the
# new file differs in its header's date from the one that a sign-off run judged, so the top's levels
# check then fails on it (T19). The GDS is merged only when it is missing or older than the final DEF.
finish: route
	$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	if [ ! -f $(RESULTS)/6_final.gds ] || [ $(RESULTS)/6_final.def -nt $(RESULTS)/6_final.gds ]; then \
	  $(ORFS) do-gds; fi

# Hold ECO on the routed block
# The flow repairs hold against estimated wires, and the extracted block came out a few ps short of
# what flat timing needs. The ECO repairs hold against the block's own extraction and reroutes only
# the touched nets, in a variant of its own that then runs the flow's fill, report and GDS steps.
# It is not part of the hand-off: its detailed route stopped with DRT-1231 on an untouched pin.
ECO_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/eco
ECO_HOLD_MARGIN ?= 12
eco: finish
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds

# Picture of the routed block
route-image: finish
	$(PYTHON_EXE) $(FLOW_DIR)/common/routed_image.py $(RESULTS)/6_final.gds \
		$(REPO_DIR)/build/flow/$(DESIGN)_routed.png

# Timing views at each corner, each in a session of its own, and the abstract LEF. With several
# corners loaded, every view would get the slow corner's clock-to-output. The sessions run side by
# side (make -j3 views); the slow one writes the abstract.
VIEWS = $(WORK_HOME)/views
ABSTRACT = $(REPO_DIR)/build/flow/abstract
VIEW_CORNERS = slow fast typical
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
views: finish
	$(MAKE) view-files

view-files: $(VIEW_LIBS) $(VIEWS)/clock_insertion.rpt
	mkdir -p $(ABSTRACT)
	cp $(RESULTS)/$(DESIGN).lef $(ABSTRACT)/$(DESIGN).lef
	cp $(VIEWS)/$(DESIGN)_slow.lib $(ABSTRACT)/$(DESIGN).lib

# Each view is written again only when the routed database is newer.
$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* VIEWS_DIR=$(VIEWS)

# The routed block's mean clock insertion delay, which the top's register tree is matched to
$(VIEWS)/clock_insertion.rpt: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion \
		CORNERS=slow VIEWS_DIR=$(VIEWS)

reports: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
image: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def" > $(WORK_HOME)/write_def.tcl
	openroad -no_init -no_splash -exit $(WORK_HOME)/write_def.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/common/save_image.py $(RESULTS)/3_place.def $(WORK_HOME)/$(DESIGN)_placed.png \
		$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef

check-vt: place
	ODB=$(RESULTS)/3_place.odb SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
		openroad -no_init -no_splash -exit $(REPO_DIR)/scripts/techsetup/check_vt.tcl

clean:
	rm -rf $(WORK_HOME)

# Any other ORFS target, for example make orfs-gui_place
orfs-%:
	$(ORFS) $*
