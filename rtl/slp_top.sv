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

endmodule
