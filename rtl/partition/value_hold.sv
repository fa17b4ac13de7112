// Holding register of each hart for the value that its next receive op carries.
// A value-producing op reserves the free register when it issues, the lanes' value fills it,
// and the receive op empties it when it leaves for the access unit.
module value_hold (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             core_value_valid,
  input  logic [1:0]       core_value_hart,
  input  logic [63:0]      core_value_data,
  input  logic [3:0]       reserve,
  input  logic [3:0]       release_value,
  output logic [3:0]       value_free,
  output logic [3:0]       value_full,
  output logic [3:0][63:0] value_data
);

  // Value port register
  logic        arrival_valid;
  logic [1:0]  arrival_hart;
  logic [63:0] arrival_data;
  logic        arrival_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= core_value_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_hart <= core_value_hart;
  end

  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (core_value_valid),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= core_value_data;
  end

  // Holding registers
  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic arrive;
    logic reserved;
    logic full;
    logic        hold_clk;
    logic [63:0] stored;

    assign arrive = arrival_valid && (arrival_hart == 2'(hart));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reserved <= 1'b0;
        full <= 1'b0;
      end else if (arrive) begin
        reserved <= 1'b0;
        full <= 1'b1;
      end else begin
        if (reserve[hart]) begin
          reserved <= 1'b1;
        end
        if (release_value[hart]) begin
          full <= 1'b0;
        end
      end
    end

    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (arrive),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      stored <= arrival_data;
    end

    assign value_data[hart] = stored;

    assign value_free[hart] = !reserved && !full;
    assign value_full[hart] = full;
  end

endmodule
