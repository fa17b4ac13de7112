// One core's partition of the load-store unit. It takes two decoded ops a cycle from the core, sends
// the access strands' ops to the shared access unit, and holds the execute strands' ops in per-hart
// queues until their load data, store-data credit or value holding register allows them to issue.
// Every port but the clock and scan pins is registered just inside the boundary.
module lompoc_partition #(
  parameter int EXEC_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Core side
  input  logic [1:0]   core_op_valid,
  input  logic [95:0]  core_op_data,
  output logic [7:0]   core_op_ready,
  output logic         core_issue_valid,
  output logic [47:0]  core_issue_op,
  output logic [127:0] core_issue_operand,
  input  logic         core_issue_ready,
  output logic         core_branch_valid,
  output logic [1:0]   core_branch_hart,
  output logic         core_branch_taken,
  input  logic         core_store_valid,
  input  logic [1:0]   core_store_hart,
  input  logic [127:0] core_store_data,
  output logic         core_store_ready,
  input  logic         core_value_valid,
  input  logic [1:0]   core_value_hart,
  input  logic [63:0]  core_value_data,

  // Access unit side
  output logic         unit_op_valid,
  output logic [1:0]   unit_op_hart,
  output logic [3:0]   unit_op_code,
  output logic [2:0]   unit_op_rd,
  output logic [2:0]   unit_op_rs,
  output logic [2:0]   unit_op_func,
  output logic [4:0]   unit_op_slot,
  output logic [63:0]  unit_op_payload,
  input  logic         unit_op_credit,
  input  logic [1:0]   unit_op_credit_hart,
  output logic         unit_store_valid,
  output logic [4:0]   unit_store_index,
  output logic [127:0] unit_store_data,
  input  logic         unit_store_bus_credit,
  input  logic         unit_store_credit_valid,
  input  logic [1:0]   unit_store_credit_hart,
  input  logic [4:0]   unit_store_credit_index,
  input  logic         unit_return_valid,
  input  logic [1:0]   unit_return_hart,
  input  logic [4:0]   unit_return_slot,
  input  logic [127:0] unit_return_data,
  input  logic         unit_branch_valid,
  input  logic [1:0]   unit_branch_hart,
  input  logic         unit_branch_taken,

  // Scan, stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int ACCESS_QUEUE_DEPTH = 6;
  localparam int RECEIVE_DEPTH = 8;
  localparam int RECEIVE_HART_LIMIT = 6;

  // Registered reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out = 4'd0;

  // Intake
  logic [1:0]       slot_valid;
  logic [1:0][47:0] slot_op;

  op_intake u_op_intake (
    .clk          (clk),
    .reset_n      (rst_n_q),
    .scan_en      (scan_en),
    .core_op_valid(core_op_valid),
    .core_op_data (core_op_data),
    .slot_valid   (slot_valid),
    .slot_op      (slot_op)
  );

  // Execute strand
  logic [3:0]       exec_head_valid;
  logic [3:0][44:0] exec_head_op;
  logic [3:0][1:0]  exec_head_kind;
  logic [3:0]       exec_pop;
  logic [3:0]       exec_ready;

  exec_queue #(
    .DEPTH(EXEC_QUEUE_DEPTH)
  ) u_exec_queue (
    .clk       (clk),
    .reset_n   (rst_n_q),
    .scan_en   (scan_en),
    .slot_valid(slot_valid),
    .slot_op   (slot_op),
    .pop       (exec_pop),
    .head_valid(exec_head_valid),
    .head_op   (exec_head_op),
    .head_tag  (exec_head_kind),
    .op_ready  (exec_ready)
  );

  // Access strand
  logic [3:0]       access_head_valid;
  logic [3:0][44:0] access_head_op;
  logic [3:0][3:0]  access_head_opcode;
  logic [3:0]       access_pop;
  logic [3:0]       access_ready;

  access_queue #(
    .DEPTH(ACCESS_QUEUE_DEPTH)
  ) u_access_queue (
    .clk       (clk),
    .reset_n   (rst_n_q),
    .scan_en   (scan_en),
    .slot_valid(slot_valid),
    .slot_op   (slot_op),
    .pop       (access_pop),
    .head_valid(access_head_valid),
    .head_op   (access_head_op),
    .head_tag  (access_head_opcode),
    .op_ready  (access_ready)
  );

  assign core_op_ready = {access_ready, exec_ready};

  // Load data
  logic [3:0]       slot_available;
  logic [3:0][4:0]  allocation_slot;
  logic [3:0]       allocate;
  logic [3:0]       load_filled;
  logic [3:0]       load_pop;
  logic [127:0]     load_data;

  load_data_queue u_load_data_queue (
    .clk              (clk),
    .reset_n          (rst_n_q),
    .scan_en          (scan_en),
    .unit_return_valid(unit_return_valid),
    .unit_return_hart (unit_return_hart),
    .unit_return_slot (unit_return_slot),
    .unit_return_data (unit_return_data),
    .allocate         (allocate),
    .slot_available   (slot_available),
    .allocation_slot  (allocation_slot),
    .pop              (load_pop),
    .head_filled      (load_filled),
    .read_data        (load_data)
  );

  // Values
  logic [3:0]       value_free;
  logic [3:0]       value_full;
  logic [3:0][63:0] value_data;
  logic [3:0]       value_reserve;
  logic [3:0]       value_release;

  value_hold u_value_hold (
    .clk             (clk),
    .reset_n         (rst_n_q),
    .scan_en         (scan_en),
    .core_value_valid(core_value_valid),
    .core_value_hart (core_value_hart),
    .core_value_data (core_value_data),
    .reserve         (value_reserve),
    .release_value   (value_release),
    .value_free      (value_free),
    .value_full      (value_full),
    .value_data      (value_data)
  );

  // Access ops out
  access_sender #(
    .RECEIVE_DEPTH(RECEIVE_DEPTH),
    .HART_LIMIT   (RECEIVE_HART_LIMIT)
  ) u_access_sender (
    .clk                (clk),
    .reset_n            (rst_n_q),
    .scan_en            (scan_en),
    .head_valid         (access_head_valid),
    .head_op            (access_head_op),
    .head_opcode        (access_head_opcode),
    .pop                (access_pop),
    .slot_available     (slot_available),
    .allocation_slot    (allocation_slot),
    .allocate           (allocate),
    .value_full         (value_full),
    .value_data         (value_data),
    .release_value      (value_release),
    .unit_op_credit     (unit_op_credit),
    .unit_op_credit_hart(unit_op_credit_hart),
    .unit_op_valid      (unit_op_valid),
    .unit_op_hart       (unit_op_hart),
    .unit_op_code       (unit_op_code),
    .unit_op_rd         (unit_op_rd),
    .unit_op_rs         (unit_op_rs),
    .unit_op_func       (unit_op_func),
    .unit_op_slot       (unit_op_slot),
    .unit_op_payload    (unit_op_payload)
  );

  // Store data
  logic [3:0] store_credit;
  logic [3:0] store_consume;

  store_forward u_store_forward (
    .clk                    (clk),
    .reset_n                (rst_n_q),
    .scan_en                (scan_en),
    .core_store_valid       (core_store_valid),
    .core_store_hart        (core_store_hart),
    .core_store_data        (core_store_data),
    .core_store_ready       (core_store_ready),
    .unit_store_credit_valid(unit_store_credit_valid),
    .unit_store_credit_hart (unit_store_credit_hart),
    .unit_store_credit_index(unit_store_credit_index),
    .unit_store_bus_credit  (unit_store_bus_credit),
    .unit_store_valid       (unit_store_valid),
    .unit_store_index       (unit_store_index),
    .unit_store_data        (unit_store_data),
    .consume                (store_consume),
    .credit_available       (store_credit)
  );

  // Execute issue
  exec_issue u_exec_issue (
    .clk               (clk),
    .reset_n           (rst_n_q),
    .scan_en           (scan_en),
    .head_valid        (exec_head_valid),
    .head_op           (exec_head_op),
    .head_kind         (exec_head_kind),
    .pop               (exec_pop),
    .load_filled       (load_filled),
    .load_pop          (load_pop),
    .load_data         (load_data),
    .store_credit      (store_credit),
    .store_consume     (store_consume),
    .value_free        (value_free),
    .value_reserve     (value_reserve),
    .core_issue_valid  (core_issue_valid),
    .core_issue_op     (core_issue_op),
    .core_issue_operand(core_issue_operand),
    .core_issue_ready  (core_issue_ready)
  );

  // Branch outcomes
  branch_forward u_branch_forward (
    .clk              (clk),
    .reset_n          (rst_n_q),
    .unit_branch_valid(unit_branch_valid),
    .unit_branch_hart (unit_branch_hart),
    .unit_branch_taken(unit_branch_taken),
    .core_branch_valid(core_branch_valid),
    .core_branch_hart (core_branch_hart),
    .core_branch_taken(core_branch_taken)
  );

endmodule
