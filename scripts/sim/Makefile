# Four-state and scan-shift simulations (make -C scripts/sim TARGET)

SIM_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO := $(abspath $(SIM_DIR)/../..)

# The partition after its hold ECO when that has run, as the top is built against it
PARTITION_RESULTS := $(REPO)/build/flow/lompoc_partition/results/asap7/lompoc_partition
PARTITION_NETLIST ?= $(PARTITION_RESULTS)/base/6_final.v
TOP_NETLIST ?= $(REPO)/build/flowtop/results/asap7/lompoc_dae/eco/6_final.v

.PHONY: all four-state four-state-selftest scan-partition scan-top scan-selftest

all: four-state four-state-selftest scan-partition scan-selftest

four-state:
	$(SIM_DIR)/four_state.sh

four-state-selftest:
	$(SIM_DIR)/four_state_selftest.sh

scan-partition:
	$(SIM_DIR)/scan_shift.sh partition $(PARTITION_NETLIST)

# The top's netlist holds the partitions as blocks, so the partition's netlist goes with it.
scan-top:
	$(SIM_DIR)/scan_shift.sh top $(TOP_NETLIST) $(PARTITION_NETLIST)

scan-selftest:
	$(SIM_DIR)/scan_selftest.sh $(PARTITION_NETLIST)
