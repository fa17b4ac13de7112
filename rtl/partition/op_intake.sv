// Port register for the two operation slots from the core
module op_intake (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       core_op_valid,
  input  logic [95:0]      core_op_data,
  output logic [1:0]       slot_valid,
  output logic [1:0][47:0] slot_op
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= core_op_valid;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [47:0] stored;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (core_op_valid[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= core_op_data[48*slot +: 48];
    end

    assign slot_op[slot] = stored;
  end

endmodule
