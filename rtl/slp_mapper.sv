// Input framing, symbol mapping and the shared port of the eight symbol queues.
module slp_mapper
  import slp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // SYMBOL STREAM
  input  logic [31:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // SEQUENCER
  input  logic                read_start,     // a vector leaves the queues
  input  logic                read_request,   // queue read in the next port cycle
  input  logic [7:0]          read_addr,
  input  logic                read_ctx,
  output logic [7:0]          write_ptr,      // vectors written, with a wrap bit
  output logic [7:0]          queued,         // vectors accepted and not started
  output logic [15:0]         drops,

  // QUEUE PORTS
  output logic                sym_en,
  output logic                sym_we,
  output logic [7:0]          sym_addr,
  output logic                sym_ctx,
  output logic [PARTS*32-1:0] sym_wdata
);

  localparam int QUEUE_DEPTH = 128;
  localparam int VECTOR_BITS = 96;
  localparam int BUFFER_DEPTH = 2;

  // FRAMING
  logic       accept;
  logic [1:0] beat;
  logic       discard;
  logic [31:0] beat0;
  logic [31:0] beat1;
  logic       vector_in;
  logic       vector_drop;
  logic [1:0] beat_next;
  logic       discard_next;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_comb begin
    vector_in = 1'b0;
    vector_drop = 1'b0;
    beat_next = beat;
    discard_next = discard;
    if (accept) begin
      if (discard) begin
        if (s_axis_tlast)
          discard_next = 1'b0;
      end else if (beat == 2'd2) begin
        beat_next = 2'd0;
        if (s_axis_tlast) begin
          vector_in = 1'b1;
        end else begin
          vector_drop = 1'b1;
          discard_next = 1'b1;
        end
      end else if (s_axis_tlast) begin
        vector_drop = 1'b1;
        beat_next = 2'd0;
      end else begin
        beat_next = beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
      discard <= 1'b0;
    end else begin
      beat <= beat_next;
      discard <= discard_next;
    end
  end

  // The beat registers load on the beat count alone, so that tvalid does not
  // fan out to them. A beat that is not taken is overwritten by the one that is.
  always_ff @(posedge clk) begin
    if (beat == 2'd0)
      beat0 <= s_axis_tdata;
    if (beat == 2'd1)
      beat1 <= s_axis_tdata;
  end

  // DROP COUNTER
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= 1'b0;
      drops <= '0;
    end else begin
      drop_seen <= vector_drop;
      if (drop_seen && drops != '1)
        drops <= drops + 16'd1;
    end
  end

  // VECTOR BUFFER
  logic [VECTOR_BITS-1:0] buffer [BUFFER_DEPTH];
  logic                   buffer_head;
  logic                   buffer_tail;
  logic [1:0]             buffer_count;
  logic [1:0]             buffer_count_next;
  logic                   buffer_pop;

  // The free tail entry takes every third-beat candidate, and only the tail
  // pointer waits for the handshake.
  always_ff @(posedge clk) begin
    if (beat == 2'd2 && buffer_count != 2'(BUFFER_DEPTH))
      buffer[buffer_tail] <= {s_axis_tdata, beat1, beat0};
  end

  assign buffer_count_next = buffer_count + {1'b0, vector_in} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (vector_in)
        buffer_tail <= !buffer_tail;
      if (buffer_pop)
        buffer_head <= !buffer_head;
      buffer_count <= buffer_count_next;
    end
  end

  // OCCUPANCY AND READY
  // The count covers vectors in the buffer and in the queues, so tready
  // already reserves room for what the buffer still has to write. The room
  // tests are made on the registered counts for each outcome of the cycle,
  // which keeps tvalid to a few gates before s_axis_tready.
  logic       assembling_next;
  logic       queue_room;
  logic       buffer_room;
  logic       below_full;
  logic       below_full_less_one;
  logic       buffer_empty;
  logic       buffer_single;

  logic [7:0] queued_up;
  logic [7:0] queued_down;

  assign queued_up = queued + 8'd1;
  assign queued_down = queued - 8'd1;
  assign assembling_next = !discard_next && beat_next != 2'd0;
  assign below_full = queued < 8'(QUEUE_DEPTH);
  assign below_full_less_one = queued < 8'(QUEUE_DEPTH - 1);
  assign buffer_empty = buffer_count == 2'd0;
  assign buffer_single = buffer_count == 2'd1;

  always_comb begin
    case ({vector_in, read_start})
      2'b10:   queue_room = below_full_less_one;
      2'b01:   queue_room = 1'b1;
      default: queue_room = below_full;
    endcase
    case ({vector_in, buffer_pop})
      2'b10:   buffer_room = buffer_empty;
      2'b01:   buffer_room = 1'b1;
      default: buffer_room = buffer_empty || buffer_single;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      case ({vector_in, read_start})
        2'b10:   queued <= queued_up;
        2'b01:   queued <= queued_down;
        default: ;
      endcase
      s_axis_tready <= (assembling_next || discard_next || queue_room) && buffer_room;
    end
  end

  // SYMBOL MAPPING
  logic                   write_beam;
  logic                   write_grant;
  logic [6:0]             write_slot;
  logic [VECTOR_BITS-1:0] head;

  assign head = buffer[buffer_head];
  assign write_grant = !read_request && buffer_count != 2'd0;
  assign buffer_pop = write_grant && write_beam;
  assign write_slot = write_ptr[6:0];

  for (genvar k = 0; k < PARTS; k++) begin : g_map
    logic [5:0]        index;
    logic [1:0]        ring;
    logic signed [11:0] u_i;
    logic signed [11:0] u_q;

    assign index = head[12*k + 6*write_beam +: 6];

    slp_phasor_rom u_rom (
      .index (index),
      .ring  (ring),
      .u_i   (u_i),
      .u_q   (u_q)
    );

    always_ff @(posedge clk)
      sym_wdata[32*k +: 26] <= {ring, u_q, u_i};

    assign sym_wdata[32*k + 26 +: 6] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_beam <= 1'b0;
      write_ptr <= '0;
    end else if (write_grant) begin
      write_beam <= !write_beam;
      if (write_beam)
        write_ptr <= write_ptr + 8'd1;
    end
  end

  // QUEUE PORT
  // Sequencer reads take the port, and a mapper write waits for the next free
  // cycle, even between the two beams of one vector.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_en <= 1'b0;
      sym_we <= 1'b0;
      sym_addr <= '0;
      sym_ctx <= 1'b0;
    end else begin
      sym_en <= read_request || write_grant;
      sym_we <= !read_request && write_grant;
      sym_addr <= read_request ? read_addr : {write_slot, write_beam};
      sym_ctx <= read_ctx;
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

  buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(vector_in && buffer_count == 2'(BUFFER_DEPTH) && !buffer_pop));
  queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    queued <= 8'(QUEUE_DEPTH));
`endif

endmodule
