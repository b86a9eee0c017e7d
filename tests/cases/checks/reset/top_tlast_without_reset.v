module slp_top (clk, rst_n, cfg_clk, cfg_rst_n, tck, trst_n, tms, s_axis_tready, m_axis_tvalid, m_axis_tlast, cfg_ack, tdo);
  input clk;
  input rst_n;
  input cfg_clk;
  input cfg_rst_n;
  input tck;
  input trst_n;
  input tms;
  output s_axis_tready;
  output m_axis_tvalid;
  output m_axis_tlast;
  output cfg_ack;
  output tdo;
  wire rst, cfg_rst, tap_rst, last_next, last_state;

  // RESETS
  INVx1_ASAP7_75t_L core_reset (.A(rst_n), .Y(rst));
  INVx1_ASAP7_75t_L cfg_reset (.A(cfg_rst_n), .Y(cfg_rst));
  INVx1_ASAP7_75t_L tap_reset (.A(trst_n), .Y(tap_rst));

  // OUTPUT REGISTERS, tlast without its reset
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(rst), .QN(s_axis_tready));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(rst), .QN(m_axis_tvalid));
  OR2x2_ASAP7_75t_L last_hold (.A(1'b0), .B(last_state), .Y(last_next));
  DFFHQNx1_ASAP7_75t_L last_reg (.CLK(clk), .D(last_next), .QN(m_axis_tlast));
  INVx1_ASAP7_75t_L last_loop (.A(m_axis_tlast), .Y(last_state));
  DFFHQNx1_ASAP7_75t_L ack_reg (.CLK(cfg_clk), .D(cfg_rst), .QN(cfg_ack));
  DFFHQNx1_ASAP7_75t_SL tdo_reg (.CLK(tck), .D(tap_rst), .QN(tdo));
endmodule
