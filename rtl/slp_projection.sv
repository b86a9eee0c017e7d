// Projection of the received point onto the target region, shared by both beams.
module slp_projection
  import slp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync,

  // COMPLETE FORWARD SUM
  input  logic                          start,
  input  logic                          start_ctx,
  input  logic                          start_index,
  input  logic signed [ACC_W-1:0]       result_i,
  input  logic signed [ACC_W-1:0]       result_q,

  // TARGETS BY CONTEXT AND BEAM
  input  logic [1:0][1:0][ELEM_W-1:0]   target_point,
  input  logic [1:0][1:0][2*U_W-1:0]    target_phasor,
  input  logic [1:0][1:0][1:0]          target_ring,

  // OUTPUT REGISTERS
  output logic [1:0][ELEM_W-1:0]        e_out,
  output logic                          e_load,
  output logic                          e_load_ctx,
  output logic                          e_load_index
);

  function automatic logic signed [X_W-1:0] clamp (input logic signed [31:0] value);
    if (value > 32'sd8191)
      return 14'sd8191;
    if (value < -32'sd8192)
      return -14'sd8192;
    return value[X_W-1:0];
  endfunction

  // TAG PIPELINE
  // Stage s is loaded at the end of cycle 7 + s of the slot for beam 2k, and
  // stage 7 is the output register.
  logic [6:1] valid;
  logic [6:1] ctx;
  logic [6:1] index;

  always_ff @(posedge clk) begin
    if (rst_sync)
      valid <= '0;
    else
      valid <= {valid[5:1], start};
  end

  always_ff @(posedge clk) begin
    ctx   <= {ctx[5:1], start_ctx};
    index <= {index[5:1], start_index};
  end

  // STAGE 1 RECEIVED POINT
  logic signed [X_W-1:0] r_i;
  logic signed [X_W-1:0] r_q;

  always_ff @(posedge clk) begin
    r_i <= clamp((32'(result_i) + 32'sd256) >>> 9);
    r_q <= clamp((32'(result_q) + 32'sd256) >>> 9);
  end

  // STAGE 2 DIFFERENCE TO THE TARGET
  logic signed [X_W-1:0] t_i;
  logic signed [X_W-1:0] t_q;
  logic signed [X_W:0]   d_i;
  logic signed [X_W:0]   d_q;
  logic [2*U_W-1:0]      phasor_2;

  assign t_i = target_point[ctx[1]][index[1]][X_W-1:0];
  assign t_q = target_point[ctx[1]][index[1]][ELEM_W-1:X_W];

  always_ff @(posedge clk) begin
    d_i      <= r_i - t_i;
    d_q      <= r_q - t_q;
    phasor_2 <= target_phasor[ctx[1]][index[1]];
  end

  // STAGE 3 PHASOR PRODUCTS
  // The phasor is split into its upper and lower six bits, and stage 4 adds the
  // halves, so that each product by the phasor takes two cycles.
  logic signed [U_W-1:0]   u_i_2;
  logic signed [U_W-1:0]   u_q_2;
  logic signed [5:0]       u_i_high_2;
  logic signed [5:0]       u_q_high_2;
  logic signed [6:0]       u_i_low_2;
  logic signed [6:0]       u_q_low_2;
  logic signed [22:0]      a_high;
  logic signed [22:0]      a_low;
  logic signed [22:0]      b_high;
  logic signed [22:0]      b_low;
  logic [ELEM_W-1:0]       fallback_3;

  assign u_i_2      = phasor_2[U_W-1:0];
  assign u_q_2      = phasor_2[2*U_W-1:U_W];
  assign u_i_high_2 = u_i_2[U_W-1:6];
  assign u_q_high_2 = u_q_2[U_W-1:6];
  assign u_i_low_2  = {1'b0, u_i_2[5:0]};
  assign u_q_low_2  = {1'b0, u_q_2[5:0]};

  always_ff @(posedge clk) begin
    a_high     <= d_i * u_i_high_2 + d_q * u_q_high_2;
    a_low      <= d_i * u_i_low_2 + d_q * u_q_low_2 + 23'sd1024;
    b_high     <= d_q * u_i_high_2 - d_i * u_q_high_2;
    b_low      <= d_q * u_i_low_2 - d_i * u_q_low_2 + 23'sd1024;
    fallback_3 <= {clamp(-32'(d_q)), clamp(-32'(d_i))};
  end

  // STAGE 4 AXIS COORDINATES
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0]  a_sum;
  logic signed [31:0]  b_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0]  a;
  logic signed [16:0]  b;
  logic [ELEM_W-1:0]   fallback_4;

  assign a_sum = (32'(a_high) <<< 6) + 32'(a_low);
  assign b_sum = (32'(b_high) <<< 6) + 32'(b_low);

  always_ff @(posedge clk) begin
    a          <= a_sum[27:11];
    b          <= b_sum[27:11];
    fallback_4 <= fallback_3;
  end

  // STAGE 5 CONE CLAMP
  logic signed [17:0]  a_wide;
  logic signed [17:0]  over;
  logic signed [17:0]  under;
  logic signed [16:0]  w;
  logic                inner;
  logic [2*U_W-1:0]    phasor_5;
  logic [ELEM_W-1:0]   fallback_5;

  // over is lim - b and under is -lim - b, with lim = (a >>> 3) - (a >>> 6).
  assign a_wide = 18'(a);
  assign over   = (a_wide >>> 3) - (a_wide >>> 6) - 18'(b);
  assign under  = (a_wide >>> 6) - (a_wide >>> 3) - 18'(b);

  always_ff @(posedge clk) begin
    if (over < 0)
      w <= over[16:0];
    else if (under > 0)
      w <= under[16:0];
    else
      w <= '0;
    inner      <= target_ring[ctx[4]][index[4]] != 2'd3 || a < 0;
    phasor_5   <= target_phasor[ctx[4]][index[4]];
    fallback_5 <= fallback_4;
  end

  // STAGE 6 CORRECTION PRODUCTS
  logic signed [U_W-1:0]   u_i_5;
  logic signed [U_W-1:0]   u_q_5;
  logic signed [5:0]       u_i_high_5;
  logic signed [5:0]       u_q_high_5;
  logic signed [6:0]       u_i_low_5;
  logic signed [6:0]       u_q_low_5;
  logic signed [23:0]      e_i_high;
  logic signed [25:0]      e_i_low;
  logic signed [23:0]      e_q_high;
  logic signed [25:0]      e_q_low;

  assign u_i_5      = phasor_5[U_W-1:0];
  assign u_q_5      = phasor_5[2*U_W-1:U_W];
  assign u_i_high_5 = u_i_5[U_W-1:6];
  assign u_q_high_5 = u_q_5[U_W-1:6];
  assign u_i_low_5  = {1'b0, u_i_5[5:0]};
  assign u_q_low_5  = {1'b0, u_q_5[5:0]};

  // An inner ring or a point behind the nominal one takes -d, placed so that
  // the rounding of stage 7 returns it unchanged.
  always_ff @(posedge clk) begin
    if (inner) begin
      e_i_high <= '0;
      e_i_low  <= 26'($signed(fallback_5[X_W-1:0])) <<< 11;
      e_q_high <= '0;
      e_q_low  <= 26'($signed(fallback_5[ELEM_W-1:X_W])) <<< 11;
    end else begin
      e_i_high <= -(w * u_q_high_5);
      e_i_low  <= 26'sd1024 - w * u_q_low_5;
      e_q_high <= w * u_i_high_5;
      e_q_low  <= w * u_i_low_5 + 26'sd1024;
    end
  end

  // STAGE 7 OUTPUT REGISTERS
  logic signed [31:0] e_i_sum;
  logic signed [31:0] e_q_sum;

  assign e_i_sum = ((32'(e_i_high) <<< 6) + 32'(e_i_low)) >>> 11;
  assign e_q_sum = ((32'(e_q_high) <<< 6) + 32'(e_q_low)) >>> 11;

  always_ff @(posedge clk) begin
    if (valid[6])
      e_out[index[6]] <= {clamp(e_q_sum), clamp(e_i_sum)};
  end

  assign e_load       = valid[6];
  assign e_load_ctx   = ctx[6];
  assign e_load_index = index[6];

endmodule
