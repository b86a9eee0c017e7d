// Precoder partition: two beams, two feeds, four complex MAC lanes and three macros.
module slp_part
  import slp_pkg::*;
#(
  parameter int MAC_COUNT = slp_pkg::MAC_COUNT
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // INPUT REGISTERS AND SLOT CONTROL
  logic [4*RADIUS_W-1:0]         radius_q;
  logic                          sym_en_q;
  logic                          sym_we_q;
  logic [7:0]                    sym_addr_q;
  logic [31:0]                   sym_wdata_q;
  logic                          sym_ctx_q;
  logic [1:0]                    chan_we_q;
  logic [5:0]                    chan_addr_q;
  logic                          chan_half_q;
  logic [2*H_W-1:0]              chan_data_q;
  logic                          bist_mode_q;
  logic                          bist_q_q;
  logic                          bist_c_q;
  logic                          bist_we_q;
  logic [7:0]                    bist_addr_q;
  logic                          bist_wbit_q;
  logic                          bist_rcmp_q;
  logic                          bist_clr_q;
  logic                          slot_live;
  logic                          slot_ctx;
  logic                          chan_read;
  logic [5:0]                    chan_read_addr;
  logic                          operand_valid;
  logic                          operand_phase;
  logic                          operand_ctx;
  logic                          operand_zero;
  logic [2:0]                    operand_cycle;
  logic [2:0]                    operand_iter;
  logic [STEP_W-1:0]             operand_step;
  logic [1:0]                    load_x_even;
  logic [1:0]                    load_x_odd;
  logic [1:0]                    load_e_even;
  logic [1:0]                    load_e_odd;

  slp_part_control u_control (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .seq_start      (seq_start),
    .seq_ctx        (seq_ctx),
    .seq_run        (seq_run),
    .seq_phase      (seq_phase),
    .seq_iter       (seq_iter),
    .seq_bank       (seq_bank),
    .seq_step       (seq_step),
    .seq_radius     (seq_radius),
    .sym_en         (sym_en),
    .sym_we         (sym_we),
    .sym_addr       (sym_addr),
    .sym_wdata      (sym_wdata),
    .sym_ctx        (sym_ctx),
    .chan_we        (chan_we),
    .chan_addr      (chan_addr),
    .chan_half      (chan_half),
    .chan_data      (chan_data),
    .bist_mode      (bist_mode),
    .bist_q         (bist_q),
    .bist_c         (bist_c),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_rcmp      (bist_rcmp),
    .bist_clr       (bist_clr),
    .radius_q       (radius_q),
    .sym_en_q       (sym_en_q),
    .sym_we_q       (sym_we_q),
    .sym_addr_q     (sym_addr_q),
    .sym_wdata_q    (sym_wdata_q),
    .sym_ctx_q      (sym_ctx_q),
    .chan_we_q      (chan_we_q),
    .chan_addr_q    (chan_addr_q),
    .chan_half_q    (chan_half_q),
    .chan_data_q    (chan_data_q),
    .bist_mode_q    (bist_mode_q),
    .bist_q_q       (bist_q_q),
    .bist_c_q       (bist_c_q),
    .bist_we_q      (bist_we_q),
    .bist_addr_q    (bist_addr_q),
    .bist_wbit_q    (bist_wbit_q),
    .bist_rcmp_q    (bist_rcmp_q),
    .bist_clr_q     (bist_clr_q),
    .slot_live      (slot_live),
    .slot_ctx       (slot_ctx),
    .chan_read      (chan_read),
    .chan_read_addr (chan_read_addr),
    .operand_valid  (operand_valid),
    .operand_phase  (operand_phase),
    .operand_ctx    (operand_ctx),
    .operand_zero   (operand_zero),
    .operand_cycle  (operand_cycle),
    .operand_iter   (operand_iter),
    .operand_step   (operand_step),
    .load_x_even    (load_x_even),
    .load_x_odd     (load_x_odd),
    .load_e_even    (load_e_even),
    .load_e_odd     (load_e_odd)
  );

  // CHANNEL WRITE WORD
  logic [63:0] chan_wdata;
  logic [63:0] chan_wmask;

  assign chan_wdata = {16'h0000, chan_data_q, chan_data_q};
  assign chan_wmask = chan_half_q ? {16'h0000, {2*H_W{1'b1}}, {2*H_W{1'b0}}}
                                  : {16'h0000, {2*H_W{1'b0}}, {2*H_W{1'b1}}};

  // BIST COLLAR
  logic              macro_queue_en;
  logic              macro_queue_we;
  logic [7:0]        macro_queue_addr;
  logic [31:0]       macro_queue_wdata;
  logic [31:0]       macro_queue_rdata;
  logic              macro_chan_ren;
  logic [5:0]        macro_chan_raddr;
  logic [1:0]        macro_chan_wen;
  logic [5:0]        macro_chan_waddr;
  logic [63:0]       macro_chan_wdata;
  logic [63:0]       macro_chan_wmask;
  logic [1:0][63:0]  macro_chan_rdata;

  slp_bist_collar u_collar (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .bist_mode         (bist_mode_q),
    .bist_q            (bist_q_q),
    .bist_c            (bist_c_q),
    .bist_we           (bist_we_q),
    .bist_addr         (bist_addr_q),
    .bist_wbit         (bist_wbit_q),
    .bist_rcmp         (bist_rcmp_q),
    .bist_clr          (bist_clr_q),
    .bist_fail         (bist_fail),
    .queue_en          (sym_en_q),
    .queue_we          (sym_we_q),
    .queue_addr        (sym_addr_q),
    .queue_wdata       (sym_wdata_q),
    .chan_ren          (chan_read),
    .chan_raddr        (chan_read_addr),
    .chan_wen          (chan_we_q),
    .chan_waddr        (chan_addr_q),
    .chan_wdata        (chan_wdata),
    .chan_wmask        (chan_wmask),
    .macro_queue_en    (macro_queue_en),
    .macro_queue_we    (macro_queue_we),
    .macro_queue_addr  (macro_queue_addr),
    .macro_queue_wdata (macro_queue_wdata),
    .macro_queue_rdata (macro_queue_rdata),
    .macro_chan_ren    (macro_chan_ren),
    .macro_chan_raddr  (macro_chan_raddr),
    .macro_chan_wen    (macro_chan_wen),
    .macro_chan_waddr  (macro_chan_waddr),
    .macro_chan_wdata  (macro_chan_wdata),
    .macro_chan_wmask  (macro_chan_wmask),
    .macro_chan_rdata  (macro_chan_rdata)
  );

  // MACROS
  slp_ram_queue u_queue (
    .clk   (clk),
    .en    (macro_queue_en),
    .we    (macro_queue_we),
    .addr  (macro_queue_addr),
    .wdata (macro_queue_wdata),
    .rdata (macro_queue_rdata)
  );

  slp_ram_chan u_chan0 (
    .clk   (clk),
    .ren   (macro_chan_ren),
    .raddr (macro_chan_raddr),
    .rdata (macro_chan_rdata[0]),
    .wen   (macro_chan_wen[0]),
    .waddr (macro_chan_waddr),
    .wdata (macro_chan_wdata),
    .wmask (macro_chan_wmask)
  );

  slp_ram_chan u_chan1 (
    .clk   (clk),
    .ren   (macro_chan_ren),
    .raddr (macro_chan_raddr),
    .rdata (macro_chan_rdata[1]),
    .wen   (macro_chan_wen[1]),
    .waddr (macro_chan_waddr),
    .wdata (macro_chan_wdata),
    .wmask (macro_chan_wmask)
  );

  // TARGETS
  logic [1:0][1:0][ELEM_W-1:0]  target_point;
  logic [1:0][1:0][2*U_W-1:0]   target_phasor;
  logic [1:0][1:0][1:0]         target_ring;

  slp_target u_target (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .read          (sym_en_q && !sym_we_q && !bist_mode_q),
    .read_beam     (sym_addr_q[0]),
    .read_ctx      (sym_ctx_q),
    .radius        (radius_q),
    .queue_rdata   (macro_queue_rdata[25:0]),
    .target_point  (target_point),
    .target_phasor (target_phasor),
    .target_ring   (target_ring)
  );

  // CONTEXT REGISTERS AND OPERAND SELECT
  logic [MAC_COUNT-1:0][ELEM_W-1:0] operand_element;

  slp_context #(
    .MAC_COUNT (MAC_COUNT)
  ) u_context (
    .clk             (clk),
    .scan_en         (scan_en),
    .spine_x_in      (spine_x_in),
    .spine_e_in      (spine_e_in),
    .load_x_even     (load_x_even),
    .load_x_odd      (load_x_odd),
    .load_e_even     (load_e_even),
    .load_e_odd      (load_e_odd),
    .operand_phase   (operand_phase),
    .operand_ctx     (operand_ctx),
    .operand_cycle   (operand_cycle),
    .operand_element (operand_element)
  );

  // MAC LANES AND ACCUMULATORS
  logic                     done_valid;
  logic                     done_phase;
  logic                     done_ctx;
  logic                     done_index;
  logic [2:0]               done_iter;
  logic [STEP_W-1:0]        done_step;
  logic signed [ACC_W-1:0]  result_i;
  logic signed [ACC_W-1:0]  result_q;

  slp_mac_array #(
    .MAC_COUNT (MAC_COUNT)
  ) u_mac_array (
    .clk             (clk),
    .rst_sync        (rst_sync),
    .chan_rdata      (macro_chan_rdata),
    .operand_element (operand_element),
    .operand_valid   (operand_valid),
    .operand_phase   (operand_phase),
    .operand_ctx     (operand_ctx),
    .operand_zero    (operand_zero),
    .operand_cycle   (operand_cycle),
    .operand_iter    (operand_iter),
    .operand_step    (operand_step),
    .done_valid      (done_valid),
    .done_phase      (done_phase),
    .done_ctx        (done_ctx),
    .done_index      (done_index),
    .done_iter       (done_iter),
    .done_step       (done_step),
    .result_i        (result_i),
    .result_q        (result_q)
  );

  // PROJECTION
  logic [1:0][ELEM_W-1:0] e_out;
  logic                   e_load;
  logic                   e_load_ctx;
  logic                   e_load_index;

  slp_projection u_projection (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .start         (done_valid && !done_phase),
    .start_ctx     (done_ctx),
    .start_index   (done_index),
    .result_i      (result_i),
    .result_q      (result_q),
    .target_point  (target_point),
    .target_phasor (target_phasor),
    .target_ring   (target_ring),
    .e_out         (e_out),
    .e_load        (e_load),
    .e_load_ctx    (e_load_ctx),
    .e_load_index  (e_load_index)
  );

  // ITERATE UPDATE
  logic [1:0][ELEM_W-1:0] x_out;
  logic                   x_load;
  logic                   x_load_ctx;
  logic                   x_load_index;
  logic                   x_load_final;

  slp_update u_update (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .start        (done_valid && done_phase),
    .start_ctx    (done_ctx),
    .start_index  (done_index),
    .start_iter   (done_iter),
    .start_step   (done_step),
    .result_i     (result_i),
    .result_q     (result_q),
    .x_out        (x_out),
    .x_load       (x_load),
    .x_load_ctx   (x_load_ctx),
    .x_load_index (x_load_index),
    .x_load_final (x_load_final)
  );

  // OUTPUTS
  assign spine_e_out = e_out;
  assign spine_x_out = x_out;
  assign scan_out    = '0;

`ifndef SYNTHESIS
  // CONTEXT LOAD CHECK
  // Every context load takes the elements that the output registers took two
  // cycles earlier for the same context, one cycle in the top's spine register
  // and one in the context register.
  logic [1:0] e_loaded;
  logic [1:0] x_loaded;

  assign e_loaded = e_load ? (e_load_index ? 2'b10 : 2'b01) : 2'b00;
  assign x_loaded = x_load && !x_load_final ? (x_load_index ? 2'b10 : 2'b01) : 2'b00;

  // The checks start once rst_sync has been high at two edges in a row. From a
  // random start its first two values are random, because it is registered
  // behind the top's synchronizer, so a single high value is no reset.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst_sync === 1'b1;
    if (rst_sync && reset_held)
      reset_seen <= 1'b1;
  end

  for (genvar c = 0; c < 2; c++) begin : g_load_check
    logic consumer;

    assign consumer = slot_live && slot_ctx == c[0];

    assert property (@(posedge clk) disable iff (rst_sync !== 1'b0 || !reset_seen)
      load_e_even[c] == (consumer && $past(e_loaded[0] && e_load_ctx == c[0], 2)));
    assert property (@(posedge clk) disable iff (rst_sync !== 1'b0 || !reset_seen)
      load_e_odd[c] == (consumer && $past(e_loaded[1] && e_load_ctx == c[0], 2)));
    assert property (@(posedge clk) disable iff (rst_sync !== 1'b0 || !reset_seen)
      load_x_even[c] == (consumer && $past(x_loaded[0] && x_load_ctx == c[0], 2)));
    assert property (@(posedge clk) disable iff (rst_sync !== 1'b0 || !reset_seen)
      load_x_odd[c] == (consumer && $past(x_loaded[1] && x_load_ctx == c[0], 2)));
  end

  // SPINE HOP CHECK
  // The partition index is taken from the instance name (u_part0 to u_part7),
  // because the RTL has no other way to know which spine slices are its own.
  // Without such a name, as in a stand-alone run, the check is off.
  int own;

  initial begin
    string path;
    path = $sformatf("%m");
    own = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_part" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "7")
        own = int'(path.getc(i + 6)) - int'("0");
  end

  // Own element 2k + i, loaded into the output register at the end of cycle n,
  // must be the value of lane k % 4's operand at the end of cycle n + 3 (k < 4)
  // or n + 4 (k >= 4), and the lane must select that element then.
  logic [3:0][1:0] e_history;
  logic [3:0][1:0] x_history;
  logic [3:0]      e_history_ctx;
  logic [3:0]      x_history_ctx;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      e_history <= '0;
      x_history <= '0;
    end else begin
      e_history <= {e_history[2:0], e_loaded};
      x_history <= {x_history[2:0], x_load ? (x_load_index ? 2'b10 : 2'b01) : 2'b00};
    end
    e_history_ctx <= {e_history_ctx[2:0], e_load_ctx};
    x_history_ctx <= {x_history_ctx[2:0], x_load_ctx};
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst_sync && own >= 0 && own % 4 < MAC_COUNT && operand_valid && !operand_zero) begin
      for (int i = 0; i < 2; i++) begin
        int   depth;
        int   lane;
        logic [3:0] index;

        depth = 2 + own / 4;
        lane  = own % 4;
        index = {operand_cycle[0], 2'(lane), operand_phase ? operand_cycle[2] : operand_cycle[1]};
        if (e_history[depth][i] && e_history_ctx[depth] == operand_ctx)
          assert (operand_phase && index == 4'(2 * own + i) && operand_element[lane] == e_out[i])
            else $error("spine hop: e of beam %0d missing from lane %0d's operand", 2 * own + i, lane);
        if (x_history[depth][i] && x_history_ctx[depth] == operand_ctx)
          assert (!operand_phase && index == 4'(2 * own + i) && operand_element[lane] == x_out[i])
            else $error("spine hop: x of feed %0d missing from lane %0d's operand", 2 * own + i, lane);
      end
    end
  end
`endif

endmodule
