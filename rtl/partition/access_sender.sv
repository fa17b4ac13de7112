// Sends one access op a cycle to the access unit, round robin over the harts whose head op can go.
// We count each hart's ops in the unit's receive queue, and a hart may send while it has fewer than
// HART_LIMIT there and the queue as a whole is not full. A load also takes the next load-data slot
// of its hart, and a receive op waits until its hart's holding register is full and carries the value.
module access_sender #(
  parameter int RECEIVE_DEPTH = 8,
  parameter int HART_LIMIT = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][44:0] head_op,
  input  logic [3:0][3:0]  head_opcode,
  output logic [3:0]       pop,
  input  logic [3:0]       slot_available,
  input  logic [3:0][4:0]  allocation_slot,
  output logic [3:0]       allocate,
  input  logic [3:0]       value_full,
  input  logic [3:0][63:0] value_data,
  output logic [3:0]       release_value,
  input  logic             unit_op_credit,
  input  logic [1:0]       unit_op_credit_hart,
  output logic             unit_op_valid,
  output logic [1:0]       unit_op_hart,
  output logic [3:0]       unit_op_code,
  output logic [2:0]       unit_op_rd,
  output logic [2:0]       unit_op_rs,
  output logic [2:0]       unit_op_func,
  output logic [4:0]       unit_op_slot,
  output logic [63:0]      unit_op_payload
);

  localparam int TOTAL_WIDTH = $clog2(RECEIVE_DEPTH + 1);
  localparam int HART_WIDTH = $clog2(HART_LIMIT + 1);
  localparam logic [TOTAL_WIDTH-1:0] TOTAL_FULL = TOTAL_WIDTH'(RECEIVE_DEPTH);
  localparam logic [HART_WIDTH-1:0] HART_FULL = HART_WIDTH'(HART_LIMIT);
  localparam logic [3:0] OPCODE_LOAD = 4'd0;
  localparam logic [3:0] OPCODE_LOAD_POST = 4'd1;
  localparam logic [3:0] OPCODE_RECV = 4'd6;

  logic [3:0] grant;
  logic [1:0] grant_hart;
  logic       send;

  // Credit port register
  logic       credit_return;
  logic [1:0] credit_return_hart;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= unit_op_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_return_hart <= unit_op_credit_hart;
  end

  // Ops in the receive queue
  logic [TOTAL_WIDTH-1:0] total_count;
  logic                   total_below_after_send;
  logic                   total_below_after_idle;
  logic                   total_below;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_count <= '0;
    end else begin
      total_count <= total_count + TOTAL_WIDTH'(send) - TOTAL_WIDTH'(credit_return);
    end
  end

  assign total_below_after_send = credit_return ? (total_count < TOTAL_FULL) : (total_count < TOTAL_FULL - 1'b1);
  assign total_below_after_idle = credit_return || (total_count < TOTAL_FULL);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_below <= 1'b1;
    end else begin
      total_below <= send ? total_below_after_send : total_below_after_idle;
    end
  end

  // Per-hart counts and send permission
  // The below-limit bits are registered with this cycle's send and credit applied, so no counter
  // compare sits in front of the arbiter. A credit in the port register opens its hart in the same
  // cycle. With the access unit's four-cycle credit turnaround an entry then comes back six cycles
  // after its send, just enough for one hart to send every cycle from its six entries.
  logic [3:0] may_send;

  for (genvar hart = 0; hart < 4; hart++) begin : g_count
    logic                  hart_credit;
    logic [HART_WIDTH-1:0] hart_count;
    logic                  hart_below_after_send;
    logic                  hart_below_after_idle;
    logic                  hart_below;

    assign hart_credit = credit_return && (credit_return_hart == 2'(hart));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hart_count <= '0;
      end else begin
        hart_count <= hart_count + HART_WIDTH'(grant[hart]) - HART_WIDTH'(hart_credit);
      end
    end

    assign hart_below_after_send = hart_credit ? (hart_count < HART_FULL) : (hart_count < HART_FULL - 1'b1);
    assign hart_below_after_idle = hart_credit || (hart_count < HART_FULL);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hart_below <= 1'b1;
      end else begin
        hart_below <= grant[hart] ? hart_below_after_send : hart_below_after_idle;
      end
    end

    assign may_send[hart] = (hart_below || hart_credit) && (total_below || credit_return);
  end

  // Sendable heads
  logic [3:0] is_load;
  logic [3:0] is_receive;
  logic [3:0] sendable;

  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic [3:0] opcode;

    assign opcode = head_opcode[hart];
    assign is_load[hart] = (opcode == OPCODE_LOAD) || (opcode == OPCODE_LOAD_POST);
    assign is_receive[hart] = (opcode == OPCODE_RECV);
    assign sendable[hart] = head_valid[hart]
                          && (!is_load[hart] || slot_available[hart])
                          && (!is_receive[hart] || value_full[hart]);
  end

  hart_arbiter u_arbiter (
    .clk       (clk),
    .reset_n   (reset_n),
    .request   (sendable & may_send),
    .grant     (grant),
    .grant_hart(grant_hart)
  );

  assign send = |grant;
  assign pop = grant;
  assign allocate = grant & is_load;
  assign release_value = grant & is_receive;

  // Op bus fields
  logic [44:0] selected_op;
  logic [4:0]  selected_slot;
  logic [63:0] selected_payload;

  assign selected_op = head_op[grant_hart];
  assign selected_slot = is_load[grant_hart] ? allocation_slot[grant_hart] : 5'd0;
  assign selected_payload = is_receive[grant_hart] ? value_data[grant_hart]
                                                   : {{32{selected_op[31]}}, selected_op[31:0]};

  // Op bus output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_op_valid <= 1'b0;
    end else begin
      unit_op_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    unit_op_hart <= grant_hart;
    unit_op_code <= selected_op[44:41];
    unit_op_rd <= selected_op[40:38];
    unit_op_rs <= selected_op[37:35];
    unit_op_func <= selected_op[34:32];
    unit_op_slot <= selected_slot;
    unit_op_payload <= selected_payload;
  end

endmodule
