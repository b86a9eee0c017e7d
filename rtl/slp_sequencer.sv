// Slot counter, the two vector contexts, queue reads and output credits.
module slp_sequencer
  import slp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // SETTINGS
  input  logic                  active_bank,
  input  logic [STEP_W-1:0]     step,
  input  logic [4*RADIUS_W-1:0] radius,

  // QUEUE
  input  logic [7:0]            write_ptr,
  output logic                  read_start,
  output logic                  read_request,
  output logic [7:0]            read_addr,
  output logic                  read_ctx,

  // OUTPUT
  input  logic                  credit_return,
  output logic                  capture,

  // STATUS
  output logic [1:0]            ctx_busy,
  output logic [1:0]            ctx_bank,

  // PARTITION PORTS
  output logic                  seq_start,
  output logic                  seq_ctx,
  output logic                  seq_run,
  output logic                  seq_phase,
  output logic [2:0]            seq_iter,
  output logic                  seq_bank,
  output logic [STEP_W-1:0]     seq_step,
  output logic [4*RADIUS_W-1:0] seq_radius
);

  // SCHEDULE
  // Cycle numbers are those of the partitions, whose port registers add one
  // cycle, so a top register loaded at the end of cycle c drives its port in
  // cycle c + 1 and the partition acts on it in cycle c + 2.
  localparam int SLOT_CYCLES = 8;
  localparam int PHASES = 16;
  localparam int CREDITS = 3;
  localparam int DECIDE_CYCLE = 5;       // start decision registered
  localparam int ISSUE_CYCLE = 6;        // seq_ ports loaded, high from cycle 7 (-1)
  localparam int READ_EVEN_CYCLE = 6;    // beam 2k read at the port in cycle -1
  localparam int READ_ODD_CYCLE = 7;     // beam 2k+1 read at the port in cycle 0
  localparam int X_EVEN_READY = 15;      // U7 feed 2k in the spine registers
  localparam int X_ODD_READY = 17;       // U7 feed 2k+1 in the spine registers
  localparam int X_HOLD_END = 22;        // last cycle both are still there
  localparam int CAPTURE_CYCLE = X_ODD_READY + 1;

  // The finish is seen at the decision in the slot after U7, so the capture
  // falls in the context's next slot, ahead of that slot's own decision.
  localparam int CAPTURE_SLOT_CYCLE = CAPTURE_CYCLE - 2 * SLOT_CYCLES;

  if (CAPTURE_CYCLE <= X_EVEN_READY || CAPTURE_CYCLE > X_HOLD_END
      || CAPTURE_SLOT_CYCLE < 0 || CAPTURE_SLOT_CYCLE > DECIDE_CYCLE
      || ISSUE_CYCLE != DECIDE_CYCLE + 1 || READ_ODD_CYCLE != SLOT_CYCLES - 1) begin : g_offset_check
    $error("sequencer offsets out of range");
  end

  // SLOT COUNTER
  logic [2:0] cycle;
  logic       slot_ctx;     // context of the slot now running
  logic       next_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      slot_ctx <= 1'b1;
    end else begin
      cycle <= cycle + 3'd1;
      if (cycle == 3'(SLOT_CYCLES - 1))
        slot_ctx <= !slot_ctx;
    end
  end

  assign next_ctx = !slot_ctx;

  // CONTEXTS
  logic [4:0]            phase [2];     // next phase to issue, PHASES when done
  logic [STEP_W-1:0]     ctx_step [2];
  logic [4*RADIUS_W-1:0] ctx_radius [2];
  logic [7:0]            read_ptr;
  logic [1:0]            credits;

  logic decide;
  logic finished;
  logic idle;
  logic vector_ready;
  logic start;

  assign decide = cycle == 3'(DECIDE_CYCLE);
  assign finished = ctx_busy[next_ctx] && phase[next_ctx] == 5'(PHASES);
  assign idle = !ctx_busy[next_ctx] || finished;
  assign vector_ready = write_ptr != read_ptr;
  assign start = decide && idle && vector_ready && credits != 2'd0;
  assign read_start = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy <= '0;
      ctx_bank <= '0;
      phase[0] <= '0;
      phase[1] <= '0;
      ctx_step[0] <= '0;
      ctx_step[1] <= '0;
      ctx_radius[0] <= '0;
      ctx_radius[1] <= '0;
      read_ptr <= '0;
    end else if (decide) begin
      if (start) begin
        ctx_busy[next_ctx] <= 1'b1;
        ctx_bank[next_ctx] <= active_bank;
        phase[next_ctx] <= 5'd1;
        ctx_step[next_ctx] <= step;
        ctx_radius[next_ctx] <= radius;
        read_ptr <= read_ptr + 8'd1;
      end else if (finished) begin
        ctx_busy[next_ctx] <= 1'b0;
      end else if (ctx_busy[next_ctx]) begin
        phase[next_ctx] <= phase[next_ctx] + 5'd1;
      end
    end
  end

  // CREDITS
  // A returned credit is counted one cycle later, through a register of its own
  // beside the count.
  logic credit_late;

  always_ff @(posedge clk) begin
    if (rst)
      credit_late <= 1'b0;
    else
      credit_late <= credit_return;
  end

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 2'(CREDITS);
    else
      credits <= credits - {1'b0, start} + {1'b0, credit_late};
  end

  // DECISION
  logic       start_q;
  logic       run_q;
  logic       finish_q;
  logic [3:0] phase_q;
  logic       ctx_q;
  logic [6:0] read_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      run_q <= 1'b0;
      finish_q <= 1'b0;
      phase_q <= '0;
      ctx_q <= 1'b0;
      read_slot_q <= '0;
    end else if (decide) begin
      start_q <= start;
      run_q <= start || (ctx_busy[next_ctx] && !finished);
      finish_q <= finished;
      phase_q <= start ? 4'd0 : phase[next_ctx][3:0];
      ctx_q <= next_ctx;
      read_slot_q <= read_ptr[6:0];
    end
  end

  assign read_request = start_q && (cycle == 3'(READ_EVEN_CYCLE) || cycle == 3'(READ_ODD_CYCLE));
  assign read_addr = {read_slot_q, cycle == 3'(READ_ODD_CYCLE)};
  assign read_ctx = ctx_q;
  assign capture = finish_q && cycle == 3'(CAPTURE_SLOT_CYCLE);

  // PARTITION PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_start <= 1'b0;
      seq_ctx <= 1'b0;
      seq_run <= 1'b0;
      seq_phase <= 1'b0;
      seq_iter <= '0;
      seq_bank <= 1'b0;
      seq_step <= '0;
      seq_radius <= '0;
    end else begin
      seq_start <= cycle == 3'(ISSUE_CYCLE);
      if (cycle == 3'(ISSUE_CYCLE)) begin
        seq_ctx <= ctx_q;
        seq_run <= run_q;
        seq_phase <= phase_q[0];
        seq_iter <= phase_q[3:1];
        seq_bank <= ctx_bank[ctx_q];
        seq_step <= ctx_step[ctx_q];
        seq_radius <= ctx_radius[ctx_q];
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start after the first reset, because a simulation that starts
  // from random register values reaches the first clock edge before the reset
  // synchronizer has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    credits <= 2'(CREDITS) && !(credits == 2'(CREDITS) && credit_late && !start));
`endif

endmodule
