module slp_part (clk, spine_x_in, spine_e_in, spine_x_out, spine_e_out, product);
  input clk;
  input [1:0] spine_x_in;
  input [1:0] spine_e_in;
  output [0:0] spine_x_out;
  output [0:0] spine_e_out;
  output product;
  wire [1:0] x_context, e_context;
  wire pick_x, pick_e, operand_next, operand_x, operand_e, sum, x_raw, e_raw;

  // CONTEXT REGISTERS
  DFFHQNx1_ASAP7_75t_L \u_context.x_reg[0] (.CLK(clk), .D(spine_x_in[0]), .QN(x_context[0]));
  DFFHQNx1_ASAP7_75t_L \u_context.x_reg[1] (.CLK(clk), .D(spine_x_in[1]), .QN(x_context[1]));
  DFFHQNx1_ASAP7_75t_L \u_context.e_reg[0] (.CLK(clk), .D(spine_e_in[0]), .QN(e_context[0]));
  DFFHQNx1_ASAP7_75t_L \u_context.e_reg[1] (.CLK(clk), .D(spine_e_in[1]), .QN(e_context[1]));

  // OPERAND REGISTERS
  XOR2xp5_ASAP7_75t_L pick_x_gate (.A(x_context[0]), .B(x_context[1]), .Y(pick_x));
  XOR2xp5_ASAP7_75t_L pick_e_gate (.A(e_context[0]), .B(e_context[1]), .Y(pick_e));
  DFFHQNx1_ASAP7_75t_L \u_lane.operand_i_reg (.CLK(clk), .D(pick_x), .QN(operand_x));
  DFFHQNx1_ASAP7_75t_L \u_lane.operand_q_reg (.CLK(clk), .D(pick_e), .QN(operand_e));
  AND2x2_ASAP7_75t_L product_gate (.A(operand_x), .B(operand_e), .Y(sum));
  DFFHQNx1_ASAP7_75t_L \u_lane.product_reg (.CLK(clk), .D(sum), .QN(product));

  // OUTPUT REGISTERS
  DFFHQNx1_ASAP7_75t_L \x_out_reg[0] (.CLK(clk), .D(sum), .QN(x_raw));
  DFFHQNx1_ASAP7_75t_L \e_out_reg[0] (.CLK(clk), .D(product), .QN(e_raw));
  BUFx2_ASAP7_75t_L x_out_buffer (.A(x_raw), .Y(spine_x_out[0]));
  assign spine_e_out[0] = e_raw;
endmodule
