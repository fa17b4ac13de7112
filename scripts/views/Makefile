# Hand-off views of both levels, written from the routed databases into build/views, and read back
# Run from anywhere: make -f scripts/views/Makefile views views-check views-selftest

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS := $(ROOT)/scripts/views
VIEWS := $(ROOT)/build/views
WORK := $(ROOT)/build/views_work
PART_RESULTS ?= $(ROOT)/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
PART_LIBS ?= $(ROOT)/build/flow/lompoc_partition/views
TOP_RESULTS ?= $(ROOT)/build/flowtop/results/asap7/lompoc_dae/eco
PART_REPORTS ?= $(ROOT)/build/flow/lompoc_partition/reports/asap7/lompoc_partition/base
TOP_REPORTS ?= $(ROOT)/build/flowtop/reports/asap7/lompoc_dae/base
SIGNOFF ?= $(ROOT)/build/signoff
TOP_CONFIG := $(ROOT)/flow/top/config.mk

# Both tools get two threads, and the recipes run one at a time, so that at most one session of
# the top is open.
THREADS := 2
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
STA := sta -threads $(THREADS) -no_init -no_splash -exit
.NOTPARALLEL:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CORNERS := SS FF TT
MODES := func shift
# The partition flow names its corners slow, fast and typical.
flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
kit_libs = `cat $(WORK)/liberty/kit_$(1).txt`
PHYSICAL_CELLS := $(shell sed -n 's/^FILL_CELLS *= *//p; s/^TAP_CELL_NAME *= *//p' $(ROOT)/flow/common/asap7_cells.mk)

TOP := $(VIEWS)/lompoc_dae
PART := $(VIEWS)/lompoc_partition
TOP_VIEWS := $(TOP)/lompoc_dae.gds $(TOP)/lompoc_dae_scan_chains.rpt $(TOP)/lompoc_dae.lef $(TOP)/lompoc_dae.v $(TOP)/lompoc_dae_pg.v \
	$(foreach corner,$(CORNERS),$(TOP)/lompoc_dae_$(corner).lib $(TOP)/lompoc_dae_$(corner).spef \
	  $(foreach mode,$(MODES),$(TOP)/lompoc_dae_$(mode)_$(corner).sdc))
PART_VIEWS := $(PART)/lompoc_partition.gds $(PART)/lompoc_partition_scan_chains.rpt $(PART)/lompoc_partition.lef $(PART)/lompoc_partition.v $(PART)/lompoc_partition_pg.v \
	$(foreach corner,$(CORNERS),$(PART)/lompoc_partition_$(corner).lib $(PART)/lompoc_partition_$(corner).spef \
	  $(foreach mode,$(MODES),$(PART)/lompoc_partition_$(mode)_$(corner).sdc))

# Kit Liberty for each corner, with run-time copies where sign-off patches the kit
$(WORK)/liberty/kit_%.txt: $(SCRIPTS)/liberty.sh $(ROOT)/flow/common/asap7_cells.mk
	mkdir -p $(@D)
	$(SCRIPTS)/liberty.sh $* $(WORK)/liberty > $@.tmp
	mv $@.tmp $@

.PHONY: views views-check views-selftest check-gds check-lef check-link check-readback check-ports

views: $(TOP_VIEWS) $(PART_VIEWS)
	@echo "views: $(words $^) files in $(VIEWS)"

