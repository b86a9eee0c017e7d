// Target points of both beams and contexts from the symbol queue reads.
module slp_target
  import slp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync,

  // QUEUE READ
  input  logic                          read,        // read at the macro in this cycle
  input  logic                          read_beam,
  input  logic                          read_ctx,
  input  logic [4*RADIUS_W-1:0]         radius,
  input  logic [25:0]                   queue_rdata,   // ring and phasor

  // TARGETS BY CONTEXT AND BEAM
  output logic [1:0][1:0][ELEM_W-1:0]   target_point,
  output logic [1:0][1:0][2*U_W-1:0]    target_phasor,
  output logic [1:0][1:0][1:0]          target_ring
);

  // READ DATA STAGE
  logic                    data_valid;
  logic                    data_beam;
  logic                    data_ctx;
  logic [4*RADIUS_W-1:0]   data_radius;

  always_ff @(posedge clk) begin
    if (rst_sync)
      data_valid <= 1'b0;
    else
      data_valid <= read;
  end

  always_ff @(posedge clk) begin
    data_beam   <= read_beam;
    data_ctx    <= read_ctx;
    data_radius <= radius;
  end

  // SYMBOL STAGE
  logic                    symbol_valid;
  logic                    symbol_beam;
  logic                    symbol_ctx;
  logic [1:0]              symbol_ring;
  logic [RADIUS_W-1:0]     symbol_radius;
  logic signed [U_W-1:0]   symbol_u_i;
  logic signed [U_W-1:0]   symbol_u_q;

  always_ff @(posedge clk) begin
    if (rst_sync)
      symbol_valid <= 1'b0;
    else
      symbol_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    symbol_beam   <= data_beam;
    symbol_ctx    <= data_ctx;
    symbol_ring   <= queue_rdata[25:24];
    symbol_radius <= data_radius[queue_rdata[25:24] * RADIUS_W +: RADIUS_W];
    symbol_u_i    <= queue_rdata[U_W-1:0];
    symbol_u_q    <= queue_rdata[2*U_W-1:U_W];
  end

  // TARGET REGISTERS
  logic signed [RADIUS_W:0]      radius_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [RADIUS_W+U_W:0]  scaled_i;   // rounded below bit 11
  logic signed [RADIUS_W+U_W:0]  scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign radius_signed = {1'b0, symbol_radius};
  assign scaled_i = radius_signed * symbol_u_i + 25'sd1024;
  assign scaled_q = radius_signed * symbol_u_q + 25'sd1024;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      target_point[symbol_ctx][symbol_beam]  <= {scaled_q[X_W+10:11], scaled_i[X_W+10:11]};
      target_phasor[symbol_ctx][symbol_beam] <= {symbol_u_q, symbol_u_i};
      target_ring[symbol_ctx][symbol_beam]   <= symbol_ring;
    end
  end

endmodule
