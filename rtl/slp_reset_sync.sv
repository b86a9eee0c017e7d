// Reset synchronizer: asserts at once, releases after two clock edges.
module slp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the port controls the reset directly, so that scan capture
  // does not depend on the synchronizer's state.
  assign rst = test_mode ? !rst_n : !stage2;

endmodule
