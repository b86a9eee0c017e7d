// One complex multiply lane with its channel and operand registers.
module slp_mac_lane
  import slp_pkg::*;
(
  input  logic                    clk,
  input  logic [2*H_W-1:0]        chan_element,     // read data, Q above I
  input  logic [ELEM_W-1:0]       operand_element,  // context value, Q above I
  input  logic                    operand_zero,
  input  logic                    conjugate,
  output logic signed [2*H_W:0]   product_i,
  output logic signed [2*H_W:0]   product_q
);

  function automatic logic signed [OP_W-1:0] to_operand (input logic signed [X_W-1:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [X_W:0]   biased;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [X_W-2:0] scaled;
    biased = value + 15'sd2;
    scaled = biased[X_W:2];
    return (scaled > 13'sd2047) ? 12'sd2047 : scaled[OP_W-1:0];
  endfunction

  // CHANNEL AND OPERAND REGISTERS
  // The channel register holds the conjugate in U, so that the product stages
  // do not depend on the phase. Q needs one more bit because -2048 can occur.
  logic signed [H_W-1:0]  chan_i;
  logic signed [H_W:0]    chan_q;
  logic signed [H_W-1:0]  element_q;
  logic signed [OP_W-1:0] operand_i;
  logic signed [OP_W-1:0] operand_q;

  assign element_q = chan_element[2*H_W-1:H_W];

  always_ff @(posedge clk) begin
    chan_i    <= chan_element[H_W-1:0];
    chan_q    <= conjugate ? -(H_W + 1)'(element_q) : (H_W + 1)'(element_q);
    operand_i <= operand_zero ? '0 : to_operand(operand_element[X_W-1:0]);
    operand_q <= operand_zero ? '0 : to_operand(operand_element[ELEM_W-1:X_W]);
  end

  // PRODUCTS
  logic signed [2*H_W-1:0] product_ii;
  logic signed [2*H_W-1:0] product_qq;
  logic signed [2*H_W-1:0] product_iq;
  logic signed [2*H_W-1:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= chan_i * operand_i;
    product_qq <= chan_q * operand_q;
    product_iq <= chan_i * operand_q;
    product_qi <= chan_q * operand_i;
  end

  // COMPLEX SUM
  always_ff @(posedge clk) begin
    product_i <= product_ii - product_qq;
    product_q <= product_iq + product_qi;
  end

endmodule
