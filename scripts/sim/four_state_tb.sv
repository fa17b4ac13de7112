// Four-state run of the top level: power-up reset with unknown inputs, then a few operations of one hart
module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 400;

  localparam logic [127:0] STORE_DATA = 128'h0f1e2d3c_4b5a6978_8796a5b4_c3d2e1f0;
  localparam logic [63:0] VALUE = 64'h0000_0000_0002_0000;
  localparam logic [63:0] IDENTIFICATION = 64'h4c4f4d50;

  // Ports
  logic [3:0][1:0]   core_op_valid;
  logic [3:0][95:0]  core_op_data;
  logic [3:0][7:0]   core_op_ready;
  logic [3:0]        core_issue_valid;
  logic [3:0][47:0]  core_issue_op;
  logic [3:0][127:0] core_issue_operand;
  logic [3:0]        core_issue_ready;
  logic [3:0]        core_branch_valid;
  logic [3:0][1:0]   core_branch_hart;
  logic [3:0]        core_branch_taken;
  logic [3:0]        core_store_valid;
  logic [3:0][1:0]   core_store_hart;
  logic [3:0][127:0] core_store_data;
  logic [3:0]        core_store_ready;
  logic [3:0]        core_value_valid;
  logic [3:0][1:0]   core_value_hart;
  logic [3:0][63:0]  core_value_data;
  logic              l2_req_valid;
  logic [1:0]        l2_req_kind;
  logic [8:0]        l2_req_tag;
  logic [35:0]       l2_req_addr;
  logic [15:0]       l2_req_mask;
  logic [127:0]      l2_req_data;
  logic              l2_req_ready;
  logic              l2_resp_valid;
  logic [1:0]        l2_resp_kind;
  logic [8:0]        l2_resp_tag;
  logic [127:0]      l2_resp_data;
  logic              l2_resp_ready;
  logic              clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              rst_n;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [19:0]       scan_in = 'x;
  logic [19:0]       scan_out;

  always #5 clk = ~clk;

  lompoc_dae dut (
    .core0_op_valid(core_op_valid[0]), .core0_op_data(core_op_data[0]), .core0_op_ready(core_op_ready[0]),
    .core0_issue_valid(core_issue_valid[0]), .core0_issue_op(core_issue_op[0]),
    .core0_issue_operand(core_issue_operand[0]), .core0_issue_ready(core_issue_ready[0]),
    .core0_branch_valid(core_branch_valid[0]), .core0_branch_hart(core_branch_hart[0]),
    .core0_branch_taken(core_branch_taken[0]), .core0_store_valid(core_store_valid[0]),
    .core0_store_hart(core_store_hart[0]), .core0_store_data(core_store_data[0]),
    .core0_store_ready(core_store_ready[0]), .core0_value_valid(core_value_valid[0]),
    .core0_value_hart(core_value_hart[0]), .core0_value_data(core_value_data[0]),
    .core1_op_valid(core_op_valid[1]), .core1_op_data(core_op_data[1]), .core1_op_ready(core_op_ready[1]),
    .core1_issue_valid(core_issue_valid[1]), .core1_issue_op(core_issue_op[1]),
    .core1_issue_operand(core_issue_operand[1]), .core1_issue_ready(core_issue_ready[1]),
    .core1_branch_valid(core_branch_valid[1]), .core1_branch_hart(core_branch_hart[1]),
    .core1_branch_taken(core_branch_taken[1]), .core1_store_valid(core_store_valid[1]),
    .core1_store_hart(core_store_hart[1]), .core1_store_data(core_store_data[1]),
    .core1_store_ready(core_store_ready[1]), .core1_value_valid(core_value_valid[1]),
    .core1_value_hart(core_value_hart[1]), .core1_value_data(core_value_data[1]),
    .core2_op_valid(core_op_valid[2]), .core2_op_data(core_op_data[2]), .core2_op_ready(core_op_ready[2]),
    .core2_issue_valid(core_issue_valid[2]), .core2_issue_op(core_issue_op[2]),
    .core2_issue_operand(core_issue_operand[2]), .core2_issue_ready(core_issue_ready[2]),
    .core2_branch_valid(core_branch_valid[2]), .core2_branch_hart(core_branch_hart[2]),
    .core2_branch_taken(core_branch_taken[2]), .core2_store_valid(core_store_valid[2]),
    .core2_store_hart(core_store_hart[2]), .core2_store_data(core_store_data[2]),
    .core2_store_ready(core_store_ready[2]), .core2_value_valid(core_value_valid[2]),
    .core2_value_hart(core_value_hart[2]), .core2_value_data(core_value_data[2]),
    .core3_op_valid(core_op_valid[3]), .core3_op_data(core_op_data[3]), .core3_op_ready(core_op_ready[3]),
    .core3_issue_valid(core_issue_valid[3]), .core3_issue_op(core_issue_op[3]),
    .core3_issue_operand(core_issue_operand[3]), .core3_issue_ready(core_issue_ready[3]),
    .core3_branch_valid(core_branch_valid[3]), .core3_branch_hart(core_branch_hart[3]),
    .core3_branch_taken(core_branch_taken[3]), .core3_store_valid(core_store_valid[3]),
    .core3_store_hart(core_store_hart[3]), .core3_store_data(core_store_data[3]),
    .core3_store_ready(core_store_ready[3]), .core3_value_valid(core_value_valid[3]),
    .core3_value_hart(core_value_hart[3]), .core3_value_data(core_value_data[3]),
    .l2_req_valid(l2_req_valid), .l2_req_kind(l2_req_kind), .l2_req_tag(l2_req_tag),
    .l2_req_addr(l2_req_addr), .l2_req_mask(l2_req_mask), .l2_req_data(l2_req_data),
    .l2_req_ready(l2_req_ready), .l2_resp_valid(l2_resp_valid), .l2_resp_kind(l2_resp_kind),
    .l2_resp_tag(l2_resp_tag), .l2_resp_data(l2_resp_data), .l2_resp_ready(l2_resp_ready),
    .clk(clk), .scan_clk(scan_clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Operation encodings
  function automatic logic [47:0] access_op(logic [3:0] opcode, logic [2:0] rd, logic [2:0] rs,
                                            logic [2:0] func, logic [31:0] immediate);
    return {1'b1, 2'd0, opcode, rd, rs, func, immediate};
  endfunction

  function automatic logic [47:0] execute_op(logic [1:0] kind, logic [42:0] payload);
    return {1'b0, 2'd0, kind, payload};
  endfunction

  // Hart 0 of core 0: A[1] = 0x1000, a load and an 8-byte store through it, a branch, a value
  // received into A[2] and a load through that, with the execute ops that consume them
  localparam int OPS = 11;
  logic [47:0] program_ops [OPS];
  logic [3:0]  program_queue [OPS];
  initial begin
    program_ops[0] = access_op(4, 1, 0, 7, 32'h1000);
    program_ops[1] = access_op(0, 0, 1, 0, 32'h40);
    program_ops[2] = execute_op(1, 43'h11);
    program_ops[3] = access_op(2, 0, 1, 3, 32'h80);
    program_ops[4] = execute_op(2, 43'h22);
    program_ops[5] = access_op(5, 0, 1, 7, 32'h0);
    program_ops[6] = execute_op(3, 43'h33);
    program_ops[7] = access_op(6, 2, 0, 0, 32'h0);
    program_ops[8] = access_op(0, 0, 2, 0, 32'h0);
    program_ops[9] = execute_op(1, 43'h44);
    program_ops[10] = execute_op(0, 43'h55);
    for (int index = 0; index < OPS; index++)
      program_queue[index] = program_ops[index][47] ? 4'd4 : 4'd0;
  end

  // Four-state checks
  int edges = 0;
  int errors = 0;
  bit listing = 1'b0;
  string checked [$];

  always @(posedge clk)
    edges++;

  task automatic known(string name, logic [127:0] value);
    if (listing)
      checked.push_back(name);
    else if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("X after edge %0d: %s = %h", edges, name, value);
    end
  endtask

  task automatic zero(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $display("not 0 in reset after edge %0d: %s = %b", edges, name, value);
    end
  endtask

  // Every valid and ready output, listed from the top's port list
  task automatic check_controls();
    known("core0_op_ready", core_op_ready[0]);
    known("core0_issue_valid", core_issue_valid[0]);
    known("core0_branch_valid", core_branch_valid[0]);
    known("core0_store_ready", core_store_ready[0]);
    known("core1_op_ready", core_op_ready[1]);
    known("core1_issue_valid", core_issue_valid[1]);
    known("core1_branch_valid", core_branch_valid[1]);
    known("core1_store_ready", core_store_ready[1]);
    known("core2_op_ready", core_op_ready[2]);
    known("core2_issue_valid", core_issue_valid[2]);
    known("core2_branch_valid", core_branch_valid[2]);
    known("core2_store_ready", core_store_ready[2]);
    known("core3_op_ready", core_op_ready[3]);
    known("core3_issue_valid", core_issue_valid[3]);
    known("core3_branch_valid", core_branch_valid[3]);
    known("core3_store_ready", core_store_ready[3]);
    known("l2_req_valid", l2_req_valid);
    known("l2_resp_ready", l2_resp_ready);
    known("scan_out", scan_out);
  endtask

  // Fields that a valid qualifies must be known with it
  task automatic check_qualified();
    for (int core = 0; core < 4; core++) begin
      if (core_issue_valid[core] === 1'b1) begin
        known($sformatf("core%0d_issue_op", core), core_issue_op[core]);
        known($sformatf("core%0d_issue_operand", core), core_issue_operand[core]);
      end
      if (core_branch_valid[core] === 1'b1)
        known($sformatf("core%0d_branch_hart/taken", core), {core_branch_hart[core], core_branch_taken[core]});
    end
    if (l2_req_valid === 1'b1) begin
      known("l2_req_kind/tag/addr/mask", {l2_req_kind, l2_req_tag, l2_req_addr, l2_req_mask});
      known("l2_req_data", l2_req_data);
    end
  endtask

  // Reset values: l2_resp_ready from edge n+1 and every other valid and ready from edge n+2,
  // n being edge 1 here
  task automatic check_reset(int edge_count);
    if (edge_count >= 2 && edge_count <= RESET_CYCLES + 1)
      zero("l2_resp_ready", l2_resp_ready);
    if (edge_count >= 3 && edge_count <= RESET_CYCLES + 2) begin
      for (int core = 0; core < 4; core++) begin
        logic [7:0] ready = core_op_ready[core];
        for (int bit_index = 0; bit_index < 8; bit_index++)
          zero($sformatf("core%0d_op_ready[%0d]", core, bit_index), ready[bit_index]);
        zero($sformatf("core%0d_issue_valid", core), core_issue_valid[core]);
        zero($sformatf("core%0d_branch_valid", core), core_branch_valid[core]);
        zero($sformatf("core%0d_store_ready", core), core_store_ready[core]);
      end
      zero("l2_req_valid", l2_req_valid);
    end
  endtask

  always @(negedge clk) begin
    if (edges >= 2)
      known("l2_resp_ready", l2_resp_ready);
    if (edges >= 3) begin
      check_controls();
      check_qualified();
    end
    check_reset(edges);
  end

  // Results seen at the ports
  int next_op = 0;
  int issued = 0;
  int loads = 0;
  int stores = 0;
  int answers = 0;
  int branches = 0;
  logic [47:0] issued_ops [$];
  logic [127:0] issued_operands [$];
  logic [8:0] load_tags [$];
  logic [35:0] load_lines [$];
  int response_due [$];
  int store_due = -1;
  int value_due = -1;

  function automatic logic [127:0] load_data(logic [8:0] tag);
    return {4{23'h5a5a5a, tag}};
  endfunction

  // Stimulus, changed at the falling edge and taken at the next rising edge
  task automatic drive_idle();
    core_op_valid = '0;
    core_op_data = 'x;
    core_issue_ready = '1;
    core_store_valid = '0;
    core_store_hart = 'x;
    core_store_data = 'x;
    core_value_valid = '0;
    core_value_hart = 'x;
    core_value_data = 'x;
    l2_req_ready = 1'b1;
    l2_resp_valid = 1'b0;
    l2_resp_kind = 'x;
    l2_resp_tag = 'x;
    l2_resp_data = 'x;
  endtask

  task automatic step(int cycle, bit send);
    logic [7:0] ready;

    // Observe the transfers of the coming edge
    if (core_issue_valid[0] === 1'b1) begin
      issued_ops.push_back(core_issue_op[0]);
      issued_operands.push_back(core_issue_operand[0]);
      if (core_issue_op[0][44:43] == 2)
        store_due = cycle + 3;
      if (core_issue_op[0][44:43] == 3)
        value_due = cycle + 3;
    end
    if (core_branch_valid[0] === 1'b1) begin
      branches++;
      if (core_branch_hart[0] !== 2'd0 || core_branch_taken[0] !== 1'b1) begin
        errors++;
        $display("branch outcome hart %0d taken %b, expected hart 0 taken 1", core_branch_hart[0], core_branch_taken[0]);
      end
    end
    if (l2_req_valid === 1'b1) begin
      case (l2_req_kind)
        2'd0: begin
          load_tags.push_back(l2_req_tag);
          load_lines.push_back(l2_req_addr);
          response_due.push_back(cycle + 6);
          loads++;
        end
        2'd1: begin
          stores++;
          if (l2_req_addr !== 36'h108 || l2_req_mask !== 16'h00ff || l2_req_data !== STORE_DATA) begin
            errors++;
            $display("store line %h mask %h data %h, expected line 108 mask 00ff", l2_req_addr, l2_req_mask, l2_req_data);
          end
        end
        2'd2: begin
          answers++;
          if (l2_req_addr !== 36'h101 || l2_req_data[63:0] !== IDENTIFICATION) begin
            errors++;
            $display("configuration answer address %h value %h", l2_req_addr, l2_req_data[63:0]);
          end
        end
        default: begin
          errors++;
          $display("request of kind %b", l2_req_kind);
        end
      endcase
    end

    drive_idle();
    if (!send)
      return;

    // Core 0
    ready = core_op_ready[0];
    if (next_op < OPS && ready[program_queue[next_op]] === 1'b1) begin
      core_op_valid[0] = 2'b01;
      core_op_data[0] = {48'bx, program_ops[next_op]};
      next_op++;
    end
    if (store_due >= 0 && cycle >= store_due) begin
      core_store_valid[0] = 1'b1;
      core_store_hart[0] = 2'd0;
      core_store_data[0] = STORE_DATA;
      if (core_store_ready[0] === 1'b1)
        store_due = -1;
    end
    if (value_due >= 0 && cycle >= value_due) begin
      core_value_valid[0] = 1'b1;
      core_value_hart[0] = 2'd0;
      core_value_data[0] = VALUE;
      value_due = -1;
    end

    // L2: one response a cycle, a configuration read first
    if (cycle == 1) begin
      l2_resp_valid = 1'b1;
      l2_resp_kind = 2'd2;
      l2_resp_tag = '0;
      l2_resp_data = 128'h0101;
    end else if (response_due.size() > 0 && cycle >= response_due[0]) begin
      l2_resp_valid = 1'b1;
      l2_resp_kind = 2'd0;
      l2_resp_tag = load_tags[0];
      l2_resp_data = load_data(load_tags[0]);
      void'(response_due.pop_front());
      void'(load_tags.pop_front());
    end
  endtask

  initial begin
    listing = 1'b1;
    check_controls();
    listing = 1'b0;
    foreach (checked[index])
      $display("checked: %s", checked[index]);

    // Power-up: every input unknown for two edges, then valids and readies low until reset ends
    rst_n = 1'b0;
    core_op_valid = 'x;
    core_op_data = 'x;
    core_issue_ready = 'x;
    core_store_valid = 'x;
    core_store_hart = 'x;
    core_store_data = 'x;
    core_value_valid = 'x;
    core_value_hart = 'x;
    core_value_data = 'x;
    l2_req_ready = 1'bx;
    l2_resp_valid = 1'bx;
    l2_resp_kind = 'x;
    l2_resp_tag = 'x;
    l2_resp_data = 'x;
    repeat (2) @(negedge clk);
    drive_idle();
    core_issue_ready = '0;
    l2_req_ready = 1'b0;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    rst_n = 1'b1;
    drive_idle();

    // Quiet
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      step(0, 1'b0);
    end
    if (core_op_ready !== '1) begin
      errors++;
      $display("op_ready not all 1 after reset: %h", core_op_ready);
    end

    // A few ops
    for (int cycle = 1; cycle <= TIMEOUT_CYCLES; cycle++) begin
      @(negedge clk);
      step(cycle, 1'b1);
      if (issued_ops.size() == 5 && loads == 2 && stores == 1 && answers == 1 && branches == 1 && response_due.size() == 0)
        break;
    end
    repeat (4) @(negedge clk);

    // What the ops should have produced
    if (issued_ops.size() != 5 || loads != 2 || stores != 1 || answers != 1 || branches != 1) begin
      errors++;
      $display("after %0d cycles: %0d issues of 5, %0d loads of 2, %0d stores of 1, %0d answers of 1, %0d branches of 1",
               TIMEOUT_CYCLES, issued_ops.size(), loads, stores, answers, branches);
    end else begin
      if (load_lines[0] !== 36'h104 || load_lines[1] !== VALUE[39:4]) begin
        errors++;
        $display("load lines %h and %h, expected 104 and %h", load_lines[0], load_lines[1], VALUE[39:4]);
      end
      if (issued_ops[0] !== program_ops[2] || issued_ops[1] !== program_ops[4] || issued_ops[2] !== program_ops[6] ||
          issued_ops[3] !== program_ops[9] || issued_ops[4] !== program_ops[10]) begin
        errors++;
        $display("issued ops out of order");
      end
      if (issued_operands[0] !== load_data(9'd0) || issued_operands[3] !== load_data(9'd1) ||
          issued_operands[1] !== '0 || issued_operands[2] !== '0 || issued_operands[4] !== '0) begin
        errors++;
        $display("issued operands %h %h %h %h %h", issued_operands[0], issued_operands[1], issued_operands[2],
                 issued_operands[3], issued_operands[4]);
      end
    end

    $display("%0d edges, %0d issues, %0d loads, %0d stores, %0d answers, %0d branches", edges, issued_ops.size(),
             loads, stores, answers, branches);
    if (errors)
      $display("four_state_tb: FAIL, %0d errors", errors);
    else
      $display("four_state_tb: PASS");
    $finish;
  end

endmodule
