// Behavioural model of the kit's AO22x2_ASAP7_75t_L cell
module AO22x2_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
