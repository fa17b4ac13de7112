{
  "top": "lompoc_dae",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/regfile_128x64.sv",
    "rtl/lib/regfile_32x46.sv",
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
    "rtl/partition/value_hold.sv",
    "rtl/top/access_pipe.sv",
    "rtl/top/access_receive.sv",
    "rtl/top/access_select.sv",
    "rtl/top/address_regfile.sv",
    "rtl/top/config_block.sv",
    "rtl/top/l2_interface.sv",
    "rtl/top/lompoc_dae.sv",
    "rtl/top/store_buffer.sv",
    "rtl/top/wait_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "+test=reset,tag_meet,repeat_response",
      "+test=receive_wait",
      "+test=exec_rate",
      "+test=store_data_bus",
      "+test=backpressure",
      "+test=store_drain",
      "+test=config",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lompoc_reference.svh",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "lompoc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lompoc_dae.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy-efficient latency tolerance for 1000-core data parallel processors with decoupled strands"
    ]
  }
}