// Context registers of x and e for both contexts, and the lanes' operand select.
module slp_context
  import slp_pkg::ELEM_W, slp_pkg::VEC_W;
#(
  parameter int MAC_COUNT = slp_pkg::MAC_COUNT
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [VEC_W-1:0]                 spine_x_in,
  input  logic [VEC_W-1:0]                 spine_e_in,

  // LOADS BY CONTEXT
  input  logic [1:0]                       load_x_even,
  input  logic [1:0]                       load_x_odd,
  input  logic [1:0]                       load_e_even,
  input  logic [1:0]                       load_e_odd,

  // OPERAND SELECT
  input  logic                             operand_phase,
  input  logic                             operand_ctx,
  input  logic [2:0]                       operand_cycle,
  output logic [MAC_COUNT-1:0][ELEM_W-1:0] operand_element
);

  // CONTEXT REGISTERS
  // Each group of eight elements, the even or the odd ones of x or e of one
  // context, has its own clock gate.
  logic [1:0][15:0][ELEM_W-1:0] x_context;
  logic [1:0][15:0][ELEM_W-1:0] e_context;

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic                    x_clock;
      logic                    e_clock;
      logic [7:0][ELEM_W-1:0]  x_group;
      logic [7:0][ELEM_W-1:0]  e_group;

      slp_clock_gate u_gate_x (
        .clk       (clk),
        .enable    (p == 0 ? load_x_even[c] : load_x_odd[c]),
        .scan_en   (scan_en),
        .gated_clk (x_clock)
      );

      slp_clock_gate u_gate_e (
        .clk       (clk),
        .enable    (p == 0 ? load_e_even[c] : load_e_odd[c]),
        .scan_en   (scan_en),
        .gated_clk (e_clock)
      );

      always_ff @(posedge x_clock) begin
        for (int j = 0; j < 8; j++)
          x_group[j] <= spine_x_in[(2 * j + p) * ELEM_W +: ELEM_W];
      end

      always_ff @(posedge e_clock) begin
        for (int j = 0; j < 8; j++)
          e_group[j] <= spine_e_in[(2 * j + p) * ELEM_W +: ELEM_W];
      end

      for (genvar j = 0; j < 8; j++) begin : g_element
        assign x_context[c][2 * j + p] = x_group[j];
        assign e_context[c][2 * j + p] = e_group[j];
      end
    end
  end

  // OPERAND SELECT
  // Lane l takes element 8 * c[0] + 2 * l + odd, where odd is c[1] of a feed in
  // F and c[2] of a beam in U.
  for (genvar l = 0; l < MAC_COUNT; l++) begin : g_lane
    logic [3:0] index;

    assign index = {operand_cycle[0], 2'(l), operand_phase ? operand_cycle[2] : operand_cycle[1]};
    assign operand_element[l] = operand_phase ? e_context[operand_ctx][index]
                                              : x_context[operand_ctx][index];
  end

endmodule
