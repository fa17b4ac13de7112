// Behavioural model of the kit's fakeregfile_32x46 macro, with the pin names of its LEF
module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read returns the old word when it meets a write to the same address
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule
