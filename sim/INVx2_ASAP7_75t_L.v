// Behavioural model of the kit's INVx2_ASAP7_75t_L cell
module INVx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
