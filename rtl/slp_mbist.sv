// March C- controller for the symbol queues and the channel stores.
module slp_mbist
  import slp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // TAP
  input  logic                 run_tck,     // MBIST_CTRL run bit, on tck
  output logic                 done,
  output logic [3*PARTS-1:0]   fail,

  // PARTITION PORTS
  output logic                 bist_mode,
  output logic                 bist_q,
  output logic                 bist_c,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic                 bist_wbit,
  output logic                 bist_rcmp,
  output logic                 bist_clr,
  input  logic [3*PARTS-1:0]   bist_fail
);

  localparam int QUEUE_LAST = 255;
  localparam int CHANNEL_LAST = 63;
  localparam int ELEMENTS = 6;
  localparam int DRAIN_CYCLES = 16;   // port, collar, macro and compare registers

  // RUN BIT
  logic run;
  logic run_last;
  logic run_rise;

  slp_sync u_run_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (run_tck),
    .sync_out (run)
  );

  always_ff @(posedge clk) begin
    if (rst)
      run_last <= 1'b0;
    else
      run_last <= run;
  end

  assign run_rise = run && !run_last;

  // MARCH SEQUENCE
  // Elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0.
  typedef enum logic [1:0] {IDLE, CLEAR, MARCH, DRAIN} state_t;

  state_t     state;
  logic       channel;        // 0 queues, 1 channel stores
  logic [2:0] element;
  logic       second;         // second operation of a two-operation element
  logic [7:0] addr;
  logic [4:0] drain;
  logic [7:0] last_addr;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       op_write;
  logic       op_bit;

  assign last_addr = channel ? 8'(CHANNEL_LAST) : 8'(QUEUE_LAST);
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'(ELEMENTS - 1);
  assign element_end = descending ? addr == 8'd0 : addr == last_addr;
  assign op_write = element == 3'd0 || second;
  assign op_bit = op_write ? (element == 3'd1 || element == 3'd3)
                           : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      channel <= 1'b0;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      drain <= '0;
      done <= 1'b0;
    end else if (run_rise) begin
      state <= CLEAR;
      done <= 1'b0;
    end else if (!run) begin
      state <= IDLE;
    end else begin
      case (state)
        CLEAR: begin
          state <= MARCH;
          channel <= 1'b0;
          element <= '0;
          second <= 1'b0;
          addr <= '0;
        end
        MARCH:
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element != 3'(ELEMENTS - 1)) begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? last_addr : 8'd0;
            end else if (!channel) begin
              channel <= 1'b1;
              element <= '0;
              addr <= '0;
            end else begin
              state <= DRAIN;
              drain <= '0;
            end
          end
        DRAIN: begin
          drain <= drain + 5'd1;
          if (drain == 5'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // FAIL BITS
  // Taken at the end of a run, on the edge where done rises, and held until the
  // next run ends, so the TAP can read them without a synchronizer while its
  // synchronized done is high. Neither a run's start nor a core reset clears
  // them: done falls then, and the TAP sees it fall two tck edges later, while
  // the fail bits must still be those of the run that done reports. The TAP
  // masks them with its synchronized done, so they read 0 until a run ends.
  always_ff @(posedge clk) begin
    if (!rst && state == DRAIN && drain == 5'(DRAIN_CYCLES - 1) && run && !run_rise)
      fail <= bist_fail;
  end

  // PARTITION PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      bist_q <= 1'b0;
      bist_c <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_wbit <= 1'b0;
      bist_rcmp <= 1'b0;
      bist_clr <= 1'b0;
    end else begin
      bist_mode <= run && state != IDLE;
      bist_q <= run && state == MARCH && !channel;
      bist_c <= run && state == MARCH && channel;
      bist_we <= run && state == MARCH && op_write;
      bist_addr <= addr;
      bist_wbit <= op_bit;
      bist_rcmp <= run && state == MARCH && !op_write;
      bist_clr <= run && state == CLEAR;
    end
  end

endmodule
