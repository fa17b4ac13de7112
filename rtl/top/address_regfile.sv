// Address registers of the sixteen harts in two copies written together, one read port each.
// The read address is presented in A0 and the data is used in A1. A read on the edge of a write to the
// same register returns the old word, so that case is detected in A0 and the written value is kept
// beside the read data. Both are held while a port is not read, for an op that stalls in A1.
module address_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_a_enable,
  input  logic [6:0]  read_a_address,
  output logic [63:0] read_a_data,
  input  logic        read_b_enable,
  input  logic [6:0]  read_b_address,
  output logic [63:0] read_b_data
);

  logic [63:0] copy_a_data;
  logic [63:0] copy_b_data;
  logic        bypass_a_q;
  logic        bypass_b_q;
  logic [63:0] bypass_a_data_q;
  logic [63:0] bypass_b_data_q;
  logic        bypass_a_clk;
  logic        bypass_b_clk;

  // Copy A for the memory op
  regfile_128x64 u_copy_a (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_a_enable),
    .read_address (read_a_address),
    .read_data    (copy_a_data)
  );

  // Copy B for the register op
  regfile_128x64 u_copy_b (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_b_enable),
    .read_address (read_b_address),
    .read_data    (copy_b_data)
  );

  // Bypass of the write on the read edge
  always_ff @(posedge clk) begin
    if (read_a_enable) begin
      bypass_a_q <= write_enable && write_address == read_a_address;
    end
    if (read_b_enable) begin
      bypass_b_q <= write_enable && write_address == read_b_address;
    end
  end

  clock_gate u_bypass_a_gate (
    .clk        (clk),
    .enable     (read_a_enable),
    .test_enable(scan_en),
    .gated_clk  (bypass_a_clk)
  );

  clock_gate u_bypass_b_gate (
    .clk        (clk),
    .enable     (read_b_enable),
    .test_enable(scan_en),
    .gated_clk  (bypass_b_clk)
  );

  always_ff @(posedge bypass_a_clk) begin
    bypass_a_data_q <= write_data;
  end

  always_ff @(posedge bypass_b_clk) begin
    bypass_b_data_q <= write_data;
  end

  assign read_a_data = bypass_a_q ? bypass_a_data_q : copy_a_data;
  assign read_b_data = bypass_b_q ? bypass_b_data_q : copy_b_data;

endmodule
