// Symbol-level precoder of one 16-beam cluster.
module slp_top
  import slp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SYMBOL STREAM
  input  logic [31:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  // OUTPUT STREAM
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  // REGISTER PORT
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // TAP
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst;
  logic cfg_rst;
  logic released;
  logic cfg_released;
  logic [PARTS-1:0] part_rst;
  logic tready_q;
  logic tvalid_q;
  logic tlast_q;
  logic ack_q;
  logic [31:0] rdata_q;

  slp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .released  (released)
  );

  slp_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst),
    .released  (cfg_released)
  );

  // One copy for each partition, so that it can be placed beside it.
  always_ff @(posedge clk)
    part_rst <= {PARTS{rst}};

  // SETTINGS AND STATUS
  logic                  active_bank;
  logic [STEP_W-1:0]     step;
  logic [4*RADIUS_W-1:0] radius;
  logic [16*GAIN_W-1:0]  gains;
  logic [1:0]            ctx_busy;
  logic [1:0]            ctx_bank;
  logic [7:0]            queued;
  logic [15:0]           drops;

  // MAPPER
  logic                  read_start;
  logic                  read_request;
  logic [7:0]            read_addr;
  logic                  read_ctx;
  logic [7:0]            write_ptr;
  logic                  sym_en;
  logic                  sym_we;
  logic [7:0]            sym_addr;
  logic                  sym_ctx;
  logic [PARTS*32-1:0]   sym_wdata;

  slp_mapper u_mapper (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (tready_q),
    .read_start    (read_start),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_ctx      (read_ctx),
    .write_ptr     (write_ptr),
    .queued        (queued),
    .drops         (drops),
    .sym_en        (sym_en),
    .sym_we        (sym_we),
    .sym_addr      (sym_addr),
    .sym_ctx       (sym_ctx),
    .sym_wdata     (sym_wdata)
  );

  // SEQUENCER
  logic                  credit_return;
  logic                  capture;
  logic                  seq_start;
  logic                  seq_ctx;
  logic                  seq_run;
  logic                  seq_phase;
  logic [2:0]            seq_iter;
  logic                  seq_bank;
  logic [STEP_W-1:0]     seq_step;
  logic [4*RADIUS_W-1:0] seq_radius;

  slp_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .active_bank   (active_bank),
    .step          (step),
    .radius        (radius),
    .write_ptr     (write_ptr),
    .read_start    (read_start),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_ctx      (read_ctx),
    .credit_return (credit_return),
    .capture       (capture),
    .ctx_busy      (ctx_busy),
    .ctx_bank      (ctx_bank),
    .seq_start     (seq_start),
    .seq_ctx       (seq_ctx),
    .seq_run       (seq_run),
    .seq_phase     (seq_phase),
    .seq_iter      (seq_iter),
    .seq_bank      (seq_bank),
    .seq_step      (seq_step),
    .seq_radius    (seq_radius)
  );

  // REGISTER PORT
  logic                  core_req;
  logic                  core_we;
  logic [11:0]           core_addr;
  logic [31:0]           core_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic [2*PARTS-1:0]    chan_we;
  logic [5:0]            chan_addr;
  logic                  chan_half;
  logic [2*H_W-1:0]      chan_data;

  slp_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .cfg_open   (cfg_rst_n && cfg_released),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (ack_q),
    .cfg_rdata  (rdata_q),
    .clk        (clk),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  slp_config u_config (
    .clk         (clk),
    .rst         (rst),
    .core_req    (core_req),
    .core_we     (core_we),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .ctx_busy    (ctx_busy),
    .ctx_bank    (ctx_bank),
    .queued      (queued),
    .drops       (drops),
    .active_bank (active_bank),
    .step        (step),
    .radius      (radius),
    .gains       (gains),
    .chan_we     (chan_we),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data)
  );

  // TAP AND MEMORY BIST
  logic                  mbist_run;
  logic                  mbist_done;
  logic [3*PARTS-1:0]    mbist_fail;
  logic                  bist_mode;
  logic                  bist_q;
  logic                  bist_c;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_wbit;
  logic                  bist_rcmp;
  logic                  bist_clr;
  logic [3*PARTS-1:0]    bist_fail;

  slp_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  slp_mbist u_mbist (
    .clk       (clk),
    .rst       (rst),
    .run_tck   (mbist_run),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_mode (bist_mode),
    .bist_q    (bist_q),
    .bist_c    (bist_c),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_rcmp (bist_rcmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // SPINE AND PARTITIONS
  logic [VEC_W-1:0] spine_x;
  logic [VEC_W-1:0] spine_e;
  logic [VEC_W-1:0] part_x;
  logic [VEC_W-1:0] part_e;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] part_scan_out;   // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < PARTS; k++) begin : g_column
    slp_spine u_spine (
      .clk   (clk),
      .x_in  (part_x[SLICE_W*k +: SLICE_W]),
      .e_in  (part_e[SLICE_W*k +: SLICE_W]),
      .x_out (spine_x[SLICE_W*k +: SLICE_W]),
      .e_out (spine_e[SLICE_W*k +: SLICE_W])
    );
  end

  slp_part u_part0 (
    .clk         (clk),
    .rst_sync    (part_rst[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*0 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*0 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*0 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*0 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*0 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*0 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*0 +: 3])
  );

  slp_part u_part1 (
    .clk         (clk),
    .rst_sync    (part_rst[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*1 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*1 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*1 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*1 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*1 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*1 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*1 +: 3])
  );

  slp_part u_part2 (
    .clk         (clk),
    .rst_sync    (part_rst[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*2 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*2 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*2 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*2 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*2 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*2 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*2 +: 3])
  );

  slp_part u_part3 (
    .clk         (clk),
    .rst_sync    (part_rst[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*3 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*3 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*3 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*3 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*3 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*3 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*3 +: 3])
  );

  slp_part u_part4 (
    .clk         (clk),
    .rst_sync    (part_rst[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*4 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*4 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*4 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*4 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*4 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*4 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*4 +: 3])
  );

  slp_part u_part5 (
    .clk         (clk),
    .rst_sync    (part_rst[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*5 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*5 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*5 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*5 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*5 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*5 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*5 +: 3])
  );

  slp_part u_part6 (
    .clk         (clk),
    .rst_sync    (part_rst[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*6 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*6 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*6 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*6 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*6 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*6 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*6 +: 3])
  );

  slp_part u_part7 (
    .clk         (clk),
    .rst_sync    (part_rst[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PART_CHAINS*7 +: PART_CHAINS]),
    .scan_out    (part_scan_out[PART_CHAINS*7 +: PART_CHAINS]),
    .spine_x_in  (spine_x),
    .spine_e_in  (spine_e),
    .spine_x_out (part_x[SLICE_W*7 +: SLICE_W]),
    .spine_e_out (part_e[SLICE_W*7 +: SLICE_W]),
    .seq_start   (seq_start),
    .seq_ctx     (seq_ctx),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .seq_iter    (seq_iter),
    .seq_bank    (seq_bank),
    .seq_step    (seq_step),
    .seq_radius  (seq_radius),
    .sym_en      (sym_en),
    .sym_we      (sym_we),
    .sym_addr    (sym_addr),
    .sym_wdata   (sym_wdata[32*7 +: 32]),
    .sym_ctx     (sym_ctx),
    .chan_we     (chan_we[2*7 +: 2]),
    .chan_addr   (chan_addr),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .bist_mode   (bist_mode),
    .bist_q      (bist_q),
    .bist_c      (bist_c),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rcmp   (bist_rcmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[3*7 +: 3])
  );

`ifndef SYNTHESIS
  // The checks start after the first reset, because a simulation that starts
  // from random register values reaches the first clock edge before the reset
  // synchronizer has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  spine_hop: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    spine_x === $past(part_x) && spine_e === $past(part_e));
`endif

  // OUTPUT
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  slp_scaler u_scaler (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .capture    (capture),
    .x_vec      (spine_x),
    .gains      (gains),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data)
  );

  slp_out_fifo u_out_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (tvalid_q),
    .m_axis_tlast  (tlast_q),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return)
  );

  // PORT GATING IN RESET
  // The synchronized resets assert two edges after the raw ones, and the
  // registers behind these ports one edge later, so the ports are gated by the
  // raw reset to be low from its assertion, and by the synchronizer until the
  // release has passed it.
  assign s_axis_tready = tready_q && released && rst_n;
  assign m_axis_tvalid = tvalid_q && released && rst_n;
  assign m_axis_tlast  = tlast_q && released && rst_n;
  assign cfg_ack       = ack_q && cfg_released && cfg_rst_n;
  assign cfg_rdata     = rdata_q & {32{cfg_released && cfg_rst_n}};

  // SCAN
  // The top's chains are stitched in layout, so the RTL ties them low.
  assign scan_out = '0;

endmodule