# Layout
# The top's final GDS already holds the partition's, merged by the flow.
$(TOP)/lompoc_dae.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(PART)/lompoc_partition.gds: $(PART_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains in shift order, as the placement step stitched them
$(TOP)/lompoc_dae_scan_chains.rpt: $(TOP_REPORTS)/3_scan_chains.rpt
	mkdir -p $(@D)
	cp $< $@

$(PART)/lompoc_partition_scan_chains.rpt: $(PART_REPORTS)/3_scan_chains.rpt
	mkdir -p $(@D)
	cp $< $@

# Netlists and the top's abstract
$(TOP)/lompoc_dae.v $(TOP)/lompoc_dae_pg.v $(TOP)/lompoc_dae.lef &: $(TOP_RESULTS)/6_final.odb $(SCRIPTS)/write_physical.tcl $(SCRIPTS)/abstract_lef.py
	mkdir -p $(TOP) $(WORK)/physical
	VIEW_ODB=$< VIEW_DIR=$(TOP) VIEW_ABSTRACT=$(WORK)/physical/lompoc_dae_raw.lef VIEW_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(OPENROAD) $(SCRIPTS)/write_physical.tcl 2>&1 | tee $(WORK)/physical/lompoc_dae.log
	python3 $(SCRIPTS)/abstract_lef.py $(WORK)/physical/lompoc_dae_raw.lef $(WORK)/physical/lompoc_dae_raw.shapes $(TOP)/lompoc_dae.lef

$(PART)/lompoc_partition.v $(PART)/lompoc_partition_pg.v &: $(PART_RESULTS)/6_final.odb $(SCRIPTS)/write_physical.tcl
	mkdir -p $(PART) $(WORK)/physical
	VIEW_ODB=$< VIEW_DIR=$(PART) VIEW_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(OPENROAD) $(SCRIPTS)/write_physical.tcl 2>&1 | tee $(WORK)/physical/lompoc_partition.log

# The partition's abstract as the top was built with it
$(PART)/lompoc_partition.lef: $(PART_RESULTS)/lompoc_partition.lef
	mkdir -p $(@D)
	cp $< $@

# Parasitics, as sign-off extracted them
$(TOP)/lompoc_dae_%.spef: $(SIGNOFF)/lompoc_dae/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(PART)/lompoc_partition_%.spef: $(SIGNOFF)/lompoc_partition/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# Liberty
# The top's view is written in func mode, one corner a session, against the partition's views
# that its sign-off read. The partition's views are the flow's own (flow/Makefile, views).
$(TOP)/lompoc_dae_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP)/lompoc_dae_%.spef $(WORK)/liberty/kit_%.txt $(SCRIPTS)/write_liberty.tcl $(ROOT)/constraints/lompoc_dae.sdc
	mkdir -p $(WORK)/liberty_views
	VIEW_LIBS="$(call kit_libs,$*) $(PART_LIBS)/lompoc_partition_$(call flow_corner,$*).lib" \
	VIEW_ODB=$< VIEW_SPEF=$(TOP)/lompoc_dae_$*.spef VIEW_SDC=$(ROOT)/constraints/lompoc_dae.sdc \
	VIEW_CORNER=$* VIEW_OUT=$(WORK)/liberty_views/lompoc_dae_$*.lib SIGNOFF_MODE=func LOMPOC_MODE=func \
	  $(OPENROAD) $(SCRIPTS)/write_liberty.tcl 2>&1 | tee $(WORK)/liberty_views/lompoc_dae_$*.log
	cp $(WORK)/liberty_views/lompoc_dae_$*.lib $@

$(PART)/lompoc_partition_SS.lib: $(PART_LIBS)/lompoc_partition_slow.lib
$(PART)/lompoc_partition_FF.lib: $(PART_LIBS)/lompoc_partition_fast.lib
$(PART)/lompoc_partition_TT.lib: $(PART_LIBS)/lompoc_partition_typical.lib
$(PART)/lompoc_partition_%.lib:
	mkdir -p $(@D)
	cp $< $@

# Constraints
# Each mode is resolved against the routed database at each corner, as sign-off reads it.
define sdc_rule
$(TOP)/lompoc_dae_$(1)_$(2).sdc: $(TOP_RESULTS)/6_final.odb $(TOP)/lompoc_dae_$(2).spef $(WORK)/liberty/kit_$(2).txt $(SCRIPTS)/write_sdc.tcl $(ROOT)/constraints/lompoc_dae.sdc
	mkdir -p $(WORK)/sdc
	VIEW_LIBS="$(call kit_libs,$(2)) $(PART_LIBS)/lompoc_partition_$(call flow_corner,$(2)).lib" \
	VIEW_ODB=$$< VIEW_SPEF=$(TOP)/lompoc_dae_$(2).spef VIEW_SDC=$(ROOT)/constraints/lompoc_dae.sdc \
	VIEW_CORNER=$(2) VIEW_OUT=$$@ SIGNOFF_MODE=$(1) LOMPOC_MODE=$(1) SIGNOFF_CORNER=$(2) \
	  $(OPENROAD) $(SCRIPTS)/write_sdc.tcl 2>&1 | tee $(WORK)/sdc/lompoc_dae_$(1)_$(2).log

