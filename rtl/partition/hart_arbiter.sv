// Round-robin choice of one hart out of four
module hart_arbiter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  output logic [3:0] grant,
  output logic [1:0] grant_hart
);

  logic [1:0] last_hart;
  logic [1:0] start_hart;
  logic [7:0] request_twice;
  logic [3:0] rotated;
  logic [1:0] offset;

  // Rotate so that the hart after the last winner comes first
  assign start_hart = last_hart + 2'd1;
  assign request_twice = {request, request};
  assign rotated = request_twice[{1'b0, start_hart} +: 4];

  always_comb begin
    offset = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (rotated[position]) begin
        offset = 2'(position);
      end
    end
  end

  assign grant_hart = start_hart + offset;

  always_comb begin
    grant = '0;
    grant[grant_hart] = |request;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_hart <= 2'd3;
    end else if (|request) begin
      last_hart <= grant_hart;
    end
  end

endmodule
