{
  "top": "lompoc_partition",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/regfile_128x64.sv",
    "rtl/partition/access_queue.sv",
    "rtl/partition/access_sender.sv",
    "rtl/partition/branch_forward.sv",
    "rtl/partition/exec_issue.sv",
    "rtl/partition/exec_queue.sv",
    "rtl/partition/hart_arbiter.sv",
    "rtl/partition/hart_queue.sv",
    "rtl/partition/load_data_queue.sv",
    "rtl/partition/lompoc_partition.sv",
    "rtl/partition/op_intake.sv",
    "rtl/partition/store_forward.sv",
    "rtl/partition/value_hold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lompoc_tb",
    "files": [
      "rtl/lib/clock_mux.sv",
      "rtl/lib/regfile_32x46.sv",
      "rtl/top/access_pipe.sv",
      "rtl/top/access_receive.sv",
      "rtl/top/access_select.sv",
      "rtl/top/address_regfile.sv",
      "rtl/top/config_block.sv",
      "rtl/top/l2_interface.sv",
      "rtl/top/lompoc_dae.sv",
      "rtl/top/store_buffer.sv",
      "rtl/top/wait_buffer.sv",
      "tb/lompoc_tb_pkg.sv",
      "tb/lompoc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=read_modify_write",
      "+test=value_store_order",
      "+test=value_burst",
      "+test=reset",
      "+test=receive_wait",
      "+test=exec_rate",
      "+test=store_data_bus",
      "+test=backpressure",
      "+test=store_drain",
      "+test=config",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lompoc_reference.svh",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lompoc_partition/config.mk",
    "sdc": [
      "constraints/lompoc_partition.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy-efficient latency tolerance for 1000-core data parallel processors with decoupled strands"
    ]
  }
}