// Execute queues of the four harts, fed from both intake slots
module exec_queue #(
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       slot_valid,
  input  logic [1:0][47:0] slot_op,
  input  logic [3:0]       pop,
  output logic [3:0]       head_valid,
  output logic [3:0][44:0] head_op,
  output logic [3:0][1:0]  head_tag,
  output logic [3:0]       op_ready
);

  logic [1:0][44:0] slot_payload;

  assign slot_payload[0] = slot_op[0][44:0];
  assign slot_payload[1] = slot_op[1][44:0];

  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic [1:0] push;

    // Strand 0 of this hart
    for (genvar slot = 0; slot < 2; slot++) begin : g_steer
      assign push[slot] = slot_valid[slot] && !slot_op[slot][47] && (slot_op[slot][46:45] == 2'(hart));
    end

    hart_queue #(
      .DEPTH    (DEPTH),
      .WIDTH    (45),
      .TAG_WIDTH(2)
    ) u_queue (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (slot_payload),
      .pop       (pop[hart]),
      .head_valid(head_valid[hart]),
      .head_data (head_op[hart]),
      .head_tag  (head_tag[hart]),
      .op_ready  (op_ready[hart])
    );
  end

endmodule
