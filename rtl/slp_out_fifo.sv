// Output FIFO of three vectors and the output stream register.
module slp_out_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SCALED BEATS
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [63:0] beat_data,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // SEQUENCER
  output logic        credit_return
);

  localparam int VECTORS = 3;
  localparam int BEATS = 8;

  // WRITE SIDE
  logic [1:0] write_vector;
  logic [2:0] write_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_vector <= '0;
      write_beat <= '0;
    end else if (beat_valid) begin
      write_beat <= write_beat + 3'd1;
      if (write_beat == 3'(BEATS - 1))
        write_vector <= write_vector == 2'(VECTORS - 1) ? 2'd0 : write_vector + 2'd1;
    end
  end

  // STORAGE
  // Each beat is a gated group of 64 flops without reset, because a beat is
  // read only after the vector's last beat has been written.
  logic [63:0] storage [VECTORS][BEATS];

  for (genvar v = 0; v < VECTORS; v++) begin : g_vector
    for (genvar j = 0; j < BEATS; j++) begin : g_beat
      logic        write_clk;
      logic [63:0] data;

      slp_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (beat_valid && write_vector == 2'(v) && write_beat == 3'(j)),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
      );

      always_ff @(posedge write_clk)
        data <= beat_data;

      assign storage[v][j] = data;
    end
  end

  // READ SIDE
  logic [1:0] read_vector;
  logic [2:0] read_beat;
  logic [1:0] complete;      // whole vectors not yet loaded to the output
  logic       load;
  logic       load_last;
  logic       write_last;

  logic [1:0] complete_kept;
  logic [1:0] complete_taken;

  assign write_last = beat_valid && beat_last;
  assign complete_kept = complete + {1'b0, write_last};
  assign complete_taken = complete_kept - 2'd1;
  assign load = (!m_axis_tvalid || m_axis_tready) && complete != 2'd0;
  assign load_last = load && read_beat == 3'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_vector <= '0;
      read_beat <= '0;
      complete <= '0;
    end else begin
      complete <= load_last ? complete_taken : complete_kept;
      if (load) begin
        read_beat <= read_beat + 3'd1;
        if (load_last)
          read_vector <= read_vector == 2'(VECTORS - 1) ? 2'd0 : read_vector + 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic [63:0] read_data;

  always_comb begin
    read_data = storage[0][read_beat];
    for (int v = 1; v < VECTORS; v++)
      if (read_vector == 2'(v))
        read_data = storage[v][read_beat];
  end

  always_ff @(posedge clk) begin
    if (load)
      m_axis_tdata <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= read_beat == 3'(BEATS - 1);
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      credit_return <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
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

  fifo_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(write_last && complete == 2'(VECTORS) && !load_last));
  write_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    beat_valid |-> beat_last == (write_beat == 3'(BEATS - 1)));
`endif

endmodule