$(PART)/lompoc_partition_$(1)_$(2).sdc: $(PART_RESULTS)/6_final.odb $(PART)/lompoc_partition_$(2).spef $(WORK)/liberty/kit_$(2).txt $(SCRIPTS)/write_sdc.tcl $(ROOT)/constraints/lompoc_partition.sdc
	mkdir -p $(WORK)/sdc
	VIEW_LIBS="$(call kit_libs,$(2))" \
	VIEW_ODB=$$< VIEW_SPEF=$(PART)/lompoc_partition_$(2).spef VIEW_SDC=$(ROOT)/constraints/lompoc_partition.sdc \
	VIEW_CORNER=$(2) VIEW_OUT=$$@ SIGNOFF_MODE=$(1) LOMPOC_MODE=$(1) SIGNOFF_CORNER=$(2) \
	  $(OPENROAD) $(SCRIPTS)/write_sdc.tcl 2>&1 | tee $(WORK)/sdc/lompoc_partition_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call sdc_rule,$(mode),$(corner)))))

# Read back
# Each check reads the views in build/views as the cluster would. views-check runs them all before
# its verdict, so that one failure does not hide another.
CHECK := $(WORK)/check
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
KIT_LEFS := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_32x46.lef
RUN := $(SCRIPTS)/run_tool.sh
CHECKS := check-gds check-lef check-link check-readback check-ports
# The view may read this many ps above or below flat timing at any budgeted port: the hold uncertainty,
# which is all the margin that the cluster keeps against an error of the view.
PORT_SPREAD_LIMIT ?= 10

