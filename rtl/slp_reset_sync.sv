// Reset synchronizer: the raw reset enters the first flop as data, so that the
// reset both asserts and releases on clock edges. rst rises at the second
// rising edge that samples rst_n low and falls at the second that samples it
// high. The ports that must close at once are gated by the raw reset in the
// top.
module slp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic released
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // In test mode the port controls the reset directly, so that scan capture
  // does not depend on the synchronizer's state. The multiplexer is a kit cell, so
  // that a low test_mode closes the raw reset's arm in the netlist too: a
  // synthesized one kept a consensus term through which the raw reset reached
  // the registers in every mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_L u_reset_mux (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst)
  );

  // The ports' gating takes the release apart from the reset tree, so that the
  // raw reset reaches them through a gate or two in every mode.
  assign released = test_mode || stage2;

endmodule
