// Receive queue for one partition's access ops, eight entries shared by its four harts.
// The bus from the partition lands in an input register and enters the lowest free entry a cycle later.
// Each hart's entries form a linked list in arrival order, and the head of every hart is kept in
// registers (valid, one-hot entry and opcode) so that A0 starts its choice from flops. The fields of
// the two picked heads are driven out, zero when this partition has no pick, and every entry that
// leaves returns one credit, with its hart, to the partition.
module access_receive (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            op_valid,
  input  logic [1:0]      op_hart,
  input  logic [3:0]      op_code,
  input  logic [2:0]      op_rd,
  input  logic [2:0]      op_rs,
  input  logic [2:0]      op_func,
  input  logic [4:0]      op_slot,
  input  logic [63:0]     op_payload,
  output logic            op_credit,
  output logic [1:0]      op_credit_hart,
  output logic [3:0]      head_valid,
  output logic [3:0][3:0] head_code,
  input  logic [3:0]      memory_pick,
  input  logic [3:0]      register_pick,
  input  logic [3:0]      take,
  output logic [2:0]      memory_rs,
  output logic [2:0]      memory_func,
  output logic [4:0]      memory_slot,
  output logic [31:0]     memory_immediate,
  output logic [2:0]      register_rd,
  output logic [2:0]      register_rs,
  output logic [2:0]      register_func,
  output logic [63:0]     register_payload
);

  localparam int DEPTH = 8;

  // Input register
  logic        input_valid_q;
  logic [1:0]  input_hart_q;
  logic [3:0]  input_code_q;
  logic [2:0]  input_rd_q;
  logic [2:0]  input_rs_q;
  logic [2:0]  input_func_q;
  logic [4:0]  input_slot_q;
  logic [63:0] input_payload_q;

  // Entries
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0][3:0]  entry_code;
  logic [DEPTH-1:0][2:0]  entry_rd;
  logic [DEPTH-1:0][2:0]  entry_rs;
  logic [DEPTH-1:0][2:0]  entry_func;
  logic [DEPTH-1:0][4:0]  entry_slot;
  logic [DEPTH-1:0][63:0] entry_payload;
  logic [DEPTH-1:0][31:0] entry_immediate;
  logic [DEPTH-1:0][2:0]  next_q;
  logic [DEPTH-1:0]       write_entry;
  logic [2:0]             write_index;
  logic [DEPTH-1:0]       memory_entry;
  logic [DEPTH-1:0]       register_entry;
  logic [DEPTH-1:0]       leave;

  // Hart lists
  logic [3:0]             nonempty_q;
  logic [3:0][DEPTH-1:0]  head_q;
  logic [3:0][2:0]        tail_q;
  logic [3:0][3:0]        head_code_q;
  logic [3:0]             single;
  logic [3:0]             append;
  logic [3:0][2:0]        successor;
  logic [3:0][DEPTH-1:0]  successor_entry;
  logic [3:0][3:0]        successor_code;
  logic [DEPTH-1:0]       head_row;
  logic [DEPTH-1:0]       successor_row;

  // Credits
  logic [3:0]      taken_q;
  logic [3:0][3:0] pending_q;
  logic [3:0][3:0] pending_total;
  logic [3:0]      pending_any;
  logic [1:0]      return_pointer_q;
  logic [1:0]      return_hart;
  logic            credit_q;
  logic [1:0]      credit_hart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_hart_q <= op_hart;
    input_code_q <= op_code;
    input_rd_q <= op_rd;
    input_rs_q <= op_rs;
    input_func_q <= op_func;
    input_slot_q <= op_slot;
    input_payload_q <= op_payload;
  end

  // Lowest free entry, which the credits guarantee whenever the input register holds an op
  always_comb begin
    write_entry = '0;
    write_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        write_entry = '0;
        write_entry[i] = input_valid_q;
        write_index = 3'(i);
      end
    end
  end

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  code_q;
    logic [2:0]  rd_q;
    logic [2:0]  rs_q;
    logic [2:0]  func_q;
    logic [4:0]  slot_q;
    logic [63:0] payload_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_entry[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      code_q <= input_code_q;
      rd_q <= input_rd_q;
      rs_q <= input_rs_q;
      func_q <= input_func_q;
      slot_q <= input_slot_q;
      payload_q <= input_payload_q;
    end

    assign entry_code[i] = code_q;
    assign entry_rd[i] = rd_q;
    assign entry_rs[i] = rs_q;
    assign entry_func[i] = func_q;
    assign entry_slot[i] = slot_q;
    assign entry_payload[i] = payload_q;
    assign entry_immediate[i] = payload_q[31:0];
  end

  // Entry after each hart's head, prepared before the take arrives
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      head_row = head_q[h];
      successor[h] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (head_row[i]) begin
          successor[h] = successor[h] | next_q[i];
        end
      end
      successor_row = '0;
      successor_row[successor[h]] = 1'b1;
      successor_entry[h] = successor_row;
      successor_code[h] = entry_code[successor[h]];
      single[h] = head_row[tail_q[h]];
      append[h] = input_valid_q && input_hart_q == 2'(h);
    end
  end

  // Hart lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_q <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (append[h]) begin
          nonempty_q[h] <= 1'b1;
        end else if (take[h] && single[h]) begin
          nonempty_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (take[h] && !single[h]) begin
        head_q[h] <= successor_entry[h];
        head_code_q[h] <= successor_code[h];
      end else if (append[h] && (!nonempty_q[h] || take[h])) begin
        head_q[h] <= write_entry;
        head_code_q[h] <= input_code_q;
      end
      if (append[h]) begin
        tail_q[h] <= write_index;
      end
    end
  end

  // The tail's link is written even when that entry leaves now, where it is never read
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (append[h] && nonempty_q[h]) begin
        next_q[tail_q[h]] <= write_index;
      end
    end
  end

  assign head_valid = nonempty_q;
  assign head_code = head_code_q;

  // Picked heads
  always_comb begin
    memory_entry = '0;
    register_entry = '0;
    leave = '0;
    for (int h = 0; h < 4; h++) begin
      memory_entry = memory_entry | (head_q[h] & {DEPTH{memory_pick[h]}});
      register_entry = register_entry | (head_q[h] & {DEPTH{register_pick[h]}});
      leave = leave | (head_q[h] & {DEPTH{take[h]}});
    end
  end

  always_comb begin
    memory_rs = '0;
    memory_func = '0;
    memory_slot = '0;
    memory_immediate = '0;
    register_rd = '0;
    register_rs = '0;
    register_func = '0;
    register_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (memory_entry[i]) begin
        memory_rs = memory_rs | entry_rs[i];
        memory_func = memory_func | entry_func[i];
        memory_slot = memory_slot | entry_slot[i];
        memory_immediate = memory_immediate | entry_immediate[i];
      end
      if (register_entry[i]) begin
        register_rd = register_rd | entry_rd[i];
        register_rs = register_rs | entry_rs[i];
        register_func = register_func | entry_func[i];
        register_payload = register_payload | entry_payload[i];
      end
    end
  end

  // Dequeue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~leave) | write_entry;
    end
  end

  // Credit return
  // Two entries can leave in one cycle but the partition takes one credit a cycle, so the surplus waits
  // in a count for each hart and the harts take turns. The takes are registered first to keep the A2
  // hold off this path.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pending_total[h] = pending_q[h] + 4'(taken_q[h]);
      pending_any[h] = pending_total[h] != '0;
    end
    return_hart = return_pointer_q;
    for (int k = 3; k >= 0; k--) begin
      if (pending_any[return_pointer_q + 2'(k)]) begin
        return_hart = return_pointer_q + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      pending_q <= '0;
      return_pointer_q <= '0;
      credit_q <= 1'b0;
    end else begin
      taken_q <= take;
      credit_q <= |pending_any;
      for (int h = 0; h < 4; h++) begin
        pending_q[h] <= pending_total[h] - 4'(|pending_any && return_hart == 2'(h));
      end
      if (|pending_any) begin
        return_pointer_q <= return_hart + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|pending_any) begin
      credit_hart_q <= return_hart;
    end
  end

  assign op_credit = credit_q;
  assign op_credit_hart = credit_hart_q;

endmodule
