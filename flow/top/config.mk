# lompoc_dae on ASAP7

export DESIGN_NAME = lompoc_dae
export DESIGN_NICKNAME = lompoc_dae
include $(FLOW_DIR)/common/settings.mk

# Wire RC: the platform's table (flow/top/wire_rc.tcl says why)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/top/wire_rc.tcl

# Partition views, as the partition's flow writes them: the abstract, and
# Liberty for each corner, each written in a session of its own
PARTITION_VIEWS ?= $(REPO_DIR)/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
PARTITION_LIBS ?= $(REPO_DIR)/build/flow/lompoc_partition/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/lompoc_partition.lef
PARTITION_LIB ?= $(firstword $(wildcard $(PARTITION_LIBS)/lompoc_partition_slow.lib \
  $(PARTITION_VIEWS)/lompoc_partition_slow.lib))
PARTITION_GDS ?= $(PARTITION_VIEWS)/6_final.gds
PARTITION_FAST_LIB ?= $(firstword $(wildcard $(PARTITION_LIBS)/lompoc_partition_fast.lib) $(PARTITION_LIB))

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
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION_LIB)
# The register files stream as empty cells
export GDS_ALLOW_EMPTY = fake.*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_FAST_LIB)

# Floorplan
# The die follows from the partition's size: four partitions and three channels wide,
# the south strip, a partition and the north port-buffer band high. The strip is 56 um
# rather than 50 because the outer partitions' buses and the return trunks cross the
# 33.6 um register-file copies on M6 and in the rows above them only; at 50 um global
# routing overflowed over the eastern copy. At 56 um detailed routing used 60 to 74% of
# the M4 and M6 tracks in the rows above the copies (T10), and its first pass left 23,111
# violations; at 64 um, as tall as the outline's 2.3 to 1 allows, the first pass left fewer
# (T12, runs/top_t11.rst) and global routing 4% less wire.
export CHANNEL_WIDTH ?= 6.0
export STRIP_HEIGHT ?= 64.0
export NORTH_BAND ?= 4.32
export M7_RESERVED_BANDS ?= 8
export SOUTH_PIN_PITCH ?= 0.144
export MACRO_LOGIC_COLUMN ?= 12.0
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/top/die_area.tcl $(PARTITION_LEF) die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/top/die_area.tcl $(PARTITION_LEF) core)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/top/pins.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/top/clock_mux.tcl
export PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# At a density of 0.60 the strip's logic packed into its middle 210 um, and global routing could
# not clear the horizontal overflow there, where the local wiring meets the partitions' buses
# heading for the center. At 0.42 the same cells spread over most of the strip.
export PLACE_DENSITY ?= 0.42

# Long wires
# The length at which a repeater pays for itself, sqrt(2 t / rc), is 80 to 93 um for the platform's
# signal wire (32.3 ohm and 0.173 fF a um) and a BUFx4 stage of t = 18 to 24 ps at SS, and the limit
# takes the lower end. On T19's placement it splits 834 nets with 1,268 buffers, where the flow's own
# default split none.
export MAX_WIRE_LENGTH ?= 80
export POST_RESIZE_TCL = $(FLOW_DIR)/top/post_resize.tcl

# Scan chains of the top's own flops, stitched by location after global placement
export SCAN_CHAIN_BITS = 16 17 18 19
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl

# Clock tree
# The register tree is built by the tool. The partitions' clock pins and the memories' clock pins
# are held back from it, and post_cts.tcl gives the partitions a balanced trunk from the clock mux
# and hangs the memories on the register tree.
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST := $(filter BUFx4_% BUFx8_% BUFx12_%,$(CTS_BUF_LIST))
export PRE_CTS_TCL = $(FLOW_DIR)/top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repair
# The top's hold misses are scan links, which a few thousand buffers mend, and the L2 port's input
# registers, which sit on late gated branches and which repair cannot mend. It then adds buffers
# that change nothing until its cap, so the cap is 8% of the instances. The flow's repair after
# global routing, which would do the same up to 20%, gives way to post_global_route.tcl, which
# repairs slew, capacitance and setup only.
export HOLD_BUFFER_PERCENT = 8
# The hold margin that repair plans for is 5 ps, not the 15 ps of both levels' settings. With 15 ps
# (T12) the tree stage added 7,020 hold buffers and delay cells, almost all on scan links already at
# about +7 ps, and took the strip's upper rows from 35 to 45% cells to up to 72%, where the detailed
# route spent most of its six hours. With 5 ps (T13) it added 2,290, and the densest 10 um square
# fell from 71.7% to 66.6%, with hold +5.0 ps at global route.
export HOLD_SLACK_MARGIN = 5
# Where repair stalls, hold_chains.tcl puts buffers straight in front of the short endpoints' data
# pins after the tree and after global routing, up to HOLD_CHAIN_ROUNDS rounds, and passes over any
# endpoint whose setup slack is under SETUP_GUARD ps.
export HOLD_CHAIN_ROUNDS ?= 8
# The kit's hold buffers serve hold repair and the chains (post_cts.tcl says why); HB4xp67 is assumed
# to give 25 ps a cell at FF.
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_CHAIN_CELL ?= HB4xp67_ASAP7_75t_L
export HOLD_CHAIN_STEP ?= 25
# In T9's tree step, chains of HB4xp67 in front of endpoints with at least 100 ps of setup slack took the
# worst setup slack from 35.2 to 20.5 ps, so the guard now also counts 90 ps at SS for each cell.
export HOLD_CHAIN_SETUP_STEP ?= 90
export SETUP_GUARD ?= 100
export SKIP_INCREMENTAL_REPAIR = 1
# Clock gates are copied into each 20 um square that holds their registers (clone_clock_gates.tcl).
export CLOCK_GATE_REGION ?= 20
# The partition's mean insertion delay: from its routed database where the views step has written it
# (clock_insertion.tcl), else its clock-tree stage's estimate, which B4's routed tree came in 22 ps under.
export PARTITION_CLOCK_TREE_RPT ?= $(firstword $(wildcard $(PARTITION_LIBS)/clock_insertion.rpt) \
  $(REPO_DIR)/build/flow/lompoc_partition/reports/asap7/lompoc_partition/base/4_clock_tree.rpt)

# Global routing
export FASTROUTE_TCL = $(FLOW_DIR)/top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/post_global_route.tcl

# Detailed routing
# T6's first detailed-route pass alone ran for over 50 minutes on 14 threads. The router stops after
# its pass number 20 (it counts from 0), so that the stage always ends with a database on which
# sign-off counts what is left.
export DETAILED_ROUTE_END_ITERATION ?= 20
# The router's violations are written after every pass from the second on, so that a stopped run
# still shows where they lie.
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -drc_report_iter_step 1

# Layout
# The partition's own GDS is merged in; the memories stream as empty cells.
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top/layer_rc.tcl
