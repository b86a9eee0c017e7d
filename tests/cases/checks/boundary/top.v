module slp_top (clk, rst_n, cfg_rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input cfg_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire rst_n_buf, high, stage1_n, stage2_n, cfg_stage1_n, cfg_stage2_n, bypass, cfg_bypass, chain_q, latch_q;

  BUFx2_ASAP7_75t_L input_buffer (.A(rst_n), .Y(rst_n_buf));
  TIEHIx1_ASAP7_75t_L tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage1  (.CLK(clk), .D(high), .RESETN(rst_n_buf), .SETN(high), .QN(stage1_n));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage2  (.CLK(clk), .D(stage1_n), .RESETN(rst_n_buf), .SETN(high), .QN(stage2_n));
  NAND2xp5_ASAP7_75t_L bypass_gate (.A(test_mode), .B(rst_n_buf), .Y(bypass));
  DFFASRHQNx1_ASAP7_75t_L \u_cfg_reset_sync.stage1  (.CLK(clk), .D(high), .RESETN(cfg_rst_n), .SETN(high), .QN(cfg_stage1_n));
  DFFASRHQNx1_ASAP7_75t_L \u_cfg_reset_sync.stage2  (.CLK(clk), .D(cfg_stage1_n), .RESETN(cfg_rst_n), .SETN(high), .QN(cfg_stage2_n));
  NAND2xp5_ASAP7_75t_L cfg_bypass_gate (.A(test_mode), .B(cfg_rst_n), .Y(cfg_bypass));
  SDFHx1_ASAP7_75t_L chain_flop (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain_q));
  DLLx1_ASAP7_75t_L lockup_0_end (.CLK(clk), .D(chain_q), .Q(latch_q));
  slp_part u_part0 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], latch_q}), .scan_out(scan_out));
  assign data_out = stage2_n;
endmodule
