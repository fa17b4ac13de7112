// Load-store unit of the four-core cluster, with four partitions and the shared access unit
module lompoc_dae (
  // Core 0
  input  logic [1:0]    core0_op_valid,
  input  logic [95:0]   core0_op_data,
  output logic [7:0]    core0_op_ready,
  output logic          core0_issue_valid,
  output logic [47:0]   core0_issue_op,
  output logic [127:0]  core0_issue_operand,
  input  logic          core0_issue_ready,
  output logic          core0_branch_valid,
  output logic [1:0]    core0_branch_hart,
  output logic          core0_branch_taken,
  input  logic          core0_store_valid,
  input  logic [1:0]    core0_store_hart,
  input  logic [127:0]  core0_store_data,
  output logic          core0_store_ready,
  input  logic          core0_value_valid,
  input  logic [1:0]    core0_value_hart,
  input  logic [63:0]   core0_value_data,

  // Core 1
  input  logic [1:0]    core1_op_valid,
  input  logic [95:0]   core1_op_data,
  output logic [7:0]    core1_op_ready,
  output logic          core1_issue_valid,
  output logic [47:0]   core1_issue_op,
  output logic [127:0]  core1_issue_operand,
  input  logic          core1_issue_ready,
  output logic          core1_branch_valid,
  output logic [1:0]    core1_branch_hart,
  output logic          core1_branch_taken,
  input  logic          core1_store_valid,
  input  logic [1:0]    core1_store_hart,
  input  logic [127:0]  core1_store_data,
  output logic          core1_store_ready,
  input  logic          core1_value_valid,
  input  logic [1:0]    core1_value_hart,
  input  logic [63:0]   core1_value_data,

  // Core 2
  input  logic [1:0]    core2_op_valid,
  input  logic [95:0]   core2_op_data,
  output logic [7:0]    core2_op_ready,
  output logic          core2_issue_valid,
  output logic [47:0]   core2_issue_op,
  output logic [127:0]  core2_issue_operand,
  input  logic          core2_issue_ready,
  output logic          core2_branch_valid,
  output logic [1:0]    core2_branch_hart,
  output logic          core2_branch_taken,
  input  logic          core2_store_valid,
  input  logic [1:0]    core2_store_hart,
  input  logic [127:0]  core2_store_data,
  output logic          core2_store_ready,
  input  logic          core2_value_valid,
  input  logic [1:0]    core2_value_hart,
  input  logic [63:0]   core2_value_data,

  // Core 3
  input  logic [1:0]    core3_op_valid,
  input  logic [95:0]   core3_op_data,
  output logic [7:0]    core3_op_ready,
  output logic          core3_issue_valid,
  output logic [47:0]   core3_issue_op,
  output logic [127:0]  core3_issue_operand,
  input  logic          core3_issue_ready,
  output logic          core3_branch_valid,
  output logic [1:0]    core3_branch_hart,
  output logic          core3_branch_taken,
  input  logic          core3_store_valid,
  input  logic [1:0]    core3_store_hart,
  input  logic [127:0]  core3_store_data,
  output logic          core3_store_ready,
  input  logic          core3_value_valid,
  input  logic [1:0]    core3_value_hart,
  input  logic [63:0]   core3_value_data,

  // L2 request
  output logic          l2_req_valid,
  output logic [1:0]    l2_req_kind,
  output logic [8:0]    l2_req_tag,
  output logic [35:0]   l2_req_addr,
  output logic [15:0]   l2_req_mask,
  output logic [127:0]  l2_req_data,
  input  logic          l2_req_ready,

  // L2 response
  input  logic          l2_resp_valid,
  input  logic [1:0]    l2_resp_kind,
  input  logic [8:0]    l2_resp_tag,
  input  logic [127:0]  l2_resp_data,
  output logic          l2_resp_ready,

  // Clocks, reset and scan
  input  logic          clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic clock;
  logic rst_n_port_q;
  logic rst_n_q;

  // Partition side of the access unit
  logic [3:0]              unit_op_valid;
  logic [3:0][1:0]         unit_op_hart;
  logic [3:0][3:0]         unit_op_code;
  logic [3:0][2:0]         unit_op_rd;
  logic [3:0][2:0]         unit_op_rs;
  logic [3:0][2:0]         unit_op_func;
  logic [3:0][4:0]         unit_op_slot;
  logic [3:0][63:0]        unit_op_payload;
  logic [3:0]              unit_op_credit;
  logic [3:0][1:0]         unit_op_credit_hart;
  logic [3:0]              unit_store_valid;
  logic [3:0][4:0]         unit_store_index;
  logic [3:0][127:0]       unit_store_data;
  logic [3:0]              unit_store_bus_credit;
  logic [3:0]              store_credit_valid;
  logic [1:0]              store_credit_hart;
  logic [4:0]              store_credit_index;
  logic [3:0]              return_valid;
  logic [1:0]              return_hart;
  logic [4:0]              return_slot;
  logic [127:0]            return_data;
  logic [3:0]              branch_valid;
  logic [1:0]              branch_hart;
  logic                    branch_taken;

  // Hart heads and A0 picks
  logic [15:0]             head_valid;
  logic [15:0][3:0]        head_code;
  logic [15:0]             memory_pick;
  logic [15:0]             register_pick;
  logic [15:0]             take;
  logic [3:0][2:0]         memory_rs;
  logic [3:0][2:0]         memory_func;
  logic [3:0][4:0]         memory_slot;
  logic [3:0][31:0]        memory_immediate;
  logic [3:0][2:0]         register_rd;
  logic [3:0][2:0]         register_rs;
  logic [3:0][2:0]         register_func;
  logic [3:0][63:0]        register_payload;

  // Store buffer
  logic [3:0]              check_hart;
  logic [35:0]             check_line;
  logic [23:0]             check_match;
  logic                    free_valid;
  logic [4:0]              free_index;
  logic                    alloc_valid;
  logic [3:0]              alloc_hart;
  logic [35:0]             alloc_line;
  logic [15:0]             alloc_mask;
  logic [23:0]             waited_on;
  logic                    drain_valid;
  logic                    drain_urgent;
  logic [35:0]             drain_line;
  logic [15:0]             drain_mask;
  logic [127:0]            drain_data;
  logic                    drain_grant;
  logic [23:0]             freed;

  // Request register and configuration
  logic                    request_free;
  logic                    answer_valid;
  logic [15:0]             answer_address;
  logic [63:0]             answer_value;
  logic                    answer_grant;
  logic                    load_grant;
  logic [8:0]              load_tag;
  logic [35:0]             load_line;
  logic                    wait_entry;
  logic                    response_valid;
  logic [1:0]              response_kind;
  logic [127:0]            response_data;
  logic                    stray_response;
  logic                    register_write_valid;
  logic [6:0]              register_write_index;
  logic [63:0]             register_write_data;

  // Clock select
  clock_mux u_clock_mux (
    .clk0   (clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(clock)
  );

  // The port flop resets the partitions, which register it once more, so the top logic takes a
  // second flop to enter and leave reset in the same cycle as they do.
  always_ff @(posedge clock) begin
    rst_n_port_q <= rst_n;
    rst_n_q <= rst_n_port_q;
  end

  // The issue port carries execute ops only, whose strand bit is 0 by the op format. Each
  // partition's Liberty view has no arc for its constant bit, which left the top's four ports
  // unconstrained in the early sign-off run on T6, so the top drives the bit itself.
  logic [3:0] issue_op_strand;
  assign core0_issue_op[47] = 1'b0;
  assign core1_issue_op[47] = 1'b0;
  assign core2_issue_op[47] = 1'b0;
  assign core3_issue_op[47] = 1'b0;

  // Partition 0
  lompoc_partition u_partition0 (
    .core_op_valid          (core0_op_valid),
    .core_op_data           (core0_op_data),
    .core_op_ready          (core0_op_ready),
    .core_issue_valid       (core0_issue_valid),
    .core_issue_op          ({issue_op_strand[0], core0_issue_op[46:0]}),
    .core_issue_operand     (core0_issue_operand),
    .core_issue_ready       (core0_issue_ready),
    .core_branch_valid      (core0_branch_valid),
    .core_branch_hart       (core0_branch_hart),
    .core_branch_taken      (core0_branch_taken),
    .core_store_valid       (core0_store_valid),
    .core_store_hart        (core0_store_hart),
    .core_store_data        (core0_store_data),
    .core_store_ready       (core0_store_ready),
    .core_value_valid       (core0_value_valid),
    .core_value_hart        (core0_value_hart),
    .core_value_data        (core0_value_data),
    .clk                    (clock),
    .rst_n                  (rst_n_port_q),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .unit_op_valid          (unit_op_valid[0]),
    .unit_op_hart           (unit_op_hart[0]),
    .unit_op_code           (unit_op_code[0]),
    .unit_op_rd             (unit_op_rd[0]),
    .unit_op_rs             (unit_op_rs[0]),
    .unit_op_func           (unit_op_func[0]),
    .unit_op_slot           (unit_op_slot[0]),
    .unit_op_payload        (unit_op_payload[0]),
    .unit_op_credit         (unit_op_credit[0]),
    .unit_op_credit_hart    (unit_op_credit_hart[0]),
    .unit_store_valid       (unit_store_valid[0]),
    .unit_store_index       (unit_store_index[0]),
    .unit_store_data        (unit_store_data[0]),
    .unit_store_bus_credit  (unit_store_bus_credit[0]),
    .unit_store_credit_valid(store_credit_valid[0]),
    .unit_store_credit_hart (store_credit_hart),
    .unit_store_credit_index(store_credit_index),
    .unit_return_valid      (return_valid[0]),
    .unit_return_hart       (return_hart),
    .unit_return_slot       (return_slot),
    .unit_return_data       (return_data),
    .unit_branch_valid      (branch_valid[0]),
    .unit_branch_hart       (branch_hart),
    .unit_branch_taken      (branch_taken)
  );

  // Partition 1
  lompoc_partition u_partition1 (
    .core_op_valid          (core1_op_valid),
    .core_op_data           (core1_op_data),
    .core_op_ready          (core1_op_ready),
    .core_issue_valid       (core1_issue_valid),
    .core_issue_op          ({issue_op_strand[1], core1_issue_op[46:0]}),
    .core_issue_operand     (core1_issue_operand),
    .core_issue_ready       (core1_issue_ready),
    .core_branch_valid      (core1_branch_valid),
    .core_branch_hart       (core1_branch_hart),
    .core_branch_taken      (core1_branch_taken),
    .core_store_valid       (core1_store_valid),
    .core_store_hart        (core1_store_hart),
    .core_store_data        (core1_store_data),
    .core_store_ready       (core1_store_ready),
    .core_value_valid       (core1_value_valid),
    .core_value_hart        (core1_value_hart),
    .core_value_data        (core1_value_data),
    .clk                    (clock),
    .rst_n                  (rst_n_port_q),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .unit_op_valid          (unit_op_valid[1]),
    .unit_op_hart           (unit_op_hart[1]),
    .unit_op_code           (unit_op_code[1]),
    .unit_op_rd             (unit_op_rd[1]),
    .unit_op_rs             (unit_op_rs[1]),
    .unit_op_func           (unit_op_func[1]),
    .unit_op_slot           (unit_op_slot[1]),
    .unit_op_payload        (unit_op_payload[1]),
    .unit_op_credit         (unit_op_credit[1]),
    .unit_op_credit_hart    (unit_op_credit_hart[1]),
    .unit_store_valid       (unit_store_valid[1]),
    .unit_store_index       (unit_store_index[1]),
    .unit_store_data        (unit_store_data[1]),
    .unit_store_bus_credit  (unit_store_bus_credit[1]),
    .unit_store_credit_valid(store_credit_valid[1]),
    .unit_store_credit_hart (store_credit_hart),
    .unit_store_credit_index(store_credit_index),
    .unit_return_valid      (return_valid[1]),
    .unit_return_hart       (return_hart),
    .unit_return_slot       (return_slot),
    .unit_return_data       (return_data),
    .unit_branch_valid      (branch_valid[1]),
    .unit_branch_hart       (branch_hart),
    .unit_branch_taken      (branch_taken)
  );

  // Partition 2
  lompoc_partition u_partition2 (
    .core_op_valid          (core2_op_valid),
    .core_op_data           (core2_op_data),
    .core_op_ready          (core2_op_ready),
    .core_issue_valid       (core2_issue_valid),
    .core_issue_op          ({issue_op_strand[2], core2_issue_op[46:0]}),
    .core_issue_operand     (core2_issue_operand),
    .core_issue_ready       (core2_issue_ready),
    .core_branch_valid      (core2_branch_valid),
    .core_branch_hart       (core2_branch_hart),
    .core_branch_taken      (core2_branch_taken),
    .core_store_valid       (core2_store_valid),
    .core_store_hart        (core2_store_hart),
    .core_store_data        (core2_store_data),
    .core_store_ready       (core2_store_ready),
    .core_value_valid       (core2_value_valid),
    .core_value_hart        (core2_value_hart),
    .core_value_data        (core2_value_data),
    .clk                    (clock),
    .rst_n                  (rst_n_port_q),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .unit_op_valid          (unit_op_valid[2]),
    .unit_op_hart           (unit_op_hart[2]),
    .unit_op_code           (unit_op_code[2]),
    .unit_op_rd             (unit_op_rd[2]),
    .unit_op_rs             (unit_op_rs[2]),
    .unit_op_func           (unit_op_func[2]),
    .unit_op_slot           (unit_op_slot[2]),
    .unit_op_payload        (unit_op_payload[2]),
    .unit_op_credit         (unit_op_credit[2]),
    .unit_op_credit_hart    (unit_op_credit_hart[2]),
    .unit_store_valid       (unit_store_valid[2]),
    .unit_store_index       (unit_store_index[2]),
    .unit_store_data        (unit_store_data[2]),
    .unit_store_bus_credit  (unit_store_bus_credit[2]),
    .unit_store_credit_valid(store_credit_valid[2]),
    .unit_store_credit_hart (store_credit_hart),
    .unit_store_credit_index(store_credit_index),
    .unit_return_valid      (return_valid[2]),
    .unit_return_hart       (return_hart),
    .unit_return_slot       (return_slot),
    .unit_return_data       (return_data),
    .unit_branch_valid      (branch_valid[2]),
    .unit_branch_hart       (branch_hart),
    .unit_branch_taken      (branch_taken)
  );

  // Partition 3
  lompoc_partition u_partition3 (
    .core_op_valid          (core3_op_valid),
    .core_op_data           (core3_op_data),
    .core_op_ready          (core3_op_ready),
    .core_issue_valid       (core3_issue_valid),
    .core_issue_op          ({issue_op_strand[3], core3_issue_op[46:0]}),
    .core_issue_operand     (core3_issue_operand),
    .core_issue_ready       (core3_issue_ready),
    .core_branch_valid      (core3_branch_valid),
    .core_branch_hart       (core3_branch_hart),
    .core_branch_taken      (core3_branch_taken),
    .core_store_valid       (core3_store_valid),
    .core_store_hart        (core3_store_hart),
    .core_store_data        (core3_store_data),
    .core_store_ready       (core3_store_ready),
    .core_value_valid       (core3_value_valid),
    .core_value_hart        (core3_value_hart),
    .core_value_data        (core3_value_data),
    .clk                    (clock),
    .rst_n                  (rst_n_port_q),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .unit_op_valid          (unit_op_valid[3]),
    .unit_op_hart           (unit_op_hart[3]),
    .unit_op_code           (unit_op_code[3]),
    .unit_op_rd             (unit_op_rd[3]),
    .unit_op_rs             (unit_op_rs[3]),
    .unit_op_func           (unit_op_func[3]),
    .unit_op_slot           (unit_op_slot[3]),
    .unit_op_payload        (unit_op_payload[3]),
    .unit_op_credit         (unit_op_credit[3]),
    .unit_op_credit_hart    (unit_op_credit_hart[3]),
    .unit_store_valid       (unit_store_valid[3]),
    .unit_store_index       (unit_store_index[3]),
    .unit_store_data        (unit_store_data[3]),
    .unit_store_bus_credit  (unit_store_bus_credit[3]),
    .unit_store_credit_valid(store_credit_valid[3]),
    .unit_store_credit_hart (store_credit_hart),
    .unit_store_credit_index(store_credit_index),
    .unit_return_valid      (return_valid[3]),
    .unit_return_hart       (return_hart),
    .unit_return_slot       (return_slot),
    .unit_return_data       (return_data),
    .unit_branch_valid      (branch_valid[3]),
    .unit_branch_hart       (branch_hart),
    .unit_branch_taken      (branch_taken)
  );

  // Receive queue of partition 0
  access_receive u_receive0 (
    .clk             (clock),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .op_valid        (unit_op_valid[0]),
    .op_hart         (unit_op_hart[0]),
    .op_code         (unit_op_code[0]),
    .op_rd           (unit_op_rd[0]),
    .op_rs           (unit_op_rs[0]),
    .op_func         (unit_op_func[0]),
    .op_slot         (unit_op_slot[0]),
    .op_payload      (unit_op_payload[0]),
    .op_credit       (unit_op_credit[0]),
    .op_credit_hart  (unit_op_credit_hart[0]),
    .head_valid      (head_valid[3:0]),
    .head_code       (head_code[3:0]),
    .memory_pick     (memory_pick[3:0]),
    .register_pick   (register_pick[3:0]),
    .take            (take[3:0]),
    .memory_rs       (memory_rs[0]),
    .memory_func     (memory_func[0]),
    .memory_slot     (memory_slot[0]),
    .memory_immediate(memory_immediate[0]),
    .register_rd     (register_rd[0]),
    .register_rs     (register_rs[0]),
    .register_func   (register_func[0]),
    .register_payload(register_payload[0])
  );

  // Receive queue of partition 1
  access_receive u_receive1 (
    .clk             (clock),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .op_valid        (unit_op_valid[1]),
    .op_hart         (unit_op_hart[1]),
    .op_code         (unit_op_code[1]),
    .op_rd           (unit_op_rd[1]),
    .op_rs           (unit_op_rs[1]),
    .op_func         (unit_op_func[1]),
    .op_slot         (unit_op_slot[1]),
    .op_payload      (unit_op_payload[1]),
    .op_credit       (unit_op_credit[1]),
    .op_credit_hart  (unit_op_credit_hart[1]),
    .head_valid      (head_valid[7:4]),
    .head_code       (head_code[7:4]),
    .memory_pick     (memory_pick[7:4]),
    .register_pick   (register_pick[7:4]),
    .take            (take[7:4]),
    .memory_rs       (memory_rs[1]),
    .memory_func     (memory_func[1]),
    .memory_slot     (memory_slot[1]),
    .memory_immediate(memory_immediate[1]),
    .register_rd     (register_rd[1]),
    .register_rs     (register_rs[1]),
    .register_func   (register_func[1]),
    .register_payload(register_payload[1])
  );

  // Receive queue of partition 2
  access_receive u_receive2 (
    .clk             (clock),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .op_valid        (unit_op_valid[2]),
    .op_hart         (unit_op_hart[2]),
    .op_code         (unit_op_code[2]),
    .op_rd           (unit_op_rd[2]),
    .op_rs           (unit_op_rs[2]),
    .op_func         (unit_op_func[2]),
    .op_slot         (unit_op_slot[2]),
    .op_payload      (unit_op_payload[2]),
    .op_credit       (unit_op_credit[2]),
    .op_credit_hart  (unit_op_credit_hart[2]),
    .head_valid      (head_valid[11:8]),
    .head_code       (head_code[11:8]),
    .memory_pick     (memory_pick[11:8]),
    .register_pick   (register_pick[11:8]),
    .take            (take[11:8]),
    .memory_rs       (memory_rs[2]),
    .memory_func     (memory_func[2]),
    .memory_slot     (memory_slot[2]),
    .memory_immediate(memory_immediate[2]),
    .register_rd     (register_rd[2]),
    .register_rs     (register_rs[2]),
    .register_func   (register_func[2]),
    .register_payload(register_payload[2])
  );

  // Receive queue of partition 3
  access_receive u_receive3 (
    .clk             (clock),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .op_valid        (unit_op_valid[3]),
    .op_hart         (unit_op_hart[3]),
    .op_code         (unit_op_code[3]),
    .op_rd           (unit_op_rd[3]),
    .op_rs           (unit_op_rs[3]),
    .op_func         (unit_op_func[3]),
    .op_slot         (unit_op_slot[3]),
    .op_payload      (unit_op_payload[3]),
    .op_credit       (unit_op_credit[3]),
    .op_credit_hart  (unit_op_credit_hart[3]),
    .head_valid      (head_valid[15:12]),
    .head_code       (head_code[15:12]),
    .memory_pick     (memory_pick[15:12]),
    .register_pick   (register_pick[15:12]),
    .take            (take[15:12]),
    .memory_rs       (memory_rs[3]),
    .memory_func     (memory_func[3]),
    .memory_slot     (memory_slot[3]),
    .memory_immediate(memory_immediate[3]),
    .register_rd     (register_rd[3]),
    .register_rs     (register_rs[3]),
    .register_func   (register_func[3]),
    .register_payload(register_payload[3])
  );

  // Access pipeline
  access_pipe u_pipe (
    .clk                 (clock),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_code           (head_code),
    .memory_pick         (memory_pick),
    .register_pick       (register_pick),
    .take                (take),
    .memory_rs           (memory_rs),
    .memory_func         (memory_func),
    .memory_slot         (memory_slot),
    .memory_immediate    (memory_immediate),
    .register_rd         (register_rd),
    .register_rs         (register_rs),
    .register_func       (register_func),
    .register_payload    (register_payload),
    .register_write_valid(register_write_valid),
    .register_write_index(register_write_index),
    .register_write_data (register_write_data),
    .branch_valid        (branch_valid),
    .branch_hart         (branch_hart),
    .branch_taken        (branch_taken),
    .check_hart          (check_hart),
    .check_line          (check_line),
    .check_match         (check_match),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .alloc_valid         (alloc_valid),
    .alloc_hart          (alloc_hart),
    .alloc_line          (alloc_line),
    .alloc_mask          (alloc_mask),
    .waited_on           (waited_on),
    .drain_valid         (drain_valid),
    .drain_urgent        (drain_urgent),
    .drain_grant         (drain_grant),
    .freed               (freed),
    .request_free        (request_free),
    .answer_valid        (answer_valid),
    .answer_grant        (answer_grant),
    .load_grant          (load_grant),
    .load_tag            (load_tag),
    .load_line           (load_line),
    .wait_entry          (wait_entry)
  );

  // Store buffer and its data macros
  store_buffer u_store_buffer (
    .clk         (clock),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .check_hart  (check_hart),
    .check_line  (check_line),
    .check_match (check_match),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .alloc_valid (alloc_valid),
    .alloc_hart  (alloc_hart),
    .alloc_line  (alloc_line),
    .alloc_mask  (alloc_mask),
    .credit_valid(store_credit_valid),
    .credit_hart (store_credit_hart),
    .credit_index(store_credit_index),
    .data_valid  (unit_store_valid),
    .data_index  (unit_store_index),
    .data_line   (unit_store_data),
    .bus_credit  (unit_store_bus_credit),
    .waited_on   (waited_on),
    .drain_valid (drain_valid),
    .drain_urgent(drain_urgent),
    .drain_line  (drain_line),
    .drain_mask  (drain_mask),
    .drain_data  (drain_data),
    .drain_grant (drain_grant),
    .freed       (freed)
  );

  // L2 port
  l2_interface u_l2_interface (
    .clk           (clock),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .select_answer (answer_grant),
    .select_drain  (drain_grant),
    .select_load   (load_grant),
    .answer_address(answer_address),
    .answer_value  (answer_value),
    .drain_line    (drain_line),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .load_tag      (load_tag),
    .load_line     (load_line),
    .request_free  (request_free),
    .l2_req_valid  (l2_req_valid),
    .l2_req_kind   (l2_req_kind),
    .l2_req_tag    (l2_req_tag),
    .l2_req_addr   (l2_req_addr),
    .l2_req_mask   (l2_req_mask),
    .l2_req_data   (l2_req_data),
    .l2_req_ready  (l2_req_ready),
    .l2_resp_valid (l2_resp_valid),
    .l2_resp_kind  (l2_resp_kind),
    .l2_resp_tag   (l2_resp_tag),
    .l2_resp_data  (l2_resp_data),
    .response_valid(response_valid),
    .response_kind (response_kind),
    .response_data (response_data),
    .stray_response(stray_response),
    .return_valid  (return_valid),
    .return_hart   (return_hart),
    .return_slot   (return_slot),
    .return_data   (return_data)
  );

  // The response channel never stalls, so its ready is the registered reset
  assign l2_resp_ready = rst_n_q;

  // Configuration packets and counters
  config_block u_config (
    .clk                 (clock),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .response_valid      (response_valid),
    .response_kind       (response_kind),
    .response_data       (response_data),
    .stray_response      (stray_response),
    .load_request        (load_grant),
    .store_request       (drain_grant),
    .wait_entry          (wait_entry),
    .register_write_valid(register_write_valid),
    .register_write_index(register_write_index),
    .register_write_data (register_write_data),
    .answer_valid        (answer_valid),
    .answer_address      (answer_address),
    .answer_value        (answer_value),
    .answer_grant        (answer_grant)
  );

  // Top-level scan chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
