// Iterate update of the two own feeds, with the own x of each context.
module slp_update
  import slp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync,

  // COMPLETE UPDATE SUM
  input  logic                     start,
  input  logic                     start_ctx,
  input  logic                     start_index,
  input  logic [2:0]               start_iter,
  input  logic [STEP_W-1:0]        start_step,
  input  logic signed [ACC_W-1:0]  result_i,
  input  logic signed [ACC_W-1:0]  result_q,

  // OUTPUT REGISTERS
  output logic [1:0][ELEM_W-1:0]   x_out,
  output logic                     x_load,
  output logic                     x_load_ctx,
  output logic                     x_load_index,
  output logic                     x_load_final    // from U7
);

  localparam int SCALED_W = ACC_W - 8;

  // TAG PIPELINE
  logic [4:1]       valid;
  logic [4:1]       ctx;
  logic [4:1]       index;
  logic [2:1]       first;
  logic [4:1]       final_iter;

  always_ff @(posedge clk) begin
    if (rst_sync)
      valid <= '0;
    else
      valid <= {valid[3:1], start};
  end

  always_ff @(posedge clk) begin
    ctx        <= {ctx[3:1], start_ctx};
    index      <= {index[3:1], start_index};
    first      <= {first[1], start_iter == 3'd0};
    final_iter <= {final_iter[3:1], start_iter == 3'd7};
  end

  // STAGE 1 SHIFT
  // The rounding of rnd(g, 9 + s) is split into a shift by 8 + s, an increment
  // and a shift by one, which gives the same floor.
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= SCALED_W'((result_i >>> 8) >>> start_step);
    scaled_q <= SCALED_W'((result_q >>> 8) >>> start_step);
  end

  // STAGE 2 ROUNDING
  logic signed [SCALED_W-1:0] step_i;
  logic signed [SCALED_W-1:0] step_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SCALED_W:0]   biased_i;
  logic signed [SCALED_W:0]   biased_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased_i = scaled_i + 22'sd1;
  assign biased_q = scaled_q + 22'sd1;

  always_ff @(posedge clk) begin
    step_i <= biased_i[SCALED_W:1];
    step_q <= biased_q[SCALED_W:1];
  end

  // STAGE 3 OLD X
  logic [1:0][1:0][ELEM_W-1:0]  own_x;
  logic signed [X_W-1:0]        old_i;
  logic signed [X_W-1:0]        old_q;
  logic signed [SCALED_W:0]     sum_i;
  logic signed [SCALED_W:0]     sum_q;

  assign old_i = first[2] ? '0 : own_x[ctx[2]][index[2]][X_W-1:0];
  assign old_q = first[2] ? '0 : own_x[ctx[2]][index[2]][ELEM_W-1:X_W];

  always_ff @(posedge clk) begin
    sum_i <= step_i + (SCALED_W + 1)'(old_i);
    sum_q <= step_q + (SCALED_W + 1)'(old_q);
  end

  // STAGE 4 SATURATION
  logic signed [X_W-1:0] new_i;
  logic signed [X_W-1:0] new_q;

  always_ff @(posedge clk) begin
    if (sum_i > 8191)
      new_i <= 14'sd8191;
    else if (sum_i < -8192)
      new_i <= -14'sd8192;
    else
      new_i <= sum_i[X_W-1:0];
    if (sum_q > 8191)
      new_q <= 14'sd8191;
    else if (sum_q < -8192)
      new_q <= -14'sd8192;
    else
      new_q <= sum_q[X_W-1:0];
  end

  // STAGE 5 OUTPUT AND OWN X
  always_ff @(posedge clk) begin
    if (valid[4]) begin
      x_out[index[4]]         <= {new_q, new_i};
      own_x[ctx[4]][index[4]] <= {new_q, new_i};
    end
  end

  assign x_load       = valid[4];
  assign x_load_ctx   = ctx[4];
  assign x_load_index = index[4];
  assign x_load_final = final_iter[4];

endmodule
