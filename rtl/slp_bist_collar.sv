// Memory BIST collar with the macro muxes and the sticky fail bits.
module slp_bist_collar (
  input  logic              clk,
  input  logic              rst_sync,

  // BIST COMMANDS
  input  logic              bist_mode,
  input  logic              bist_q,
  input  logic              bist_c,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_rcmp,
  input  logic              bist_clr,
  output logic [2:0]        bist_fail,

  // FUNCTIONAL SIDE
  input  logic              queue_en,
  input  logic              queue_we,
  input  logic [7:0]        queue_addr,
  input  logic [31:0]       queue_wdata,
  input  logic              chan_ren,
  input  logic [5:0]        chan_raddr,
  input  logic [1:0]        chan_wen,
  input  logic [5:0]        chan_waddr,
  input  logic [63:0]       chan_wdata,
  input  logic [63:0]       chan_wmask,

  // MACRO SIDE
  output logic              macro_queue_en,
  output logic              macro_queue_we,
  output logic [7:0]        macro_queue_addr,
  output logic [31:0]       macro_queue_wdata,
  input  logic [31:0]       macro_queue_rdata,
  output logic              macro_chan_ren,
  output logic [5:0]        macro_chan_raddr,
  output logic [1:0]        macro_chan_wen,
  output logic [5:0]        macro_chan_waddr,
  output logic [63:0]       macro_chan_wdata,
  output logic [63:0]       macro_chan_wmask,
  input  logic [1:0][63:0]  macro_chan_rdata
);

  // MUXES
  always_comb begin
    if (bist_mode) begin
      macro_queue_en    = bist_q;
      macro_queue_we    = bist_we;
      macro_queue_addr  = bist_addr;
      macro_queue_wdata = {32{bist_wbit}};
      macro_chan_ren    = bist_c && !bist_we;
      macro_chan_raddr  = bist_addr[5:0];
      macro_chan_wen    = {2{bist_c && bist_we}};
      macro_chan_waddr  = bist_addr[5:0];
      macro_chan_wdata  = {64{bist_wbit}};
      macro_chan_wmask  = '1;
    end else begin
      macro_queue_en    = queue_en;
      macro_queue_we    = queue_we;
      macro_queue_addr  = queue_addr;
      macro_queue_wdata = queue_wdata;
      macro_chan_ren    = chan_ren;
      macro_chan_raddr  = chan_raddr;
      macro_chan_wen    = chan_wen;
      macro_chan_waddr  = chan_waddr;
      macro_chan_wdata  = chan_wdata;
      macro_chan_wmask  = chan_wmask;
    end
  end

  // EXPECTED DATA
  // The macros return read data one cycle after the command.
  logic compare_queue;
  logic compare_chan;
  logic expected;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      compare_queue <= 1'b0;
      compare_chan  <= 1'b0;
    end else begin
      compare_queue <= bist_mode && bist_q && !bist_we && bist_rcmp;
      compare_chan  <= bist_mode && bist_c && !bist_we && bist_rcmp;
    end
  end

  always_ff @(posedge clk)
    expected <= bist_wbit;

  // STICKY FAIL BITS
  logic [2:0] mismatch;

  assign mismatch[0] = compare_queue && macro_queue_rdata != {32{expected}};
  assign mismatch[1] = compare_chan && macro_chan_rdata[0] != {64{expected}};
  assign mismatch[2] = compare_chan && macro_chan_rdata[1] != {64{expected}};

  always_ff @(posedge clk) begin
    if (rst_sync || bist_clr)
      bist_fail <= 3'b000;
    else
      bist_fail <= bist_fail | mismatch;
  end

endmodule
