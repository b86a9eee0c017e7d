// Shared widths and constants of the precoder.
package slp_pkg;

  // ARRAY SIZE
  localparam int BEAMS = 16;
  localparam int FEEDS = 16;
  localparam int PARTS = 8;
  localparam int MAC_COUNT = 4;

  // NUMBER FORMATS
  localparam int H_W = 12;        // channel element, each of I and Q
  localparam int X_W = 14;        // x, e, r, t
  localparam int OP_W = 12;       // multiplier operand
  localparam int ACC_W = 29;      // accumulator
  localparam int U_W = 12;        // phasor
  localparam int RADIUS_W = 12;
  localparam int GAIN_W = 12;
  localparam int Y_W = 16;        // output sample
  localparam int STEP_W = 3;

  localparam int ELEM_W = 2 * X_W;        // 28 bits, Q above I
  localparam int VEC_W = 16 * ELEM_W;     // 448 bits
  localparam int SLICE_W = 2 * ELEM_W;    // 56 bits

  // SCAN
  localparam int PART_CHAINS = 16;
  localparam int TOP_CHAINS = PARTS * PART_CHAINS;

endpackage
