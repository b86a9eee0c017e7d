// The complex multiply lanes, their sum and the two accumulators.
module slp_mac_array
  import slp_pkg::H_W, slp_pkg::ELEM_W, slp_pkg::ACC_W, slp_pkg::STEP_W;
#(
  parameter int MAC_COUNT = slp_pkg::MAC_COUNT
) (
  input  logic                                clk,
  input  logic                                rst_sync,
  input  logic [1:0][63:0]                    chan_rdata,
  input  logic [MAC_COUNT-1:0][ELEM_W-1:0]    operand_element,

  // OPERAND STAGE TAG
  input  logic                                operand_valid,
  input  logic                                operand_phase,
  input  logic                                operand_ctx,
  input  logic                                operand_zero,
  input  logic [2:0]                          operand_cycle,
  input  logic [2:0]                          operand_iter,
  input  logic [STEP_W-1:0]                   operand_step,

  // COMPLETE SUM
  output logic                                done_valid,
  output logic                                done_phase,
  output logic                                done_ctx,
  output logic                                done_index,  // beam or feed 2k + index
  output logic [2:0]                          done_iter,
  output logic [STEP_W-1:0]                   done_step,
  output logic signed [ACC_W-1:0]             result_i,
  output logic signed [ACC_W-1:0]             result_q
);

  localparam int PRODUCT_W = 2 * H_W + 1;

  // LANES
  logic [MAC_COUNT-1:0][PRODUCT_W-1:0] product_i;
  logic [MAC_COUNT-1:0][PRODUCT_W-1:0] product_q;

  for (genvar l = 0; l < MAC_COUNT; l++) begin : g_lane
    slp_mac_lane u_lane (
      .clk             (clk),
      .chan_element    (chan_rdata[l / 2][(l % 2) * 2 * H_W +: 2 * H_W]),
      .operand_element (operand_element[l]),
      .operand_zero    (operand_zero),
      .conjugate       (operand_phase),
      .product_i       (product_i[l]),
      .product_q       (product_q[l])
    );
  end

  // TAG PIPELINE
  // Three stages follow the lanes' operand, product and complex-sum registers.
  logic [2:0]              valid_pipe;
  logic [2:0]              phase_pipe;
  logic [2:0]              ctx_pipe;
  logic [2:0][2:0]         cycle_pipe;
  logic [2:0][2:0]         iter_pipe;
  logic [2:0][STEP_W-1:0]  step_pipe;

  always_ff @(posedge clk) begin
    if (rst_sync)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[1:0], operand_valid};
  end

  always_ff @(posedge clk) begin
    phase_pipe <= {phase_pipe[1:0], operand_phase};
    ctx_pipe   <= {ctx_pipe[1:0], operand_ctx};
    cycle_pipe <= {cycle_pipe[1:0], operand_cycle};
    iter_pipe  <= {iter_pipe[1:0], operand_iter};
    step_pipe  <= {step_pipe[1:0], operand_step};
  end

  // ACCUMULATOR SELECT
  // F sums beam 2k in cycles 0 to 3 and beam 2k+1 in 4 to 7. U sums feed 2k in
  // cycles 0, 1, 4, 5 and feed 2k+1 in 2, 3, 6, 7.
  logic       sum_valid;
  logic       sum_phase;
  logic [2:0] sum_cycle;
  logic       sum_index;
  logic       sum_first;
  logic       sum_last;

  assign sum_valid = valid_pipe[2];
  assign sum_phase = phase_pipe[2];
  assign sum_cycle = cycle_pipe[2];
  assign sum_index = sum_phase ? sum_cycle[1] : sum_cycle[2];
  assign sum_first = sum_phase ? (!sum_cycle[2] && !sum_cycle[0]) : (sum_cycle[1:0] == 2'd0);
  assign sum_last  = sum_phase ? (sum_cycle[2] && sum_cycle[0]) : (sum_cycle[1:0] == 2'd3);

  // LANE SUM AND ACCUMULATE
  logic [1:0][ACC_W-1:0]   acc_i;
  logic [1:0][ACC_W-1:0]   acc_q;
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;
  logic signed [ACC_W-1:0] next_i;
  logic signed [ACC_W-1:0] next_q;

  assign base_i = sum_first ? '0 : acc_i[sum_index];
  assign base_q = sum_first ? '0 : acc_q[sum_index];

  always_comb begin
    next_i = base_i;
    next_q = base_q;
    for (int l = 0; l < MAC_COUNT; l++) begin
      next_i = next_i + ACC_W'($signed(product_i[l]));
      next_q = next_q + ACC_W'($signed(product_q[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_i[sum_index] <= next_i;
      acc_q[sum_index] <= next_q;
    end
  end

  // COMPLETE SUM
  always_ff @(posedge clk) begin
    if (rst_sync)
      done_valid <= 1'b0;
    else
      done_valid <= sum_valid && sum_last;
  end

  always_ff @(posedge clk) begin
    done_phase <= sum_phase;
    done_ctx   <= ctx_pipe[2];
    done_index <= sum_index;
    done_iter  <= iter_pipe[2];
    done_step  <= step_pipe[2];
  end

  assign result_i = acc_i[done_index];
  assign result_q = acc_q[done_index];

endmodule