views-check: views
	@status=0; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(SCRIPTS)/Makefile $$check || { status=1; echo "views-check: $$check FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL"; fi; exit $$status

check-gds:
	mkdir -p $(CHECK)
	python3 $(SCRIPTS)/check_gds.py --top-gds $(TOP)/lompoc_dae.gds --partition-gds $(PART)/lompoc_partition.gds \
	  --netlist $(TOP)/lompoc_dae.v | tee $(CHECK)/gds.txt

check-lef:
	mkdir -p $(CHECK)
	python3 $(SCRIPTS)/check_lef.py --lef $(TOP)/lompoc_dae.lef --netlist $(TOP)/lompoc_dae.v \
	  --liberty $(foreach corner,$(CORNERS),$(TOP)/lompoc_dae_$(corner).lib) --tech-lef $(TECH_LEF) \
	  --config $(TOP_CONFIG) --partition-lef $(PART)/lompoc_partition.lef | tee $(CHECK)/lef.txt

# The top netlist against the partition's views, then the top's own views in a stub, at each corner
check-link: $(WORK)/liberty/kit_SS.txt
	mkdir -p $(CHECK)
	CHECK_LEFS="$(KIT_LEFS) $(PART)/lompoc_partition.lef" \
	CHECK_LIBS="$(call kit_libs,SS) $(PART)/lompoc_partition_SS.lib" CHECK_NETLIST=$(TOP)/lompoc_dae.v \
	CHECK_TOP=lompoc_dae CHECK_BLOCKS="lompoc_partition fakeregfile_128x64 fakeregfile_32x46" \
	  $(RUN) $(CHECK)/link_top.log $(OPENROAD) $(SCRIPTS)/check_link.tcl
	python3 $(SCRIPTS)/stub.py $(TOP)/lompoc_dae.v lompoc_dae $(CHECK)/stub.v
	for corner in $(CORNERS); do \
	  CHECK_LEFS="$(TECH_LEF) $(TOP)/lompoc_dae.lef" CHECK_LIBS=$(TOP)/lompoc_dae_$$corner.lib CHECK_STUB=$(CHECK)/stub.v \
	    $(RUN) $(CHECK)/link_stub_$$corner.log $(OPENROAD) $(SCRIPTS)/check_stub.tcl || exit 1; done

# Every SPEF view annotates its level's netlist view, and every SDC view reads without a warning
check-readback: $(foreach corner,$(CORNERS),$(WORK)/liberty/kit_$(corner).txt)
	mkdir -p $(CHECK)
	@status=0; for corner in $(CORNERS); do \
	  kit="`cat $(WORK)/liberty/kit_$$corner.txt`"; \
	  for level in lompoc_dae lompoc_partition; do \
	    libs="$$kit"; [ $$level = lompoc_dae ] && libs="$$kit $(PART)/lompoc_partition_$$corner.lib"; \
	    CHECK_LIBS="$$libs" CHECK_NETLIST=$(VIEWS)/$$level/$$level.v CHECK_CELL=$$level \
	    CHECK_SPEF=$(VIEWS)/$$level/$${level}_$$corner.spef CHECK_OUT=$(CHECK)/annotation_$${level}_$$corner.txt \
	      $(RUN) $(CHECK)/spef_$${level}_$$corner.log $(STA) $(SCRIPTS)/readback.tcl || status=1; \
	    for mode in $(MODES); do \
	      clock=clk; [ $$mode = shift ] && clock=scan_clk; \
	      CHECK_LIBS="$$libs" CHECK_NETLIST=$(VIEWS)/$$level/$$level.v CHECK_CELL=$$level \
	      CHECK_SDC=$(VIEWS)/$$level/$${level}_$${mode}_$$corner.sdc CHECK_CLOCK=$$clock \
	        $(RUN) $(CHECK)/sdc_$${level}_$${mode}_$$corner.log $(STA) $(SCRIPTS)/readback.tcl || status=1; \
	    done; \
	  done; \
	done; exit $$status

# The top's Liberty view against flat timing of both levels under the func budgets, at SS and FF
# Both sides are kept: make would otherwise delete the flat run as an intermediate file.
.SECONDARY: $(foreach corner,SS TT FF,$(CHECK)/flat_$(corner).txt $(CHECK)/view_$(corner).txt)
PORT_CORNERS := SS FF
check-ports: $(foreach corner,$(PORT_CORNERS),$(CHECK)/view_$(corner).txt)
	python3 $(SCRIPTS)/compare_ports.py $(foreach corner,$(PORT_CORNERS),--corner $(corner) $(CHECK)/flat_$(corner).txt $(CHECK)/view_$(corner).txt) \
	  --limit $(PORT_SPREAD_LIMIT) --report $(TOP)/port_timing.rpt \
	  --title "lompoc_dae Liberty views against flat timing of $(TOP_RESULTS:$(ROOT)/%=%) with $(PART_RESULTS:$(ROOT)/%=%), func mode, no derates"

$(CHECK)/flat_%.txt: $(TOP)/lompoc_dae.v $(PART)/lompoc_partition.v $(TOP)/lompoc_dae_%.spef $(PART)/lompoc_partition_%.spef \
		$(TOP)/lompoc_dae_func_%.sdc $(SCRIPTS)/flat_ports.tcl $(WORK)/liberty/kit_%.txt
	mkdir -p $(CHECK)
	CHECK_LIBS="$(call kit_libs,$*)" CHECK_PARTITION_NETLIST=$(PART)/lompoc_partition.v CHECK_TOP_NETLIST=$(TOP)/lompoc_dae.v \
	CHECK_TOP_SPEF=$(TOP)/lompoc_dae_$*.spef CHECK_PARTITION_SPEF=$(PART)/lompoc_partition_$*.spef \
	CHECK_SDC=$(TOP)/lompoc_dae_func_$*.sdc CHECK_OUT=$@.tmp \
	  $(RUN) $(CHECK)/flat_$*.log $(STA) $(SCRIPTS)/flat_ports.tcl
	mv $@.tmp $@

$(CHECK)/view_%.txt: $(CHECK)/flat_%.txt $(TOP)/lompoc_dae_%.lib $(TOP)/lompoc_dae.v $(SCRIPTS)/view_ports.tcl $(SCRIPTS)/stub.py
	python3 $(SCRIPTS)/stub.py $(TOP)/lompoc_dae.v lompoc_dae $(CHECK)/stub.v
	CHECK_LIBS="$(call kit_libs,$*)" CHECK_VIEW_LIB=$(TOP)/lompoc_dae_$*.lib CHECK_STUB=$(CHECK)/stub.v \
	CHECK_FLAT=$< CHECK_SDC=$(TOP)/lompoc_dae_func_$*.sdc CHECK_OUT=$@.tmp \
	  $(RUN) $(CHECK)/view_$*.log $(STA) $(SCRIPTS)/view_ports.tcl
	mv $@.tmp $@

# Each check fails once on a damaged copy of a view
views-selftest: views $(CHECK)/flat_SS.txt
	$(SCRIPTS)/selftest.sh $(VIEWS) $(WORK)/selftest $(CHECK)
