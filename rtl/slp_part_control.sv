// Input registers, slot counter and enables of the partition.
module slp_part_control
  import slp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync,

  // SEQUENCER PORTS
  input  logic                  seq_start,
  input  logic                  seq_ctx,
  input  logic                  seq_run,
  input  logic                  seq_phase,
  input  logic [2:0]            seq_iter,
  input  logic                  seq_bank,
  input  logic [STEP_W-1:0]     seq_step,
  input  logic [4*RADIUS_W-1:0] seq_radius,

  // QUEUE, CHANNEL AND BIST PORTS
  input  logic                  sym_en,
  input  logic                  sym_we,
  input  logic [7:0]            sym_addr,
  input  logic [31:0]           sym_wdata,
  input  logic                  sym_ctx,
  input  logic [1:0]            chan_we,
  input  logic [5:0]            chan_addr,
  input  logic                  chan_half,
  input  logic [2*H_W-1:0]      chan_data,
  input  logic                  bist_mode,
  input  logic                  bist_q,
  input  logic                  bist_c,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_rcmp,
  input  logic                  bist_clr,

  // REGISTERED PORTS
  output logic [4*RADIUS_W-1:0] radius_q,
  output logic                  sym_en_q,
  output logic                  sym_we_q,
  output logic [7:0]            sym_addr_q,
  output logic [31:0]           sym_wdata_q,
  output logic                  sym_ctx_q,
  output logic [1:0]            chan_we_q,
  output logic [5:0]            chan_addr_q,
  output logic                  chan_half_q,
  output logic [2*H_W-1:0]      chan_data_q,
  output logic                  bist_mode_q,
  output logic                  bist_q_q,
  output logic                  bist_c_q,
  output logic                  bist_we_q,
  output logic [7:0]            bist_addr_q,
  output logic                  bist_wbit_q,
  output logic                  bist_rcmp_q,
  output logic                  bist_clr_q,

  // CURRENT SLOT
  output logic                  slot_live,     // a running context owns this slot
  output logic                  slot_ctx,

  // CHANNEL READ
  output logic                  chan_read,
  output logic [5:0]            chan_read_addr,

  // OPERAND STAGE
  output logic                  operand_valid,
  output logic                  operand_phase,
  output logic                  operand_ctx,
  output logic                  operand_zero,
  output logic [2:0]            operand_cycle,
  output logic [2:0]            operand_iter,
  output logic [STEP_W-1:0]     operand_step,

  // CONTEXT LOADS
  output logic [1:0]            load_x_even,
  output logic [1:0]            load_x_odd,
  output logic [1:0]            load_e_even,
  output logic [1:0]            load_e_odd
);

  // INPUT REGISTERS
  logic              start_q;
  logic              ctx_q;
  logic              run_q;
  logic              phase_q;
  logic [2:0]        iter_q;
  logic              bank_q;
  logic [STEP_W-1:0] step_q;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      start_q     <= 1'b0;
      run_q       <= 1'b0;
      sym_en_q    <= 1'b0;
      chan_we_q   <= 2'b00;
      bist_mode_q <= 1'b0;
      bist_q_q    <= 1'b0;
      bist_c_q    <= 1'b0;
      bist_rcmp_q <= 1'b0;
      bist_clr_q  <= 1'b0;
    end else begin
      start_q     <= seq_start;
      run_q       <= seq_run;
      sym_en_q    <= sym_en;
      chan_we_q   <= chan_we;
      bist_mode_q <= bist_mode;
      bist_q_q    <= bist_q;
      bist_c_q    <= bist_c;
      bist_rcmp_q <= bist_rcmp;
      bist_clr_q  <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    ctx_q       <= seq_ctx;
    phase_q     <= seq_phase;
    iter_q      <= seq_iter;
    bank_q      <= seq_bank;
    step_q      <= seq_step;
    radius_q    <= seq_radius;
    sym_we_q    <= sym_we;
    sym_addr_q  <= sym_addr;
    sym_wdata_q <= sym_wdata;
    sym_ctx_q   <= sym_ctx;
    chan_addr_q <= chan_addr;
    chan_half_q <= chan_half;
    chan_data_q <= chan_data;
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
  end

  // SLOT COUNTER
  // The registered seq_start marks cycle 0 itself, so the count is overridden
  // in that cycle and the first slot after reset is aligned too.
  logic [2:0] count;
  logic       active;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      count  <= 3'd0;
      active <= 1'b0;
    end else if (start_q) begin
      count  <= 3'd1;
      active <= 1'b1;
    end else begin
      count  <= count + 3'd1;
    end
  end

  logic [2:0] slot_cycle;

  assign slot_cycle = start_q ? 3'd0 : count;
  assign slot_live  = active & run_q;
  assign slot_ctx   = ctx_q;

  // CHANNEL READ
  assign chan_read      = slot_live;
  assign chan_read_addr = {bank_q, 1'b0, phase_q, slot_cycle};

  // OPERAND STAGE
  always_ff @(posedge clk) begin
    if (rst_sync)
      operand_valid <= 1'b0;
    else
      operand_valid <= slot_live;
  end

  always_ff @(posedge clk) begin
    operand_phase <= phase_q;
    operand_ctx   <= ctx_q;
    operand_zero  <= !phase_q && iter_q == 3'd0;
    operand_cycle <= slot_cycle;
    operand_iter  <= iter_q;
    operand_step  <= step_q;
  end

  // CONTEXT LOADS
  // x is not loaded in F0, whose operands are 0.
  logic load_x;
  logic load_e;

  assign load_x = slot_live && !phase_q && iter_q != 3'd0;
  assign load_e = slot_live && phase_q;

  for (genvar c = 0; c < 2; c++) begin : g_load
    assign load_x_even[c] = load_x && ctx_q == c[0] && slot_cycle == 3'd0;
    assign load_x_odd[c]  = load_x && ctx_q == c[0] && slot_cycle == 3'd2;
    assign load_e_even[c] = load_e && ctx_q == c[0] && slot_cycle == 3'd0;
    assign load_e_odd[c]  = load_e && ctx_q == c[0] && slot_cycle == 3'd4;
  end

endmodule
