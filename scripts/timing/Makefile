# Layer RC fit, slack correlation and flat timing
# Run from the repository root: make -f scripts/timing/Makefile TARGET

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TIMING := $(ROOT)/scripts/timing
LEVELS ?= partition
MODES := func shift
CORNERS := SS FF
PARTITION_RESULTS := $(ROOT)/build/flow/lompoc_partition/results/asap7/lompoc_partition
# The top is built against the partition's hold ECO where that exists, so flat timing reads the same.
PARTITION_VARIANT ?= base

.PHONY: fit check-rc-partition check-rc-top correlate-partition correlate-top flat flat-partition \
	selftest selftest-layer-rc selftest-correlate selftest-flat

# Layer RC table; LEVELS="partition top" once the top is routed
fit:
	python3 $(TIMING)/fit_layer_rc.py $(foreach level,$(LEVELS),--level $(level))

check-rc-partition:
	$(TIMING)/check_layer_rc.sh partition

check-rc-top:
	$(TIMING)/check_layer_rc.sh top

correlate-partition:
	$(TIMING)/correlate.sh partition

correlate-top:
	$(TIMING)/correlate.sh top

# Every mode and corner is run before the verdict, so that one miss does not hide the others.
flat:
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		FLAT_PARTITION_DIR=$(PARTITION_RESULTS)/$(PARTITION_VARIANT) \
		$(TIMING)/flat_timing.sh $$mode $$corner top || status=1; done; done; exit $$status

flat-partition:
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		FLAT_PARTITION_DIR=$(PARTITION_RESULTS)/$(PARTITION_VARIANT) \
		$(TIMING)/flat_timing.sh $$mode $$corner partition || status=1; done; done; exit $$status

selftest: selftest-layer-rc selftest-correlate selftest-flat

selftest-layer-rc:
	$(TIMING)/selftest_layer_rc.sh

selftest-correlate:
	$(TIMING)/selftest_correlate.sh

selftest-flat:
	$(TIMING)/selftest_flat.sh

# Global-route to sign-off slack difference of the top's missed endpoints, split by section and net.
# Reads correlate-top's global-route table; the three timing sessions run one after another.
SPLIT_TOP := $(ROOT)/build/flowtop/results/asap7/lompoc_dae
# The top estimates with the platform's table alone (flow/top/wire_rc.tcl)
SPLIT_RC_TABLES ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
.PHONY: correlate-split-top
correlate-split-top:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 $(TIMING)/correlate_split.py \
		--estimate $(ROOT)/build/timing/correlate/top/global_route.tsv \
		--reference $(ROOT)/build/signoff/lompoc_dae/timing/func/SS/sta.tsv \
		--global-route $(SPLIT_TOP)/base/5_1_grt.odb \
		--base $(SPLIT_TOP)/base/6_final.odb $(SPLIT_TOP)/base/6_final.spef \
		--final $(SPLIT_TOP)/eco/6_final.odb $(SPLIT_TOP)/eco/6_final.spef \
		--rc-tables $(SPLIT_RC_TABLES) \
		--liberty $$($(TIMING)/liberty.sh SS) $(ROOT)/build/flow/lompoc_partition/views/lompoc_partition_slow.lib \
		--sdc $(ROOT)/constraints/lompoc_dae.sdc --tcl $(TIMING)/correlate_split.tcl \
		--work $(ROOT)/build/corr_split $(SPLIT_OPTIONS)

.PHONY: rc-split

# Error of the global-route estimate split by cause, into build/rc_study; LEVELS as for fit
rc-split:
	python3 $(TIMING)/rc_split.py $(foreach level,$(LEVELS),--level $(level))

# Global-route wire capacitance with a routing-density term per layer, fitted on the partition and
# judged at both levels; offline only, since the estimator has no per-net input
COUPLING_WORK := $(ROOT)/build/timing/rc_coupling
COUPLING_PARTITION := $(ROOT)/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
COUPLING_TOP := $(ROOT)/build/flowtop/results/asap7/lompoc_dae/base
.PHONY: rc-coupling rc-coupling-slack selftest-rc-coupling

rc-coupling:
	python3 $(TIMING)/rc_coupling.py fit --name partition --global-odb $(COUPLING_PARTITION)/5_1_grt.odb \
		--extraction $(COUPLING_PARTITION)/6_final.spef --table $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--table $(ROOT)/flow/common/layer_rc/asap7_layer_rc.tcl --work $(COUPLING_WORK)/partition \
		--report $(COUPLING_WORK)/partition.txt --write-coefficients $(COUPLING_WORK)/partition.json
	python3 $(TIMING)/rc_coupling.py fit --name top --global-odb $(COUPLING_TOP)/5_1_grt.odb \
		--extraction $(COUPLING_TOP)/6_final.spef --table $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--work $(COUPLING_WORK)/top --report $(COUPLING_WORK)/top.txt \
		--coefficients $(COUPLING_WORK)/partition.json

# Slack with the model's capacitance against sign-off's table; needs rc-coupling first
rc-coupling-slack:
	@status=0; for level in $(LEVELS); do \
		COUPLING_WORK=$(COUPLING_WORK)/$$level/slack $(TIMING)/rc_coupling_slack.sh $$level \
		$(COUPLING_WORK)/$$level/nets.tsv || status=1; done; exit $$status

selftest-rc-coupling:
	$(TIMING)/selftest_rc_coupling.sh
