// Precoder partition: two beams, two feeds, four complex MAC lanes and three macros.
module slp_part
  import slp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // SPINE
  input  logic [VEC_W-1:0]       spine_x_in,
  input  logic [VEC_W-1:0]       spine_e_in,
  output logic [SLICE_W-1:0]     spine_x_out,
  output logic [SLICE_W-1:0]     spine_e_out,

  // SEQUENCER
  input  logic                   seq_start,
  input  logic                   seq_ctx,
  input  logic                   seq_run,
  input  logic                   seq_phase,
  input  logic [2:0]             seq_iter,
  input  logic                   seq_bank,
  input  logic [STEP_W-1:0]      seq_step,
  input  logic [4*RADIUS_W-1:0]  seq_radius,

  // SYMBOL QUEUE
  input  logic                   sym_en,
  input  logic                   sym_we,
  input  logic [7:0]             sym_addr,
  input  logic [31:0]            sym_wdata,
  input  logic                   sym_ctx,

  // CHANNEL WRITES
  input  logic [1:0]             chan_we,
  input  logic [5:0]             chan_addr,
  input  logic                   chan_half,
  input  logic [2*H_W-1:0]       chan_data,

  // MEMORY BIST
  input  logic                   bist_mode,
  input  logic                   bist_q,
  input  logic                   bist_c,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wbit,
  input  logic                   bist_rcmp,
  input  logic                   bist_clr,
  output logic [2:0]             bist_fail
);

endmodule
