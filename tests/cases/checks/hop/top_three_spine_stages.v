module slp_top (clk, product);
  input clk;
  output [1:0] product;
  wire [1:0] x_out, e_out, x_spine, e_spine, e_early, e_middle;

  // SPINE REGISTERS, the e slice of u_part1 three deep
  DFFHQNx1_ASAP7_75t_L \u_spine0.x_reg (.CLK(clk), .D(x_out[0]), .QN(x_spine[0]));
  DFFHQNx1_ASAP7_75t_L \u_spine0.e_reg (.CLK(clk), .D(e_out[0]), .QN(e_spine[0]));
  DFFHQNx1_ASAP7_75t_L \u_spine1.x_reg (.CLK(clk), .D(x_out[1]), .QN(x_spine[1]));
  DFFHQNx1_ASAP7_75t_L \u_spine1.e_early_reg (.CLK(clk), .D(e_out[1]), .QN(e_early[1]));
  DFFHQNx1_ASAP7_75t_L \u_spine1.e_middle_reg (.CLK(clk), .D(e_early[1]), .QN(e_middle[1]));
  DFFHQNx1_ASAP7_75t_L \u_spine1.e_reg (.CLK(clk), .D(e_middle[1]), .QN(e_spine[1]));

  // PARTITIONS
  slp_part u_part0 (.clk(clk), .spine_x_in(x_spine), .spine_e_in(e_spine), .spine_x_out(x_out[0]),
    .spine_e_out(e_out[0]), .product(product[0]));
  slp_part u_part1 (.clk(clk), .spine_x_in(x_spine), .spine_e_in(e_spine), .spine_x_out(x_out[1]),
    .spine_e_out(e_out[1]), .product(product[1]));
endmodule
