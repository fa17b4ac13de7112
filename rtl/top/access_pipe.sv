// Access pipeline shared by the sixteen harts. A0 picks a memory op and a register op and reads their
// source registers, A1 computes addresses and results and writes the register file, and A2 checks each
// memory op against the store buffer entries of its hart. A load with no match and nothing of its hart
// waiting takes the request register at once, and other memory ops go to the wait buffer. The memory
// path holds from A0 to A2 when such a load cannot take the request register or the wait buffer is full,
// while register ops keep flowing through A0 and A1.
module access_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Hart heads from the receive queues
  input  logic [15:0]      head_valid,
  input  logic [15:0][3:0] head_code,
  output logic [15:0]      memory_pick,
  output logic [15:0]      register_pick,
  output logic [15:0]      take,

  // Fields of the picked heads, zero from partitions without a pick
  input  logic [3:0][2:0]  memory_rs,
  input  logic [3:0][2:0]  memory_func,
  input  logic [3:0][4:0]  memory_slot,
  input  logic [3:0][31:0] memory_immediate,
  input  logic [3:0][2:0]  register_rd,
  input  logic [3:0][2:0]  register_rs,
  input  logic [3:0][2:0]  register_func,
  input  logic [3:0][63:0] register_payload,

  // Configuration write to an address register
  input  logic             register_write_valid,
  input  logic [6:0]       register_write_index,
  input  logic [63:0]      register_write_data,

  // Branch outcomes
  output logic [3:0]       branch_valid,
  output logic [1:0]       branch_hart,
  output logic             branch_taken,

  // Store buffer
  output logic [3:0]       check_hart,
  output logic [35:0]      check_line,
  input  logic [23:0]      check_match,
  input  logic             free_valid,
  input  logic [4:0]       free_index,
  output logic             alloc_valid,
  output logic [3:0]       alloc_hart,
  output logic [35:0]      alloc_line,
  output logic [15:0]      alloc_mask,
  output logic [23:0]      waited_on,
  input  logic             drain_valid,
  input  logic             drain_urgent,
  output logic             drain_grant,
  input  logic [23:0]      freed,

  // Request register
  input  logic             request_free,
  input  logic             answer_valid,
  output logic             answer_grant,
  output logic             load_grant,
  output logic [8:0]       load_tag,
  output logic [35:0]      load_line,
  output logic             wait_entry
);

  localparam logic [3:0] ALU = 4'd4;
  localparam logic [3:0] BRANCH = 4'd5;
  localparam logic [3:0] RECV = 4'd6;

  // A0
  logic        memory_valid;
  logic [3:0]  memory_hart;
  logic        register_valid;
  logic [3:0]  register_hart;
  logic        memory_advance;
  logic        register_advance;
  logic        memory_store;
  logic        memory_post;
  logic [3:0]  register_code;
  logic [2:0]  pick_memory_rs;
  logic [2:0]  pick_memory_func;
  logic [4:0]  pick_memory_slot;
  logic [31:0] pick_memory_immediate;
  logic [2:0]  pick_register_rd;
  logic [2:0]  pick_register_rs;
  logic [2:0]  pick_register_func;
  logic [63:0] pick_register_payload;
  logic        hold;

  // A1, memory slot
  logic        m1_valid_q;
  logic        m1_first_q;
  logic [3:0]  m1_hart_q;
  logic        m1_store_q;
  logic        m1_post_q;
  logic [2:0]  m1_size_q;
  logic [4:0]  m1_slot_q;
  logic [2:0]  m1_rs_q;
  logic [31:0] m1_immediate_q;
  logic        m1_clk;
  logic [63:0] m1_operand;
  logic [63:0] m1_sum;
  logic [39:0] m1_address;

  // A1, register slot
  logic        w1_valid_q;
  logic [3:0]  w1_hart_q;
  logic [3:0]  w1_code_q;
  logic [2:0]  w1_rd_q;
  logic [2:0]  w1_func_q;
  logic [63:0] w1_payload_q;
  logic        w1_clk;
  logic [63:0] w1_operand;
  logic [63:0] alu_result;
  logic        branch_equal;
  logic        branch_less_signed;
  logic        branch_less_unsigned;
  logic        w1_taken;

  // A1, configuration write
  logic        c1_valid_q;
  logic [6:0]  c1_index_q;
  logic [63:0] c1_data_q;
  logic        c1_clk;

  // Register write port
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic [3:0]  branch_valid_q;
  logic [1:0]  branch_hart_q;
  logic        branch_taken_q;

  // A2
  logic        a2_valid_q;
  logic [3:0]  a2_hart_q;
  logic        a2_store_q;
  logic [2:0]  a2_size_q;
  logic [4:0]  a2_slot_q;
  logic [39:0] a2_address_q;
  logic        a2_clk;
  logic [15:0] a2_mask;
  logic        a2_match;
  logic        a2_older_waiting;
  logic        a2_load_ready;
  logic        a2_load_direct;
  logic        a2_store_direct;
  logic        a2_to_wait;
  logic        a2_load_grant;
  logic [23:0] new_entry_bit;
  logic [23:0] enter_match;

  // Wait buffer
  logic        wait_full;
  logic [15:0] hart_waiting;
  logic        wait_load_valid;
  logic [3:0]  wait_load_hart;
  logic [4:0]  wait_load_slot;
  logic [35:0] wait_load_line;
  logic        wait_load_leave;
  logic        wait_store_valid;
  logic [3:0]  wait_store_hart;
  logic [35:0] wait_store_line;
  logic [15:0] wait_store_mask;
  logic        wait_store_leave;
  logic        wait_enter;

  // Request register arbitration
  logic        request_open;
  logic        drain_first;
  logic        load_slot_open;
  logic        store_hold;
  logic        load_hold;
  logic        hold_on_match;
  logic        hold_on_clear;
  logic        drain_on_match;
  logic        drain_on_clear;

  // A0 pick
  access_select u_select (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_code           (head_code),
    .config_write_pending(register_write_valid),
    .hart_waiting        (hart_waiting),
    .hold                (hold),
    .memory_valid        (memory_valid),
    .memory_hart         (memory_hart),
    .memory_store        (memory_store),
    .memory_post         (memory_post),
    .register_valid      (register_valid),
    .register_hart       (register_hart),
    .register_code       (register_code),
    .memory_pick         (memory_pick),
    .register_pick       (register_pick),
    .take                (take)
  );

  assign memory_advance = memory_valid && !hold;
  assign register_advance = register_valid;

  always_comb begin
    pick_memory_rs = '0;
    pick_memory_func = '0;
    pick_memory_slot = '0;
    pick_memory_immediate = '0;
    pick_register_rd = '0;
    pick_register_rs = '0;
    pick_register_func = '0;
    pick_register_payload = '0;
    for (int p = 0; p < 4; p++) begin
      pick_memory_rs = pick_memory_rs | memory_rs[p];
      pick_memory_func = pick_memory_func | memory_func[p];
      pick_memory_slot = pick_memory_slot | memory_slot[p];
      pick_memory_immediate = pick_memory_immediate | memory_immediate[p];
      pick_register_rd = pick_register_rd | register_rd[p];
      pick_register_rs = pick_register_rs | register_rs[p];
      pick_register_func = pick_register_func | register_func[p];
      pick_register_payload = pick_register_payload | register_payload[p];
    end
  end

  // Address registers, read in A0 and written at the end of A1
  address_regfile u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_a_enable (memory_advance),
    .read_a_address({memory_hart, pick_memory_rs}),
    .read_a_data   (m1_operand),
    .read_b_enable (register_advance && (register_code == ALU || register_code == BRANCH)),
    .read_b_address({register_hart, pick_register_rs}),
    .read_b_data   (w1_operand)
  );

  // A1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
      m1_first_q <= 1'b0;
      w1_valid_q <= 1'b0;
      c1_valid_q <= 1'b0;
    end else begin
      if (!hold) begin
        m1_valid_q <= memory_advance;
      end
      m1_first_q <= memory_advance;
      w1_valid_q <= register_advance;
      c1_valid_q <= register_write_valid;
    end
  end

  clock_gate u_m1_gate (
    .clk        (clk),
    .enable     (memory_advance),
    .test_enable(scan_en),
    .gated_clk  (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_hart_q <= memory_hart;
    m1_store_q <= memory_store;
    m1_post_q <= memory_post;
    m1_size_q <= pick_memory_func;
    m1_slot_q <= pick_memory_slot;
    m1_rs_q <= pick_memory_rs;
    m1_immediate_q <= pick_memory_immediate;
  end

  clock_gate u_w1_gate (
    .clk        (clk),
    .enable     (register_advance),
    .test_enable(scan_en),
    .gated_clk  (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_hart_q <= register_hart;
    w1_code_q <= register_code;
    w1_rd_q <= pick_register_rd;
    w1_func_q <= pick_register_func;
    w1_payload_q <= pick_register_payload;
  end

  clock_gate u_c1_gate (
    .clk        (clk),
    .enable     (register_write_valid),
    .test_enable(scan_en),
    .gated_clk  (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_index_q <= register_write_index;
    c1_data_q <= register_write_data;
  end

  // A1 address, with one adder for both the offset address and the post-increment value
  assign m1_sum = m1_operand + {{32{m1_immediate_q[31]}}, m1_immediate_q};
  assign m1_address = m1_post_q ? m1_operand[39:0] : m1_sum[39:0];

  // A1 register op
  always_comb begin
    case (w1_func_q)
      3'd0: alu_result = w1_operand + w1_payload_q;
      3'd1: alu_result = w1_operand & w1_payload_q;
      3'd2: alu_result = w1_operand | w1_payload_q;
      3'd3: alu_result = w1_operand ^ w1_payload_q;
      3'd4: alu_result = w1_operand << w1_payload_q[5:0];
      3'd5: alu_result = w1_operand >> w1_payload_q[5:0];
      3'd6: alu_result = {w1_payload_q[31:0], w1_operand[31:0]};
      default: alu_result = w1_payload_q;
    endcase
  end

  assign branch_equal = w1_operand == w1_payload_q;
  assign branch_less_signed = $signed(w1_operand) < $signed(w1_payload_q);
  assign branch_less_unsigned = w1_operand < w1_payload_q;

  always_comb begin
    case (w1_func_q)
      3'd0: w1_taken = branch_equal;
      3'd1: w1_taken = !branch_equal;
      3'd2: w1_taken = branch_less_signed;
      3'd3: w1_taken = !branch_less_signed;
      3'd4: w1_taken = branch_less_unsigned;
      3'd5: w1_taken = !branch_less_unsigned;
      3'd6: w1_taken = 1'b0;
      default: w1_taken = 1'b1;
    endcase
  end

  // Register write port, configuration first
  // A post-increment writes its base only in its first A1 cycle, even when the hold keeps it there, so
  // later ops of its hart read the new base and the register ops that pass it meanwhile find the port
  // free. A0 settles the port for that cycle, so one source at most is valid.
  always_comb begin
    write_enable = 1'b1;
    if (c1_valid_q) begin
      write_address = c1_index_q;
      write_data = c1_data_q;
    end else if (w1_valid_q && w1_code_q == ALU) begin
      write_address = {w1_hart_q, w1_rd_q};
      write_data = alu_result;
    end else if (w1_valid_q && w1_code_q == RECV) begin
      write_address = {w1_hart_q, w1_rd_q};
      write_data = w1_payload_q;
    end else begin
      write_enable = m1_first_q && m1_post_q;
      write_address = {m1_hart_q, m1_rs_q};
      write_data = m1_sum;
    end
  end

  // Branch outcome to the op's partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        branch_valid_q[p] <= w1_valid_q && w1_code_q == BRANCH && w1_hart_q[3:2] == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid_q && w1_code_q == BRANCH) begin
      branch_hart_q <= w1_hart_q[1:0];
      branch_taken_q <= w1_taken;
    end
  end

  assign branch_valid = branch_valid_q;
  assign branch_hart = branch_hart_q;
  assign branch_taken = branch_taken_q;

  // A2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid_q <= 1'b0;
    end else if (!hold) begin
      a2_valid_q <= m1_valid_q;
    end
  end

  clock_gate u_a2_gate (
    .clk        (clk),
    .enable     (m1_valid_q && !hold),
    .test_enable(scan_en),
    .gated_clk  (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_hart_q <= m1_hart_q;
    a2_store_q <= m1_store_q;
    a2_size_q <= m1_size_q;
    a2_slot_q <= m1_slot_q;
    a2_address_q <= m1_address;
  end

  // Store byte mask, the size aligned down within the line
  always_comb begin
    case (a2_size_q)
      3'd0: a2_mask = 16'h0001 << a2_address_q[3:0];
      3'd1: a2_mask = 16'h0003 << {a2_address_q[3:1], 1'b0};
      3'd2: a2_mask = 16'h000F << {a2_address_q[3:2], 2'b00};
      3'd3: a2_mask = 16'h00FF << {a2_address_q[3], 3'b000};
      default: a2_mask = 16'hFFFF;
    endcase
  end

  // A2 store check
  assign check_hart = a2_hart_q;
  assign check_line = a2_address_q[39:4];
  assign a2_match = |check_match;
  assign a2_older_waiting = hart_waiting[a2_hart_q];

  assign wait_store_leave = wait_store_valid && free_valid;
  assign a2_load_ready = a2_valid_q && !a2_store_q && !a2_older_waiting;
  assign a2_store_direct = a2_valid_q && a2_store_q && !a2_older_waiting && free_valid && !wait_store_leave;

  // Request register: answer, urgent drain, waiting load, load in A2, other drain
  assign answer_grant = request_free && answer_valid;
  assign request_open = request_free && !answer_valid;
  assign drain_first = drain_valid && drain_urgent;
  assign wait_load_leave = request_open && !drain_first && wait_load_valid;
  assign load_slot_open = request_open && !drain_first && !wait_load_valid;

  // The store check settles last in A2, so every decision is formed for both of its outcomes first
  assign store_hold = !a2_store_direct && wait_full;
  assign load_hold = a2_older_waiting ? wait_full : !load_slot_open;
  assign hold_on_match = a2_valid_q && (a2_store_q ? store_hold : wait_full);
  assign hold_on_clear = a2_valid_q && (a2_store_q ? store_hold : load_hold);
  assign hold = a2_match ? hold_on_match : hold_on_clear;

  assign a2_load_direct = a2_load_ready && !a2_match;
  assign a2_load_grant = a2_load_direct && load_slot_open;
  assign a2_to_wait = a2_valid_q && !a2_load_direct && !a2_store_direct;

  assign drain_on_match = request_open && drain_valid && (drain_urgent || !wait_load_valid);
  assign drain_on_clear = request_open && drain_valid && (drain_urgent || (!wait_load_valid && !a2_load_ready));
  assign drain_grant = a2_match ? drain_on_match : drain_on_clear;

  assign load_grant = wait_load_leave || a2_load_grant;
  assign load_tag = wait_load_leave ? {wait_load_hart, wait_load_slot} : {a2_hart_q, a2_slot_q};
  assign load_line = wait_load_leave ? wait_load_line : a2_address_q[39:4];

  // Store-buffer allocation, a waiting store first
  assign alloc_valid = wait_store_leave || a2_store_direct;
  assign alloc_hart = wait_store_leave ? wait_store_hart : a2_hart_q;
  assign alloc_line = wait_store_leave ? wait_store_line : a2_address_q[39:4];
  assign alloc_mask = wait_store_leave ? wait_store_mask : a2_mask;

  // Entries a load entering the wait buffer must see drain, including the one a waiting store takes now
  always_comb begin
    new_entry_bit = '0;
    if (wait_store_leave && wait_store_hart == a2_hart_q && wait_store_line == a2_address_q[39:4]) begin
      new_entry_bit[free_index] = 1'b1;
    end
  end

  assign enter_match = a2_store_q ? '0 : (check_match & ~freed) | new_entry_bit;
  assign wait_enter = a2_to_wait && !wait_full;
  assign wait_entry = wait_enter;

  wait_buffer u_wait (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enter_valid (wait_enter),
    .enter_hart  (a2_hart_q),
    .enter_store (a2_store_q),
    .enter_slot  (a2_slot_q),
    .enter_line  (a2_address_q[39:4]),
    .enter_mask  (a2_mask),
    .enter_match (enter_match),
    .full        (wait_full),
    .hart_waiting(hart_waiting),
    .waited_on   (waited_on),
    .load_valid  (wait_load_valid),
    .load_hart   (wait_load_hart),
    .load_slot   (wait_load_slot),
    .load_line   (wait_load_line),
    .load_leave  (wait_load_leave),
    .store_valid (wait_store_valid),
    .store_hart  (wait_store_hart),
    .store_line  (wait_store_line),
    .store_mask  (wait_store_mask),
    .store_leave (wait_store_leave),
    .store_index (free_index),
    .freed       (freed)
  );

endmodule
