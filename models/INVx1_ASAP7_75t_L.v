// Behavioural model of the kit's inverter, for simulation of the RTL.
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = !A;

endmodule
