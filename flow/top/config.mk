# lompoc_dae on ASAP7

export DESIGN_NAME = lompoc_dae
export DESIGN_NICKNAME = lompoc_dae
include $(FLOW_DIR)/common/settings.mk

# Partition views, as the partition's flow writes them
PARTITION_VIEWS ?= $(REPO_DIR)/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
PARTITION_LEF ?= $(PARTITION_VIEWS)/lompoc_partition.lef
PARTITION_LIB ?= $(firstword $(wildcard $(PARTITION_VIEWS)/lompoc_partition_slow.lib \
  $(PARTITION_VIEWS)/lompoc_partition_typ.lib))

# Synthesis
# The partition's RTL is not read: synthesis takes lompoc_partition from its Liberty view,
# like the kit's macros, and fails without one.
RTL_FILES ?= $(wildcard $(REPO_DIR)/rtl/lib/*.sv) $(wildcard $(REPO_DIR)/rtl/top/*.sv)
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
SDC_FILE ?= $(REPO_DIR)/constraints/lompoc_dae.sdc
export SDC_FILE
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
  $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(PARTITION_LIB)

# Floorplan
# The die follows from the partition's size: four partitions and three channels wide,
# the south strip, a partition and the north port-buffer band high. The strip is 56 um
# rather than 50 because the outer partitions' buses and the return trunks cross the
# 33.6 um register-file copies on M6 and in the rows above them only; at 50 um global
# routing overflowed over the eastern copy.
export CHANNEL_WIDTH ?= 6.0
export STRIP_HEIGHT ?= 56.0
export NORTH_BAND ?= 4.32
export M7_RESERVED_BANDS ?= 8
export SOUTH_PIN_PITCH ?= 0.144
export MACRO_LOGIC_COLUMN ?= 12.0
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/top/die_area.tcl $(PARTITION_LEF) die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/top/die_area.tcl $(PARTITION_LEF) core)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/top/pins.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/top/clock_mux.tcl
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY ?= 0.60

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top/layer_rc.tcl
