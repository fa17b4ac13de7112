// Issues one execute op a cycle to the lanes, round robin over the harts whose head op may go.
// The op is chosen and the load-data macro read in the first stage, the macro's data arrives in the
// second, and the op with its operand then enters a two-entry skid buffer whose first entry is the
// port register. The second stage holds, with the macro output unchanged, while the skid entry is full.
module exec_issue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][44:0] head_op,
  input  logic [3:0][1:0]  head_kind,
  output logic [3:0]       pop,
  input  logic [3:0]       load_filled,
  output logic [3:0]       load_pop,
  input  logic [127:0]     load_data,
  input  logic [3:0]       store_credit,
  output logic [3:0]       store_consume,
  input  logic [3:0]       value_free,
  output logic [3:0]       value_reserve,
  output logic             core_issue_valid,
  output logic [47:0]      core_issue_op,
  output logic [127:0]     core_issue_operand,
  input  logic             core_issue_ready
);

  localparam logic [1:0] KIND_PLAIN = 2'd0;
  localparam logic [1:0] KIND_LOAD_USE = 2'd1;
  localparam logic [1:0] KIND_STORE_DATA = 2'd2;
  localparam logic [1:0] KIND_VALUE = 2'd3;

  logic read_valid;
  logic skid_valid;
  logic issue_open;

  // Issue conditions
  logic [3:0] is_load_use;
  logic [3:0] is_store_data;
  logic [3:0] is_value;
  logic [3:0] issuable;

  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic [1:0] kind;

    assign kind = head_kind[hart];
    assign is_load_use[hart] = (kind == KIND_LOAD_USE);
    assign is_store_data[hart] = (kind == KIND_STORE_DATA);
    assign is_value[hart] = (kind == KIND_VALUE);
    assign issuable[hart] = head_valid[hart]
                          && ((kind == KIND_PLAIN)
                           || (is_load_use[hart] && load_filled[hart])
                           || (is_store_data[hart] && store_credit[hart])
                           || (is_value[hart] && value_free[hart]));
  end

  // Hart choice
  logic [3:0] grant;
  logic [1:0] grant_hart;
  logic       issue;

  assign issue_open = !read_valid || !skid_valid;

  hart_arbiter u_arbiter (
    .clk       (clk),
    .reset_n   (reset_n),
    .request   (issuable & {4{issue_open}}),
    .grant     (grant),
    .grant_hart(grant_hart)
  );

  assign issue = |grant;
  assign pop = grant;
  assign load_pop = grant & is_load_use;
  assign store_consume = grant & is_store_data;
  assign value_reserve = grant & is_value;

  // Read stage
  logic        read_load_use;
  logic [47:0] read_op;
  logic        read_clk;
  logic        read_moves;

  assign read_moves = read_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue || (read_valid && skid_valid);
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_load_use <= is_load_use[grant_hart];
    read_op <= {1'b0, grant_hart, head_op[grant_hart]};
  end

  // Skid buffer
  logic [175:0] read_entry;
  logic [175:0] skid_entry;
  logic         skid_clk;
  logic         port_clk;
  logic         port_load;
  logic         skid_load;

  assign read_entry = {read_op, load_data & {128{read_load_use}}};
  assign port_load = (!core_issue_valid || core_issue_ready) && (skid_valid || read_moves);
  assign skid_load = read_moves && core_issue_valid && !core_issue_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_issue_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      core_issue_valid <= skid_valid || read_moves || (core_issue_valid && !core_issue_ready);
      skid_valid <= (skid_valid && !core_issue_ready) || skid_load;
    end
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= read_entry;
  end

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {core_issue_op, core_issue_operand} <= skid_valid ? skid_entry : read_entry;
  end

endmodule
