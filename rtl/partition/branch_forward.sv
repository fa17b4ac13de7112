// Branch outcomes from the access unit to the core, registered at both edges of the partition
module branch_forward (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       unit_branch_valid,
  input  logic [1:0] unit_branch_hart,
  input  logic       unit_branch_taken,
  output logic       core_branch_valid,
  output logic [1:0] core_branch_hart,
  output logic       core_branch_taken
);

  logic       branch_valid;
  logic [1:0] branch_hart;
  logic       branch_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      branch_valid <= 1'b0;
      core_branch_valid <= 1'b0;
    end else begin
      branch_valid <= unit_branch_valid;
      core_branch_valid <= branch_valid;
    end
  end

  always_ff @(posedge clk) begin
    branch_hart <= unit_branch_hart;
    branch_taken <= unit_branch_taken;
    if (branch_valid) begin
      core_branch_hart <= branch_hart;
      core_branch_taken <= branch_taken;
    end
  end

endmodule
