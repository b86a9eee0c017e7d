// Spine register of one partition column, driven east and west to all partitions.
module slp_spine
  import slp_pkg::*;
(
  input  logic               clk,
  input  logic [SLICE_W-1:0] x_in,
  input  logic [SLICE_W-1:0] e_in,
  output logic [SLICE_W-1:0] x_out,
  output logic [SLICE_W-1:0] e_out
);

  // Runs free and without reset, because every value on it is replaced by the
  // schedule before any partition reads it.
  always_ff @(posedge clk) begin
    x_out <= x_in;
    e_out <= e_in;
  end

endmodule
