// Configuration registers and channel writes in the core clock domain.
module slp_config
  import slp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // REQUEST FROM THE REGISTER PORT
  input  logic                   core_req,
  input  logic                   core_we,
  input  logic [11:0]            core_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            core_wdata,      // upper byte unused by every register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   core_ack,
  output logic [31:0]            core_rdata,

  // CORE STATE
  input  logic [1:0]             ctx_busy,
  input  logic [1:0]             ctx_bank,
  input  logic [7:0]             queued,
  input  logic [15:0]            drops,

  // SETTINGS
  output logic                   active_bank,
  output logic [STEP_W-1:0]      step,
  output logic [4*RADIUS_W-1:0]  radius,
  output logic [16*GAIN_W-1:0]   gains,

  // CHANNEL WRITES
  output logic [2*PARTS-1:0]     chan_we,
  output logic [5:0]             chan_addr,
  output logic                   chan_half,
  output logic [2*H_W-1:0]       chan_data
);

  localparam logic [31:0] DESIGN_ID = 32'h534C_5001;
  localparam logic [STEP_W-1:0] STEP_RESET = 3'd2;
  localparam logic [4*RADIUS_W-1:0] RADIUS_RESET =
    {12'd1536, 12'd943, 12'd526, 12'd219};
  localparam logic [GAIN_W-1:0] GAIN_RESET = 12'd1024;

  // ADDRESS DECODE
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_BANK = 12'h002;
  localparam logic [11:0] ADDR_STEP = 12'h003;
  localparam logic [11:0] ADDR_DROPS = 12'h008;

  logic is_radius;
  logic is_gain;
  logic is_channel;

  assign is_radius = core_addr[11:2] == 10'h001;
  assign is_gain = core_addr[11:4] == 8'h01;
  assign is_channel = core_addr[11:8] == 4'h1;

  // ACCESS CONTROL
  // A channel write into a bank that a running vector still reads waits here
  // with the acknowledge low.
  typedef enum logic [1:0] {IDLE, COLUMN, ACK} state_t;

  state_t state;
  logic   shadow_bank;
  logic   shadow_busy;
  logic   perform;
  logic   channel_write;
  logic   column_due;

  assign shadow_bank = !active_bank;
  assign shadow_busy = (ctx_busy[0] && ctx_bank[0] == shadow_bank)
                    || (ctx_busy[1] && ctx_bank[1] == shadow_bank);
  assign channel_write = core_we && is_channel;
  assign perform = state == IDLE && core_req && !column_due && !(channel_write && shadow_busy);

  // A core reset keeps a raised acknowledge and its read data while the
  // request is still held, so that one request never gets two: the register
  // port's request survives the reset (slp_cfg_port). A held register write
  // is then performed once more in the first cycle after the reset, since the
  // reset has undone it. A channel write is not, as its effect lies in the
  // channel memory, which the reset keeps. A held channel write between its
  // two copies stays in COLUMN and is acknowledged after the reset. A request
  // not yet performed is performed after the reset.
  logic hold;
  logic clear;
  logic replay;
  logic redo;

  assign hold = (state == ACK || state == COLUMN) && core_req;
  assign clear = rst && !hold;
  assign redo = replay && !rst;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else if (!rst) begin
      case (state)
        IDLE:
          if (perform) begin
            state <= channel_write ? COLUMN : ACK;
            core_ack <= !channel_write;
          end
        COLUMN: begin
          state <= ACK;
          core_ack <= 1'b1;
        end
        default:
          if (!core_req) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
      endcase
    end
  end

  // Set at each reset edge that keeps a held acknowledge. The port keeps the
  // request's address and data until the acknowledge has fallen, so they are
  // still the request's own in the cycle after the reset.
  always_ff @(posedge clk)
    replay <= rst && hold && state == ACK;

  // REGISTERS
  // Fields are selected by comparing the address with constant indexes, which
  // every reader of the RTL sizes alike; a product of the width and the address
  // bits was sized to the address bits by one of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      step <= STEP_RESET;
      radius <= RADIUS_RESET;
      gains <= {16{GAIN_RESET}};
    end else if ((perform || redo) && core_we) begin
      if (core_addr == ADDR_BANK && core_wdata[0])
        active_bank <= !active_bank;
      if (core_addr == ADDR_STEP)
        step <= core_wdata[STEP_W-1:0];
      for (int ring = 0; ring < 4; ring++)
        if (is_radius && core_addr[1:0] == 2'(ring))
          radius[RADIUS_W*ring +: RADIUS_W] <= core_wdata[RADIUS_W-1:0];
      for (int feed = 0; feed < 16; feed++)
        if (is_gain && core_addr[3:0] == 4'(feed))
          gains[GAIN_W*feed +: GAIN_W] <= core_wdata[GAIN_W-1:0];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (core_addr == ADDR_ID)
      read_value = DESIGN_ID;
    if (core_addr == ADDR_STATUS)
      read_value = {16'd0, queued, 5'd0, ctx_busy, active_bank};
    if (core_addr == ADDR_BANK)
      read_value = {31'd0, active_bank};
    if (core_addr == ADDR_STEP)
      read_value = {{(32-STEP_W){1'b0}}, step};
    for (int ring = 0; ring < 4; ring++)
      if (is_radius && core_addr[1:0] == 2'(ring))
        read_value = {{(32-RADIUS_W){1'b0}}, radius[RADIUS_W*ring +: RADIUS_W]};
    if (core_addr == ADDR_DROPS)
      read_value = {16'd0, drops};
    for (int feed = 0; feed < 16; feed++)
      if (is_gain && core_addr[3:0] == 4'(feed))
        read_value = {{(32-GAIN_W){1'b0}}, gains[GAIN_W*feed +: GAIN_W]};
  end

  always_ff @(posedge clk) begin
    if (clear)
      core_rdata <= '0;
    else if (!rst && perform && !core_we)
      core_rdata <= read_value;
  end

  // CHANNEL DECODE
  // H[b,f] goes to partition b >> 1 as a row element and to partition f >> 1
  // as a column element, in two cycles.
  logic [3:0] beam;
  logic [3:0] feed;
  logic [2:0] row_part;
  logic [2:0] column_part;
  logic [2:0] row_cycle;
  logic [2:0] column_cycle;
  logic [1:0] row_lane;
  logic [1:0] column_lane;

  assign beam = core_addr[7:4];
  assign feed = core_addr[3:0];
  assign row_part = beam[3:1];
  assign row_cycle = {beam[0], feed[0], feed[3]};
  assign row_lane = feed[2:1];

  // The column copy is due from the row copy until it is issued, and a core
  // reset in between only delays it, so that both copies land in one bank. Its
  // element, bank and data are kept from the row copy, since the reset moves
  // the shadow bank and a register-port reset can free the port's fields.
  // These flops are loaded with every row copy, so they need no reset.
  logic [3:0] column_beam;
  logic [3:0] column_feed;
  logic       column_bank;

  always_ff @(posedge clk)
    if (!rst && perform && channel_write) begin
      column_beam <= beam;
      column_feed <= feed;
      column_bank <= shadow_bank;
    end

  always_ff @(posedge clk)
    if (!rst)
      column_due <= perform && channel_write;

  assign column_part = column_feed[3:1];
  assign column_cycle = {column_beam[0], column_feed[0], column_beam[3]};
  assign column_lane = column_beam[2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_we <= '0;
      chan_addr <= '0;
      chan_half <= 1'b0;
    end else begin
      chan_we <= '0;
      if (perform && channel_write) begin
        chan_we[2*row_part + row_lane[1]] <= 1'b1;
        chan_addr <= {shadow_bank, 1'b0, 1'b0, row_cycle};
        chan_half <= row_lane[0];
      end else if (column_due) begin
        chan_we[2*column_part + column_lane[1]] <= 1'b1;
        chan_addr <= {column_bank, 1'b0, 1'b1, column_cycle};
        chan_half <= column_lane[0];
      end
    end
  end

  always_ff @(posedge clk)
    if (!rst && perform && channel_write)
      chan_data <= core_wdata[2*H_W-1:0];

endmodule
