// IEEE 1149.1 test access port with the memory BIST control and status registers.
module slp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MEMORY BIST
  output logic        mbist_run,
  input  logic        mbist_done,     // from clk, synchronized here
  input  logic [23:0] mbist_fail      // from clk; changes only where done rises
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1535_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam int DR_W = 32;
  localparam int STAT_W = 26;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } state_t;

  // CONTROLLER
  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_shift_next = IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift_next = {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck)
    ir_shift <= ir_shift_next;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // DATA REGISTERS
  logic            done_sync;
  logic [DR_W-1:0] dr_shift;
  logic [DR_W-1:0] dr_shift_next;
  logic [DR_W-1:0] dr_capture;

  slp_sync u_done_sync (
    .clk      (tck),
    .rst      (!trst_n),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  always_comb begin
    case (instruction)
      IR_IDCODE:     dr_capture = IDCODE_VALUE;
      IR_MBIST_CTRL: dr_capture = {{(DR_W-1){1'b0}}, mbist_run};
      // The fail bits cross from clk and are taken only under the synchronized
      // done, after which they stand still.
      IR_MBIST_STAT: dr_capture = {{(DR_W-STAT_W){1'b0}}, mbist_fail & {24{done_sync}},
                                   done_sync && |mbist_fail, done_sync};
      default:       dr_capture = '0;
    endcase
  end

  // Each register enters tdi at its own top bit.
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:     dr_shift_next = {tdi, dr_shift[DR_W-1:1]};
        IR_MBIST_STAT: dr_shift_next[STAT_W-1:0] = {tdi, dr_shift[STAT_W-1:1]};
        default:       dr_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck)
    dr_shift <= dr_shift_next;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_run <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL)
      mbist_run <= dr_shift[0];
  end

  // TEST DATA OUT
  // Launched on the rising edge with the bit that the falling edge would show,
  // so the chip top can retime it and the port keeps its whole budget.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state_next == SHIFT_DR)
      tdo <= dr_shift_next[0];
    else if (state_next == SHIFT_IR)
      tdo <= ir_shift_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
