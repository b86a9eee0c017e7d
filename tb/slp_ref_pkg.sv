package slp_ref_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h001;
  localparam logic [11:0] ADDR_BANK    = 12'h002;
  localparam logic [11:0] ADDR_STEP    = 12'h003;
  localparam logic [11:0] ADDR_RADIUS  = 12'h004;
  localparam logic [11:0] ADDR_DROPS   = 12'h008;
  localparam logic [11:0] ADDR_GAIN    = 12'h010;
  localparam logic [11:0] ADDR_CHANNEL = 12'h100;

  localparam logic [31:0] ID_VALUE     = 32'h534C_5001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1535_0001;
  localparam int          STEP_RESET   = 2;
  localparam int          GAIN_RESET   = 1024;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;
  localparam logic [3:0] IR_CAPTURE    = 4'b0101;

  function automatic int radius_reset(int ring);
    case (ring)
      0: return 219;
      1: return 526;
      2: return 943;
      default: return 1536;
    endcase
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // The bench draws from its own xorshift streams, so that every simulator
  // sees the same stimulus for the same seed.
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned seed_stream(int unsigned seed, int unsigned stream);
    int unsigned state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    repeat (4) void'(next_random(state));
    return state;
  endfunction

  // FIXED-POINT ARITHMETIC
  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint op(longint value);
    return sat(rnd(value, 2), 12);
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  // CONSTELLATION
  typedef struct packed {
    logic [63:0][11:0] i;
    logic [63:0][11:0] q;
    logic [63:0][1:0]  ring;
  } constellation_t;

  function automatic int round_nearest(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  function automatic constellation_t build_constellation();
    constellation_t table_out;
    real pi = 3.14159265358979323846;
    for (int n = 0; n < 64; n++) begin
      int ring, points, point;
      real angle;
      if (n < 4) begin
        ring = 0; points = 4; point = n;
      end else if (n < 16) begin
        ring = 1; points = 12; point = n - 4;
      end else if (n < 36) begin
        ring = 2; points = 20; point = n - 16;
      end else begin
        ring = 3; points = 28; point = n - 36;
      end
      angle = (2.0 * point + 1.0) * pi / points;
      table_out.ring[n] = 2'(ring);
      table_out.i[n] = 12'(round_nearest(2048.0 * $cos(angle)));
      table_out.q[n] = 12'(round_nearest(2048.0 * $sin(angle)));
    end
    return table_out;
  endfunction

  // PROJECTION
  function automatic void project(input longint r_i, input longint r_q, input longint t_i, input longint t_q,
                                  input longint u_i, input longint u_q, input int ring,
                                  output longint e_i, output longint e_q);
    /* verilator no_inline_task */
    longint d_i = r_i - t_i;
    longint d_q = r_q - t_q;
    longint along, across, limit, width;
    e_i = sat(-d_i, 14);
    e_q = sat(-d_q, 14);
    if (ring < 3)
      return;
    along = rnd(d_i * u_i + d_q * u_q, 11);
    across = rnd(d_q * u_i - d_i * u_q, 11);
    if (along < 0)
      return;
    limit = (along >>> 3) - (along >>> 6);
    if (across > limit)
      width = limit - across;
    else if (across < -limit)
      width = -limit - across;
    else
      width = 0;
    e_i = sat(rnd(-width * u_q, 11), 14);
    e_q = sat(rnd(width * u_i, 11), 14);
  endfunction

  // PRECODER
  // chan holds H[b,f] at 16b+f as {Q, I}, and symbols the 16 indices of a
  // vector in bits 6b+5:6b. The iterate x leaves in x_i and x_q.
  function automatic void precode(input constellation_t points, input logic [23:0] chan [256],
                                  input logic [95:0] symbols, input int step, input int radius [4],
                                  output longint x_i [16], output longint x_q [16]);
    /* verilator no_inline_task */
    longint h_i [256], h_q [256];
    longint u_i [16], u_q [16], t_i [16], t_q [16];
    longint e_i [16], e_q [16];
    int ring [16];
    /* verilator unroll_disable */
    for (int k = 0; k < 256; k++) begin
      h_i[k] = signed12(chan[k][11:0]);
      h_q[k] = signed12(chan[k][23:12]);
    end
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      int index = int'(symbols[6 * b +: 6]);
      ring[b] = points.ring[index];
      u_i[b] = signed12(points.i[index]);
      u_q[b] = signed12(points.q[index]);
      t_i[b] = rnd(longint'(radius[ring[b]]) * u_i[b], 11);
      t_q[b] = rnd(longint'(radius[ring[b]]) * u_q[b], 11);
    end
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++) begin
      x_i[f] = 0;
      x_q[f] = 0;
    end
    /* verilator unroll_disable */
    for (int iteration = 0; iteration < 8; iteration++) begin
      // forward and projection
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++) begin
        longint acc_i = 0, acc_q = 0;
        /* verilator unroll_disable */
        for (int f = 0; f < 16; f++) begin
          longint o_i = op(x_i[f]);
          longint o_q = op(x_q[f]);
          acc_i += h_i[16 * b + f] * o_i - h_q[16 * b + f] * o_q;
          acc_q += h_i[16 * b + f] * o_q + h_q[16 * b + f] * o_i;
        end
        project(sat(rnd(acc_i, 9), 14), sat(rnd(acc_q, 9), 14), t_i[b], t_q[b], u_i[b], u_q[b], ring[b],
                e_i[b], e_q[b]);
      end
      // update with the conjugate channel
      /* verilator unroll_disable */
      for (int f = 0; f < 16; f++) begin
        longint acc_i = 0, acc_q = 0;
        /* verilator unroll_disable */
        for (int b = 0; b < 16; b++) begin
          longint o_i = op(e_i[b]);
          longint o_q = op(e_q[b]);
          acc_i += h_i[16 * b + f] * o_i + h_q[16 * b + f] * o_q;
          acc_q += h_i[16 * b + f] * o_q - h_q[16 * b + f] * o_i;
        end
        x_i[f] = sat(x_i[f] + rnd(acc_i, 9 + step), 14);
        x_q[f] = sat(x_q[f] + rnd(acc_q, 9 + step), 14);
      end
    end
  endfunction

  // OUTPUT SCALING AND BEATS
  function automatic logic [15:0] scale(longint x, int gain);
    return 16'(sat(rnd(x * longint'(gain), 8), 16));
  endfunction

  function automatic logic [63:0] output_beat(input longint x_i [16], input longint x_q [16],
                                              input int gain [16], input int beat);
    int even = 2 * beat;
    int odd = 2 * beat + 1;
    return {scale(x_q[odd], gain[odd]), scale(x_i[odd], gain[odd]),
            scale(x_q[even], gain[even]), scale(x_i[even], gain[even])};
  endfunction

endpackage
