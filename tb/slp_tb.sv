`timescale 1ns/1ps

module slp_tb;
  import slp_ref_pkg::*;

  // CLOCKS AND RESETS
  realtime clk_period = 0.941176;
  logic    clk = 0;
  logic    cfg_clk = 0;
  logic    tck = 0;
  logic    rst_n = 0;
  logic    cfg_rst_n = 0;
  logic    trst_n = 0;

  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941176;
    high = clk_period / 2.0;
    forever begin
      #(high) clk = 1;
      #(clk_period - high) clk = 0;
    end
  end

  initial begin
    #0.3;
    forever #4 cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.7;
    forever #10 tck = ~tck;
  end

  // DEVICE UNDER TEST
  logic [31:0]  s_axis_tdata = 0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 0;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [11:0]  cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [127:0] scan_in = 0;
  logic [127:0] scan_out;

  slp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  string test_name = "";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
  endfunction

  always @(errors)
    if (errors >= 60) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end

  // RANDOM STREAMS
  int unsigned seed = 1;
  int unsigned rng_data = 1;
  int unsigned rng_source = 2;
  int unsigned rng_sink = 3;
  int unsigned rng_test = 4;
  int unsigned rng_junk = 5;

  function automatic int unsigned draw(int unsigned limit);
    return next_random(rng_test) % limit;
  endfunction

  function automatic int unsigned junk();
    return next_random(rng_junk);
  endfunction

  constellation_t constellation;

  // Loops that call tasks or the reference carry Verilator's unroll_disable.
  // Unrolled, the inlined copies made the bench's C++ take minutes to compile.

  // CORE CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // REGISTER AND CHANNEL MODEL
  // Every write that changes what a vector start copies makes a start
  // version, and every gain write a gain version. An output vector must match
  // one version of each, at least the newest acknowledged before its last
  // input beat and never older than the one the previous vector used.
  localparam int VERSIONS = 160;

  logic [23:0] bank_chan [2][256];
  int          active_bank = 0;
  int          model_step = STEP_RESET;
  int          model_radius [4];
  int          model_gain [16];

  logic [23:0] start_chan [VERSIONS][256];
  int          start_step [VERSIONS];
  int          start_radius [VERSIONS][4];
  int          start_bank [VERSIONS];
  int          gain_table [VERSIONS][16];
  int          start_count = 0;
  int          gain_count = 0;
  int          start_floor = 0;
  int          gain_floor = 0;
  int          start_seen = 0;
  int          gain_seen = 0;
  int          pending_start = -1;
  int          pending_gain = -1;

  function automatic int push_start_version();
    if (start_count >= VERSIONS) begin
      fail("bench: too many start versions");
      return start_count - 1;
    end
    for (int k = 0; k < 256; k++)
      start_chan[start_count][k] = bank_chan[active_bank][k];
    start_step[start_count] = model_step;
    for (int q = 0; q < 4; q++)
      start_radius[start_count][q] = model_radius[q];
    start_bank[start_count] = active_bank;
    start_count++;
    return start_count - 1;
  endfunction

  function automatic int push_gain_version();
    if (gain_count >= VERSIONS) begin
      fail("bench: too many gain versions");
      return gain_count - 1;
    end
    for (int f = 0; f < 16; f++)
      gain_table[gain_count][f] = model_gain[f];
    gain_count++;
    return gain_count - 1;
  endfunction

  // EXPECTED VECTORS
  typedef struct packed {
    logic [95:0] symbols;
    longint      accept_cycle;
    int          start_floor;
    int          gain_floor;
    int          number;
  } expected_t;

  expected_t expected [$];
  int        vectors_accepted = 0;
  int        vectors_checked = 0;
  int        drops_model = 0;

  // Everything in the core's domain is lost, the settings return to their
  // reset values and bank 0 becomes active; the channel memories are kept.
  function automatic void core_reset_model();
    expected.delete();
    active_bank = 0;
    model_step = STEP_RESET;
    for (int q = 0; q < 4; q++)
      model_radius[q] = radius_reset(q);
    for (int f = 0; f < 16; f++)
      model_gain[f] = GAIN_RESET;
    start_floor = push_start_version();
    gain_floor = push_gain_version();
    start_seen = start_floor;
    gain_seen = gain_floor;
    drops_model = 0;
  endfunction

  always @(negedge rst_n)
    core_reset_model();

  // SYMBOL SOURCE
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    int          gap;
    longint      not_before;
  } beat_t;

  beat_t  source_beats [$];
  beat_t  source_beat;
  bit     source_loaded = 0;
  int     source_wait = 0;
  longint source_taken = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      source_loaded = 0;
      source_taken++;
    end
    if (!source_loaded && source_beats.size() > 0) begin
      source_beat = source_beats.pop_front();
      source_loaded = 1;
      source_wait = source_beat.gap;
    end
    if (source_loaded && source_wait == 0 && cycle >= source_beat.not_before) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= source_beat.data;
      s_axis_tlast <= source_beat.last;
    end else begin
      if (source_loaded && source_wait > 0)
        source_wait--;
      s_axis_tvalid <= 0;
      s_axis_tdata <= next_random(rng_source);
      s_axis_tlast <= next_random(rng_source) % 2;
    end
  end

  function automatic logic [95:0] random_symbols();
    return {next_random(rng_data), next_random(rng_data), next_random(rng_data)};
  endfunction

  function automatic void queue_beat(logic [31:0] data, bit last, int gap, longint not_before = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap = gap;
    beat.not_before = not_before;
    source_beats.push_back(beat);
  endfunction

  function automatic void queue_vector(logic [95:0] symbols, int gap = 0, longint not_before = 0);
    queue_beat(symbols[31:0], 0, gap, not_before);
    queue_beat(symbols[63:32], 0, 0);
    queue_beat(symbols[95:64], 1, 0);
  endfunction

  // Idle cycles before a vector: mostly none, sometimes a few, rarely many.
  function automatic int random_gap(int long_percent);
    int roll = draw(100);
    if (roll < long_percent)
      return 100 + draw(500);
    if (roll < 30)
      return 1 + draw(12);
    return 0;
  endfunction

  // INPUT MONITOR AND FRAMING MODEL
  int          frame_position = 0;
  bit          frame_discard = 0;
  logic [95:0] frame_bits = 0;
  longint      accept_residues = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_position = 0;
      frame_discard = 0;
    end else if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (frame_discard) begin
        if (s_axis_tlast)
          frame_discard = 0;
      end else begin
        frame_bits[32 * frame_position +: 32] = s_axis_tdata;
        if (frame_position < 2) begin
          if (s_axis_tlast) begin
            drops_model++;
            frame_position = 0;
          end else begin
            frame_position++;
          end
        end else begin
          frame_position = 0;
          if (s_axis_tlast) begin
            expected_t item;
            item.symbols = frame_bits;
            item.accept_cycle = cycle;
            item.start_floor = start_floor;
            item.gain_floor = gain_floor;
            item.number = vectors_accepted;
            expected.push_back(item);
            vectors_accepted++;
            accept_residues |= 64'd1 << (cycle % 16);
          end else begin
            drops_model++;
            frame_discard = 1;
          end
        end
      end
    end
  end

  // SINK
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_HOLD} sink_mode_t;
  sink_mode_t sink_mode = SINK_HOLD;
  int         sink_percent = 100;

  always @(posedge clk)
    case (sink_mode)
      SINK_READY:  m_axis_tready <= 1;
      SINK_RANDOM: m_axis_tready <= (next_random(rng_sink) % 100) < sink_percent;
      default:     m_axis_tready <= 0;
    endcase

  // OUTPUT MONITOR AND SCOREBOARD
  logic [63:0] out_beats [8];
  int          out_beat = 0;
  bit          out_prev_valid = 0;
  bit          out_prev_ready = 0;
  logic [63:0] out_prev_data = 0;
  logic        out_prev_last = 0;
  longint      out_last_cycles [$];
  longint      latency_max = 0;
  int          ambiguous_matches = 0;
  int          start_matches [VERSIONS];
  bit          golden_mode = 0;
  logic [63:0] golden_beats [128];

  function automatic void report_mismatch(expected_t item, int version, int gain_version);
    logic [23:0] chan [256];
    int          radius [4];
    int          gain [16];
    longint      x_i [16], x_q [16];
    int          wrong = 0;
    for (int k = 0; k < 256; k++)
      chan[k] = start_chan[version][k];
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++)
      radius[q] = start_radius[version][q];
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++)
      gain[f] = gain_table[gain_version][f];
    precode(constellation, chan, item.symbols, start_step[version], radius, x_i, x_q);
    /* verilator unroll_disable */
    for (int j = 0; j < 8; j++) begin
      logic [63:0] want = output_beat(x_i, x_q, gain, j);
      if (out_beats[j] !== want) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: vector %0d (symbols %h), beat %0d: expected %h, got %h (settings %0d, gains %0d, bank %0d)",
                         test_name, item.number, item.symbols, j, want, out_beats[j], version, gain_version,
                         start_bank[version]));
      end
    end
    if (wrong == 0)
      fail($sformatf("%s: vector %0d matches only settings %0d, gains %0d, which the order rule excludes",
                     test_name, item.number, version, gain_version));
  endfunction

  function automatic void check_vector();
    expected_t   item;
    int          start_low, gain_low, match_count = 0;
    logic [23:0] chan [256];
    int          radius [4];
    int          gain [16];
    longint      x_i [16], x_q [16];
    bit          found = 0;
    if (expected.size() == 0) begin
      fail($sformatf("%s: an output vector arrived with no accepted input vector behind it", test_name));
      return;
    end
    item = expected.pop_front();
    vectors_checked++;
    out_last_cycles.push_back(cycle);
    if (cycle - item.accept_cycle > latency_max)
      latency_max = cycle - item.accept_cycle;
    if (golden_mode) begin
      for (int j = 0; j < 8; j++)
        if (item.number < 16 && out_beats[j] !== golden_beats[8 * item.number + j]) begin
          fail($sformatf("golden: vector %0d beat %0d: expected %h, got %h", item.number, j,
                         golden_beats[8 * item.number + j], out_beats[j]));
          break;
        end
      return;
    end
    start_low = (item.start_floor > start_seen) ? item.start_floor : start_seen;
    gain_low = (item.gain_floor > gain_seen) ? item.gain_floor : gain_seen;
    for (int version = start_low; version < start_count; version++) begin
      for (int k = 0; k < 256; k++)
        chan[k] = start_chan[version][k];
      for (int q = 0; q < 4; q++)
        radius[q] = start_radius[version][q];
      precode(constellation, chan, item.symbols, start_step[version], radius, x_i, x_q);
      /* verilator unroll_disable */
      for (int gain_version = gain_low; gain_version < gain_count; gain_version++) begin
        bit same = 1;
        /* verilator unroll_disable */
        for (int f = 0; f < 16; f++)
          gain[f] = gain_table[gain_version][f];
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++)
          if (out_beats[j] !== output_beat(x_i, x_q, gain, j))
            same = 0;
        if (same) begin
          match_count++;
          if (!found) begin
            found = 1;
            start_seen = version;
            gain_seen = gain_version;
            start_matches[version]++;
          end
        end
      end
    end
    if (match_count > 1)
      ambiguous_matches++;
    if (!found)
      report_mismatch(item, start_low, gain_low);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      out_beat = 0;
      out_prev_valid = 0;
    end else begin
      if (out_prev_valid && !out_prev_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("%s: m_axis_tvalid fell while m_axis_tready was low", test_name));
        else if (m_axis_tdata !== out_prev_data || m_axis_tlast !== out_prev_last)
          fail($sformatf("%s: m_axis_tdata or tlast changed while m_axis_tready was low", test_name));
      end
      if (out_beat > 0 && m_axis_tvalid !== 1'b1)
        fail($sformatf("%s: gap between beats %0d and %0d of an output vector", test_name, out_beat - 1, out_beat));
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (m_axis_tlast !== (out_beat == 7))
          fail($sformatf("%s: m_axis_tlast is %b on output beat %0d", test_name, m_axis_tlast, out_beat));
        out_beats[out_beat] = m_axis_tdata;
        out_beat++;
        if (out_beat == 8) begin
          out_beat = 0;
          check_vector();
        end
      end
      out_prev_valid = (m_axis_tvalid === 1'b1);
      out_prev_ready = m_axis_tready;
      out_prev_data = m_axis_tdata;
      out_prev_last = m_axis_tlast;
    end
  end

  // CORE RESET WINDOW
  // From the second edge of a reset until the second edge at which rst_n is
  // sampled high, tready and tvalid must be low. The first edge is skipped
  // because the ports' flops reset synchronously.
  bit     core_prev_low = 0;
  int     core_edges_high = 1000;
  bit     ready_after_reset = 1;
  int     ready_delay = 0;

  // A pulse on rst_n between two clk edges resets the core although no edge
  // samples it low, so the monitors restart on its fall and the window is
  // counted from there.
  always @(negedge rst_n) begin
    frame_position = 0;
    frame_discard = 0;
    out_beat = 0;
    out_prev_valid = 0;
    core_edges_high = 0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      core_edges_high = 0;
    else if (core_edges_high < 1000)
      core_edges_high++;
    if (core_prev_low || core_edges_high == 2) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b during the core reset", test_name,
                       s_axis_tready, m_axis_tvalid));
    end
    if (core_edges_high == 2)
      ready_after_reset = 0;
    else if (core_edges_high > 2 && !ready_after_reset) begin
      if (s_axis_tready === 1'b1) begin
        ready_after_reset = 1;
        ready_delay = core_edges_high - 2;
      end else if (core_edges_high > 10) begin
        fail($sformatf("%s: s_axis_tready still low 8 cycles after the core reset ended", test_name));
        ready_after_reset = 1;
      end
    end
    if (rst_n && core_edges_high > 2 && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) ||
                                         (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))))
      fail($sformatf("%s: unknown value on the stream ports", test_name));
    core_prev_low = !rst_n;
  end

  // REGISTER PORT
  bit      cfg_waiting = 0;
  bit      cfg_abandon = 0;
  longint  cfg_ack_cycle = 0;
  realtime cfg_ack_time = 0;
  bit      cfg_prev_low = 0;
  int      cfg_edges_high = 1000;
  bit      cfg_prev_req = 0;
  bit      cfg_prev_ack = 0;

  always @(posedge cfg_ack)
    if (cfg_waiting) begin
      cfg_waiting = 0;
      cfg_ack_cycle = cycle;
      cfg_ack_time = $realtime;
      if (pending_start >= 0)
        start_floor = pending_start;
      if (pending_gain >= 0)
        gain_floor = pending_gain;
      pending_start = -1;
      pending_gain = -1;
    end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_edges_high = 0;
    else if (cfg_edges_high < 1000)
      cfg_edges_high++;
    if (cfg_prev_low || cfg_edges_high == 2) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'b0)
        fail($sformatf("%s: cfg_ack %b, cfg_rdata %h during the register port reset", test_name, cfg_ack, cfg_rdata));
    end else if (cfg_edges_high > 2) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("%s: cfg_ack unknown", test_name));
      else if (cfg_ack && !cfg_prev_ack && !cfg_prev_req)
        fail($sformatf("%s: cfg_ack rose with no request", test_name));
      else if (!cfg_ack && cfg_prev_ack && cfg_prev_req)
        fail($sformatf("%s: cfg_ack fell while the request was still high", test_name));
    end
    cfg_prev_low = !cfg_rst_n;
    cfg_prev_req = cfg_req;
    cfg_prev_ack = (cfg_ack === 1'b1);
  end

  // One four-phase access. A test may set cfg_abandon to drop the request
  // before it is acknowledged; done then stays 0.
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input int limit = 600);
    int waited = 0;
    done = 0;
    rdata = 0;
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1;
    cfg_waiting = 1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && !cfg_abandon && waited < limit);
    if (cfg_abandon) begin
      cfg_req <= 0;
      cfg_waiting = 0;
      return;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no cfg_ack for %s of %h within %0d cfg_clk cycles", test_name, write ? "write" : "read",
                     address, limit));
      cfg_req <= 0;
      cfg_waiting = 0;
      return;
    end
    rdata = cfg_rdata;
    cfg_req <= 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < limit);
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s: cfg_ack stays high after the request fell", test_name));
    cfg_we <= 1'(junk());
    cfg_addr <= 12'(junk());
    cfg_wdata <= junk();
    done = 1;
  endtask

  // Makes the versions that a write creates; the ack monitor marks them
  // acknowledged.
  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_BANK && data[0]) begin
      active_bank = 1 - active_bank;
      pending_start = push_start_version();
    end else if (address == ADDR_STEP) begin
      model_step = data[2:0];
      pending_start = push_start_version();
    end else if (address >= ADDR_RADIUS && address < ADDR_RADIUS + 4) begin
      model_radius[address - ADDR_RADIUS] = data[11:0];
      pending_start = push_start_version();
    end else if (address >= ADDR_GAIN && address < ADDR_GAIN + 16) begin
      model_gain[address - ADDR_GAIN] = data[11:0];
      pending_gain = push_gain_version();
    end else if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 256) begin
      bank_chan[1 - active_bank][address - ADDR_CHANNEL] = data[23:0];
    end
  endfunction

  // Accesses run one at a time in a single server process.
  typedef struct packed {
    logic        write;
    logic        modelled;
    logic [11:0] address;
    logic [31:0] data;
  } cfg_request_t;

  cfg_request_t cfg_requests [$];
  int           cfg_issued = 0;
  int           cfg_served = 0;
  logic [31:0]  cfg_result = 0;
  bit           cfg_result_done = 0;

  initial forever begin
    cfg_request_t request;
    wait (cfg_requests.size() > 0);
    request = cfg_requests.pop_front();
    if (request.modelled)
      model_write(request.address, request.data);
    cfg_access(request.write, request.address, request.data, cfg_result, cfg_result_done);
    cfg_served++;
  end

  task automatic cfg_call(input bit write, input bit modelled, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit done);
    cfg_request_t request;
    int           ticket;
    request.write = write;
    request.modelled = modelled;
    request.address = address;
    request.data = data;
    ticket = cfg_issued;
    cfg_issued++;
    cfg_requests.push_back(request);
    wait (cfg_served > ticket);
    rdata = cfg_result;
    done = cfg_result_done;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    cfg_call(1, 1, address, data, rdata, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    cfg_call(0, 0, address, 0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s: %s at %h reads %h, expected %h", test_name, what, address, data, want));
  endtask

  function automatic logic [31:0] model_read(logic [11:0] address);
    if (address == ADDR_ID)
      return ID_VALUE;
    if (address == ADDR_BANK)
      return active_bank;
    if (address == ADDR_STEP)
      return model_step;
    if (address >= ADDR_RADIUS && address < ADDR_RADIUS + 4)
      return model_radius[address - ADDR_RADIUS];
    if (address == ADDR_DROPS)
      return (drops_model > 65535) ? 65535 : drops_model;
    if (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
      return model_gain[address - ADDR_GAIN];
    return 0;
  endfunction

  // Every mapped register but STATUS, against the model.
  task automatic check_registers(input string what);
    reg_expect(ADDR_ID, ID_VALUE, {what, " ID"});
    reg_expect(ADDR_BANK, model_read(ADDR_BANK), {what, " BANK"});
    reg_expect(ADDR_STEP, model_read(ADDR_STEP), {what, " STEP"});
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++)
      reg_expect(ADDR_RADIUS + q, model_read(ADDR_RADIUS + q), $sformatf("%s RADIUS%0d", what, q));
    reg_expect(ADDR_DROPS, model_read(ADDR_DROPS), {what, " DROPS"});
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++)
      reg_expect(ADDR_GAIN + f, model_read(ADDR_GAIN + f), $sformatf("%s GAIN%0d", what, f));
  endtask

  // CHANNEL
  typedef enum int {CHANNEL_FULL, CHANNEL_BEAMS} channel_style_t;

  function automatic logic [23:0] channel_element(channel_style_t style, bit diagonal);
    int i, q;
    if (style == CHANNEL_FULL) begin
      i = int'(next_random(rng_data) % 4096) - 2048;
      q = int'(next_random(rng_data) % 4096) - 2048;
    end else if (diagonal) begin
      i = int'(next_random(rng_data) % 3000) - 1500;
      q = int'(next_random(rng_data) % 3000) - 1500;
    end else begin
      i = int'(next_random(rng_data) % 600) - 300;
      q = int'(next_random(rng_data) % 600) - 300;
    end
    return {12'(q), 12'(i)};
  endfunction

  // Writes all 256 elements into the shadow bank.
  task automatic write_channel(input channel_style_t style);
    /* verilator unroll_disable */
    for (int k = 0; k < 256; k++)
      reg_write(ADDR_CHANNEL + k, {8'(junk()), channel_element(style, k / 16 == k % 16)});
  endtask

  task automatic swap_banks();
    reg_write(ADDR_BANK, 1);
  endtask

  // TAP
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_after(tap_state_t state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  tap_state_t tap_state = TLR;
  bit         tdo_checked = 0;
  int         tdo_zero_checks = 0;

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TLR;
    else
      tap_state <= tap_after(tap_state, tms);

  always @(negedge trst_n)
    tdo_checked = 0;

  always @(posedge tck)
    tdo_checked = 1;

  always @(negedge tck)
    if (tdo_checked && tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
      tdo_zero_checks++;
      if (tdo !== 1'b0)
        fail($sformatf("%s: tdo is %b in TAP state %s", test_name, tdo, tap_state.name()));
    end

  task automatic tap_next(input bit mode);
    @(negedge tck);
    tms <= mode;
    tdi <= junk() % 2;
  endtask

  // Goes from Run-Test/Idle to Shift-IR or Shift-DR.
  task automatic tap_enter_shift(input bit instruction, output longint capture_cycle);
    tap_next(1);
    if (instruction)
      tap_next(1);
    tap_next(0);
    tap_next(0);
    @(posedge tck);
    capture_cycle = cycle;
  endtask

  // Shifts length bits, least significant first, leaving Shift on the last
  // one when leave is set.
  task automatic tap_shift_bits(input int length, input logic [63:0] data_in, input bit leave,
                                output logic [63:0] data_out);
    data_out = 0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      data_out[i] = tdo;
      tms <= leave && (i == length - 1);
      tdi <= data_in[i];
    end
  endtask

  // From Exit1 through Update back to Run-Test/Idle.
  task automatic tap_update(output longint update_cycle);
    tap_next(1);
    @(posedge tck);
    update_cycle = cycle;
    tap_next(0);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, output longint capture_cycle, output longint update_cycle);
    tap_enter_shift(instruction, capture_cycle);
    tap_shift_bits(length, data_in, 1, data_out);
    tap_update(update_cycle);
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    longint      capture_cycle, update_cycle;
    tap_scan(1, 4, 64'(instruction), captured, capture_cycle, update_cycle);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("%s: instruction register captured %b, expected %b", test_name, captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_read_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    longint capture_cycle, update_cycle;
    tap_scan(0, length, data_in, data_out, capture_cycle, update_cycle);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_read_dr(32, 64'(junk()), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: %s read IDCODE %h, expected %h", test_name, what, data[31:0], IDCODE_VALUE));
  endtask

  // TRAFFIC HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return source_beats.size() == 0 && !source_loaded && expected.size() == 0 && out_beat == 0;
  endfunction

  // Waits until every queued beat has gone in and every accepted vector has
  // come out, then watches for a while for vectors nobody sent.
  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: %s not drained after %0d cycles: %0d beats to send, %0d vectors expected", test_name, what,
                     limit, source_beats.size() + source_loaded, expected.size()));
    wait_cycles(300);
  endtask

  task automatic start_up();
    for (int q = 0; q < 4; q++)
      model_radius[q] = radius_reset(q);
    for (int f = 0; f < 16; f++)
      model_gain[f] = GAIN_RESET;
    for (int k = 0; k < 256; k++) begin
      bank_chan[0][k] = 0;
      bank_chan[1][k] = 0;
    end
    for (int version = 0; version < VERSIONS; version++)
      start_matches[version] = 0;
    core_reset_model();
    #23.3 trst_n = 1;
    #1.1 cfg_rst_n = 1;
    #2.7 rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    tap_next(0);
  endtask

  // Shadow bank 1 written with a channel and made active.
  task automatic prepare_channel(input channel_style_t style);
    write_channel(style);
    swap_banks();
  endtask

  task automatic print_summary();
    $display("%s: %0d vectors accepted, %0d checked, %0d drops, %0d start and %0d gain versions, %0d ambiguous",
             test_name, vectors_accepted, vectors_checked, drops_model, start_count, gain_count, ambiguous_matches);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int          first, last;
    real         interval;
    int          backlog_before, backlog_after;
    logic [31:0] status;
    logic [1:0]  busy = 0;
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int n = 0; n < 48; n++)
      queue_vector(random_symbols());

    // Under sustained load both contexts are busy nearly all the time, and
    // all but the three vectors holding credits wait in the queues.
    /* verilator unroll_disable */
    for (int n = 0; n < 5; n++) begin
      wait_cycles(700 + draw(200));
      backlog_before = vectors_accepted - vectors_checked;
      reg_read(ADDR_STATUS, status);
      backlog_after = vectors_accepted - vectors_checked;
      busy |= status[2:1];
      if (status[15:8] > backlog_before || status[15:8] + 3 < backlog_after || status[31:16] != 0 ||
          status[7:3] != 0 || status[0] != 1'(active_bank))
        fail($sformatf("workload: STATUS %h with %0d to %0d vectors not yet out", status, backlog_after,
                       backlog_before));
    end
    if (busy != 2'b11)
      fail($sformatf("workload: STATUS busy bits seen %b over five reads under load", busy));
    wait_idle(12000, "workload");
    if (vectors_checked < 40)
      fail($sformatf("workload: only %0d output vectors checked", vectors_checked));
    else begin
      first = 2;
      last = 46;
      interval = real'(out_last_cycles[last] - out_last_cycles[first]) / (last - first);
      $display("FIGURE interval_cycles %0.2f", interval);
      if (interval > 129.0)
        fail($sformatf("workload: mean output spacing %0.2f cycles, above 128", interval));
    end
  endtask

  // LATENCY
  task automatic test_latency();
    longint start;
    int     missing = 0;
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_READY;
    wait_cycles(5);
    start = cycle + 20;
    // Groups of four at exactly 128 cycles, each group one cycle later than
    // the last, so the arrivals cover every phase of the 16-cycle slot pair.
    /* verilator unroll_disable */
    for (int n = 0; n < 64; n++)
      queue_vector(random_symbols(), 0, start + 128 * n + n / 4);
    wait_idle(12000, "latency");
    for (int residue = 0; residue < 16; residue++)
      if (!accept_residues[residue])
        missing++;
    if (missing > 0)
      fail($sformatf("latency: last input beats missed %0d of the 16 residues", missing));
    if (vectors_checked != 64)
      fail($sformatf("latency: %0d of 64 vectors checked", vectors_checked));
    else
      $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // STALLS
  bit stall_thread_done = 0;

  task automatic random_sink_stalls(input int rounds);
    /* verilator unroll_disable */
    for (int n = 0; n < rounds; n++) begin
      sink_mode = SINK_RANDOM;
      sink_percent = 30 + draw(70);
      wait_cycles(200 + draw(800));
      sink_mode = SINK_HOLD;
      wait_cycles(draw(4) == 0 ? 1000 + draw(800) : 20 + draw(200));
    end
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    stall_thread_done = 1;
  endtask

  task automatic test_stalls();
    int          backlog;
    logic [31:0] status;
    int          held, waited;
    prepare_channel(CHANNEL_FULL);
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++)
      queue_vector(random_symbols(), random_gap(4));
    fork
      random_sink_stalls(6);
    join_none
    wait (stall_thread_done);
    wait_idle(30000, "random stalls");

    // Full stall: three vectors wait in the output FIFO and the queues fill.
    sink_mode = SINK_HOLD;
    /* verilator unroll_disable */
    for (int n = 0; n < 140; n++)
      queue_vector(random_symbols());
    held = 0;
    waited = 0;
    while (held < 400 && waited < 8000) begin
      @(posedge clk);
      waited++;
      held = (s_axis_tready === 1'b0) ? held + 1 : 0;
    end
    wait_cycles(800);
    backlog = vectors_accepted - vectors_checked;
    if (backlog != 131)
      fail($sformatf("stalls: %0d vectors held with the sink stalled, expected 128 queued and 3 in the output FIFO",
                     backlog));
    if (s_axis_tready !== 1'b0)
      fail("stalls: s_axis_tready high with the queues full");
    reg_read(ADDR_STATUS, status);
    if (status !== {16'b0, 8'd128, 5'b0, 2'b00, 1'(active_bank)})
      fail($sformatf("stalls: STATUS %h with the queues full and the sink stalled", status));
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    wait_idle(30000, "full stall");
  endtask

  // RESET_CORE
  bit          tap_in_shift = 0;
  bit          idcode_finished = 0;
  bit          held_read_finished = 0;
  logic [31:0] held_read = 0;
  realtime     held_ack_time = 0;
  realtime     core_release_time = 0;

  task automatic idcode_across_reset();
    logic [63:0] data;
    longint      capture_cycle;
    tap_load_ir(IR_IDCODE);
    tap_enter_shift(0, capture_cycle);
    tap_in_shift = 1;
    tap_shift_bits(32, 64'(junk()), 1, data);
    tap_in_shift = 0;
    tap_update(capture_cycle);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("reset_core: IDCODE read across the core reset gave %h", data[31:0]));
    idcode_finished = 1;
  endtask

  task automatic read_across_reset();
    bit done;
    cfg_call(0, 0, ADDR_ID, 0, held_read, done);
    held_ack_time = cfg_ack_time;
    held_read_finished = 1;
  endtask

  task automatic test_reset_core();
    int first_checked;
    prepare_channel(CHANNEL_FULL);
    write_channel(CHANNEL_BEAMS);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++)
      queue_vector(random_symbols(), 40 + draw(120));
    wait (vectors_checked >= 2);
    fork
      idcode_across_reset();
    join_none
    wait (tap_in_shift);
    wait_cycles(40);
    // Cut the source after the first beat of a vector, so that at least one
    // beat stays offered through the reset.
    do begin
      @(posedge clk);
      #0.1;
    end while (source_taken % 3 != 1);
    #0.1 rst_n = 0;
    if (!tap_in_shift)
      fail("bench: the core reset missed the TAP scan");
    fork
      read_across_reset();
    join_none
    wait_cycles(12);
    #0.3 rst_n = 1;
    core_release_time = $realtime;
    /* verilator unroll_disable */
    for (int n = 0; n < 10; n++)
      queue_vector(random_symbols(), draw(3) == 0 ? draw(30) : 0);
    wait (idcode_finished && held_read_finished);
    if (held_read !== ID_VALUE)
      fail($sformatf("reset_core: read held across the core reset returned %h", held_read));
    if (held_ack_time <= core_release_time)
      fail("reset_core: a read held across the core reset was acknowledged before the reset ended");
    wait_idle(20000, "traffic after the core reset");
    $display("reset_core: s_axis_tready rose %0d cycles after the reset ended", ready_delay);
    if (drops_model != 1)
      fail($sformatf("reset_core: the bench saw %0d drops after the reset, expected the cut vector alone", drops_model));
    if (vectors_checked < 12)
      fail($sformatf("reset_core: only %0d vectors checked", vectors_checked));
    check_registers("after the core reset");
    reg_expect(ADDR_STATUS, 0, "STATUS after the core reset");

    // A reset over a single clk edge while the partitions are busy, with the
    // next vector offered at once so that it starts in the first slot it can.
    // The vectors after it run back to back on both contexts, then on one
    // context alone, then after both have gone idle.
    sink_mode = SINK_READY;
    first_checked = vectors_checked;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++)
      queue_vector(random_symbols());
    wait (vectors_checked >= first_checked + 2);
    wait_cycles(draw(128));
    @(negedge clk);
    queue_vector(random_symbols());
    rst_n = 0;
    @(posedge clk);
    #(clk_period / 4) rst_n = 1;
    first_checked = vectors_checked;
    queue_vector(random_symbols());
    queue_vector(random_symbols(), 300 + draw(100));
    queue_vector(random_symbols(), 700 + draw(100));
    queue_vector(random_symbols());
    wait_idle(12000, "traffic after a short core reset");
    if (vectors_checked != first_checked + 5)
      fail($sformatf("reset_core: %0d of 5 vectors checked after the short reset", vectors_checked - first_checked));
    if (drops_model != 0)
      fail($sformatf("reset_core: the bench saw %0d drops after the short reset", drops_model));

    // short resets at every residue of the slot pair
    /* verilator unroll_disable */
    for (int residue = 0; residue < 16; residue++)
      short_reset_busy(residue, residue % 3);
    wait_idle(4000, "traffic after the short resets");
  endtask

  // A core reset while the partitions are busy, its release the given number
  // of cycles into a slot pair, counted from the previous release because the
  // slot counter restarts there. A length of 0 is a pulse between two edges,
  // which holds the partitions' reset for two edges, the fewest any reset
  // gives. Two vectors follow at once and must come out right.
  longint core_release_cycle = 0;

  always @(posedge rst_n)
    core_release_cycle = cycle;

  task automatic short_reset_busy(input int residue, input int length);
    int first_checked;
    int waited = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      queue_vector(random_symbols());
    wait_cycles(120 + 16 * draw(8));
    while ((cycle - core_release_cycle) % 16 != residue)
      @(posedge clk);
    #0.2 rst_n = 0;
    repeat (length) @(posedge clk);
    #(clk_period / 4) rst_n = 1;
    first_checked = vectors_checked;
    queue_vector(random_symbols());
    queue_vector(random_symbols());
    while (vectors_checked < first_checked + 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (vectors_checked != first_checked + 2 || drops_model != 0)
      fail($sformatf("reset_core: %0d of 2 vectors and %0d drops after a short reset %0d cycles into the slot pair",
                     vectors_checked - first_checked, drops_model, residue));
  endtask

  // RESET_CFG
  bit cut_finished = 0;

  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data, input real delay);
    cut_finished = 0;
    fork
      begin
        logic [31:0] rdata;
        bit          done;
        cfg_call(write, 0, address, data, rdata, done);
        cut_finished = 1;
      end
    join_none
    @(posedge cfg_clk);
    #(delay) cfg_rst_n = 0;
    cfg_abandon = 1;
    repeat (3) @(posedge cfg_clk);
    wait (cut_finished);
    cfg_abandon = 0;
    cfg_waiting = 0;
    #2.1 cfg_rst_n = 1;
    @(posedge cfg_clk);
  endtask

  // A write cut by the reset may or may not have been performed: read the
  // register back and continue from what it holds.
  task automatic resolve_cut_write(input logic [11:0] address, input int old_value, input int new_value);
    logic [31:0] data;
    int          cut_start = pending_start;
    int          cut_gain = pending_gain;
    pending_start = -1;
    pending_gain = -1;
    reg_read(address, data);
    if (data == new_value) begin
      if (cut_start >= 0)
        start_floor = cut_start;
      if (cut_gain >= 0)
        gain_floor = cut_gain;
      $display("reset_cfg: cut write of %h was performed", address);
    end else if (data == old_value) begin
      model_write(address, old_value);
      if (pending_start >= 0)
        start_floor = pending_start;
      if (pending_gain >= 0)
        gain_floor = pending_gain;
      $display("reset_cfg: cut write of %h was abandoned", address);
    end else begin
      fail($sformatf("reset_cfg: register %h holds %h after a cut write of %h over %h", address, data, new_value,
                     old_value));
    end
    pending_start = -1;
    pending_gain = -1;
  endtask

  task automatic test_reset_cfg();
    int old_value, new_value;
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    /* verilator unroll_disable */
    for (int n = 0; n < 30; n++)
      queue_vector(random_symbols(), random_gap(0));
    wait_cycles(400);

    // cut reads, the next access in the first cycle after the reset
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      cut_access(0, ADDR_ID, 0, 0.5 + 9.0 * n);
      reg_expect(ADDR_STEP, model_read(ADDR_STEP), "first access after a register port reset");
      wait_cycles(100);
    end

    // cut writes of settings
    old_value = model_step;
    new_value = (model_step + 3) % 8;
    model_write(ADDR_STEP, new_value);
    cut_access(1, ADDR_STEP, new_value, 14.0);
    resolve_cut_write(ADDR_STEP, old_value, new_value);
    wait_cycles(300);
    old_value = model_gain[5];
    new_value = 3000;
    model_write(ADDR_GAIN + 5, new_value);
    cut_access(1, ADDR_GAIN + 5, new_value, 2.0);
    resolve_cut_write(ADDR_GAIN + 5, old_value, new_value);
    wait_cycles(300);
    old_value = model_radius[3];
    new_value = 1900;
    model_write(ADDR_RADIUS + 3, new_value);
    cut_access(1, ADDR_RADIUS + 3, new_value, 19.0);
    resolve_cut_write(ADDR_RADIUS + 3, old_value, new_value);

    check_registers("after register port resets");
    wait_idle(20000, "traffic across register port resets");
    if (vectors_checked != 30)
      fail($sformatf("reset_cfg: %0d of 30 vectors checked", vectors_checked));
  endtask

  // RESET_TAP
  task automatic test_reset_tap();
    logic [63:0] data;
    longint      capture_cycle;
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++)
      queue_vector(random_symbols(), random_gap(0));

    // cut a BYPASS scan, then load IDCODE from the first edge
    tap_load_ir(IR_BYPASS);
    tap_enter_shift(0, capture_cycle);
    tap_shift_bits(10, 64'(junk()), 0, data);
    #3 trst_n = 0;
    @(negedge tck);
    @(negedge tck);
    tms <= 0;
    #3 trst_n = 1;
    tap_load_ir(IR_IDCODE);
    tap_expect_idcode("after a TAP reset, IDCODE loaded");

    // cut an instruction scan; the reset leaves IDCODE selected
    tap_enter_shift(1, capture_cycle);
    tap_shift_bits(2, 64'b11, 0, data);
    @(negedge tck);
    #5 trst_n = 0;
    @(negedge tck);
    tms <= 0;
    #4 trst_n = 1;
    tap_expect_idcode("after a TAP reset in Shift-IR");

    wait_idle(20000, "traffic across TAP resets");
    if (vectors_checked != 16)
      fail($sformatf("reset_tap: %0d of 16 vectors checked", vectors_checked));
    reg_expect(ADDR_ID, ID_VALUE, "ID after TAP resets");
  endtask

  // BANK_SWAP
  task automatic test_bank_swap();
    longint      swap_ack;
    longint      first_wait;
    logic [31:0] status;
    prepare_channel(CHANNEL_BEAMS);
    write_channel(CHANNEL_FULL);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    /* verilator unroll_disable */
    for (int n = 0; n < 44; n++)
      queue_vector(random_symbols(), draw(4) == 0 ? draw(40) : 0);
    wait_cycles(500);
    for (int event_number = 0; event_number < 5; event_number++) begin
      swap_banks();
      swap_ack = cfg_ack_cycle;
      // The new shadow bank is still read by the vectors in flight. The
      // first write may wait up to 256 cycles, plus its own handshake of
      // about six cfg_clk cycles.
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        int b = draw(16), f = draw(16);
        reg_write(ADDR_CHANNEL + 16 * b + f, {8'h0, channel_element(CHANNEL_FULL, 0)});
        if (n == 0) begin
          first_wait = cfg_ack_cycle - swap_ack;
          $display("bank_swap: channel write after swap %0d acknowledged %0d cycles after the swap", event_number,
                   first_wait);
          if (first_wait > 256 + $rtoi(6 * 8.0 / clk_period))
            fail($sformatf("bank_swap: channel write after swap %0d waited %0d cycles", event_number, first_wait));
        end
      end
      reg_expect(ADDR_BANK, active_bank, "BANK after a swap");
      reg_read(ADDR_STATUS, status);
      if (status[0] !== 1'(active_bank))
        fail($sformatf("bank_swap: STATUS %h after swap %0d, active bank %0d", status, event_number, active_bank));
      wait_cycles(350 + draw(400));
    end
    wait_idle(20000, "traffic across swaps");
    for (int version = 0; version < start_count; version++)
      if (start_matches[version] > 0)
        $display("bank_swap: %0d vectors on version %0d (bank %0d)", start_matches[version], version,
                 start_bank[version]);
    if (vectors_checked != 44)
      fail($sformatf("bank_swap: %0d of 44 vectors checked", vectors_checked));
  endtask

  // SETTINGS
  task automatic write_random_setting();
    case (draw(5))
      0: reg_write(ADDR_STEP, (model_step + 1 + draw(7)) % 8);
      1: reg_write(ADDR_RADIUS + draw(4), 200 + draw(3000));
      2: reg_write(ADDR_GAIN + draw(16), draw(4096));
      3: begin
        reg_write(ADDR_STEP, (model_step + 1 + draw(7)) % 8);
        reg_write(ADDR_GAIN + draw(16), 512 + draw(3000));
      end
      default: begin
        int feed = draw(16);
        reg_write(ADDR_GAIN + feed, draw(4096));
        reg_write(ADDR_GAIN + feed, draw(4096));
        reg_write(ADDR_RADIUS + draw(4), 100 + draw(3500));
      end
    endcase
  endtask

  task automatic test_settings();
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    /* verilator unroll_disable */
    for (int n = 0; n < 56; n++)
      queue_vector(random_symbols(), draw(5) == 0 ? draw(60) : 0);
    wait_cycles(300);
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) begin
      write_random_setting();
      wait_cycles(150 + draw(400));
    end
    wait_idle(20000, "traffic across settings");
    check_registers("after settings");
    if (vectors_checked != 56)
      fail($sformatf("settings: %0d of 56 vectors checked", vectors_checked));
  endtask

  // FRAMING
  int framing_drops = 0;

  function automatic void queue_malformed(int kind);
    logic [95:0] symbols = random_symbols();
    int          gap = draw(3) == 0 ? draw(20) : 0;
    case (kind)
      0: queue_beat(symbols[31:0], 1, gap);
      1: begin
        queue_beat(symbols[31:0], 0, gap);
        queue_beat(symbols[63:32], 1, draw(3));
      end
      default: begin
        int extra = 1 + draw(5);
        queue_beat(symbols[31:0], 0, gap);
        queue_beat(symbols[63:32], 0, 0);
        queue_beat(symbols[95:64], 0, draw(2));
        for (int n = 0; n < extra; n++)
          queue_beat(next_random(rng_data), n == extra - 1, draw(3) == 0 ? draw(5) : 0);
      end
    endcase
    framing_drops++;
  endfunction

  task automatic test_framing();
    int good = 0;
    prepare_channel(CHANNEL_BEAMS);
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      queue_malformed(n);
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      queue_vector(random_symbols());
      good++;
    end
    wait_idle(8000, "first framing errors");
    reg_expect(ADDR_DROPS, 3, "DROPS after three malformed vectors");
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    /* verilator unroll_disable */
    for (int n = 0; n < 36; n++) begin
      if (draw(10) < 4)
        queue_malformed(draw(3));
      else begin
        queue_vector(random_symbols(), draw(4) == 0 ? draw(40) : 0);
        good++;
      end
    end
    queue_vector(random_symbols());
    good++;
    wait_idle(20000, "framing traffic");
    if (drops_model != framing_drops)
      fail($sformatf("framing: the bench counted %0d drops at the port and generated %0d", drops_model, framing_drops));
    if (vectors_checked != good)
      fail($sformatf("framing: %0d of %0d good vectors checked", vectors_checked, good));
    reg_expect(ADDR_DROPS, framing_drops, "DROPS");
    $display("framing: %0d good vectors, %0d dropped", good, framing_drops);
  endtask

  // REGISTERS
  localparam logic [11:0] UNMAPPED [32] = '{12'h009, 12'h00A, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h020, 12'h022,
                               12'h023, 12'h024, 12'h028, 12'h033, 12'h040, 12'h043, 12'h080, 12'h082, 12'h0FF,
                               12'h200, 12'h202, 12'h203, 12'h210, 12'h300, 12'h311, 12'h400, 12'h402, 12'h500,
                               12'h800, 12'h803, 12'h810, 12'h900, 12'hFFF};

  task automatic test_registers();
    logic [31:0] value;
    // reset values
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    check_registers("after reset");

    // read-back of the writable registers
    /* verilator unroll_disable */
    for (int pass = 0; pass < 4; pass++) begin
      value = (pass == 1) ? 32'hFFFF_FFFF : (pass == 2) ? 32'h0 : next_random(rng_data);
      reg_write(ADDR_STEP, value);
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++)
        reg_write(ADDR_RADIUS + q, (pass == 1 || pass == 2) ? value : next_random(rng_data));
      /* verilator unroll_disable */
      for (int f = 0; f < 16; f++)
        reg_write(ADDR_GAIN + f, (pass == 1 || pass == 2) ? value : next_random(rng_data));
      check_registers($sformatf("read-back pass %0d", pass));
    end

    // read-only registers
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPS, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 0);
    reg_expect(ADDR_STATUS, 0, "STATUS after writes to read-only registers");
    check_registers("after writes to read-only registers");

    // banks
    reg_write(ADDR_BANK, 0);
    reg_write(ADDR_BANK, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 0, "STATUS after BANK writes without bit 0");
    swap_banks();
    reg_expect(ADDR_BANK, 1, "BANK after a swap");
    reg_expect(ADDR_STATUS, 1, "STATUS after a swap");
    swap_banks();
    reg_expect(ADDR_BANK, 0, "BANK after two swaps");
    reg_expect(ADDR_STATUS, 0, "STATUS after two swaps");

    // both banks, then unmapped writes that would alias a decoder's low bits
    write_channel(CHANNEL_BEAMS);
    swap_banks();
    write_channel(CHANNEL_FULL);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      reg_expect(UNMAPPED[k], 0, "unmapped address");
      reg_write(UNMAPPED[k], 32'hFFFF_FFFF);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      logic [11:0] alias_address = {3'(1 + draw(7)), 1'b1, 8'(draw(256))};
      reg_expect(alias_address, 0, "unmapped address above CHANNEL");
      reg_write(alias_address, {8'h0, channel_element(CHANNEL_FULL, 0)});
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      reg_expect(ADDR_CHANNEL + draw(256), 0, "CHANNEL read");
    reg_expect(ADDR_STATUS, 1, "STATUS after unmapped writes");
    check_registers("after unmapped writes");

    // settings in use, both banks
    reg_write(ADDR_STEP, 3);
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++)
      reg_write(ADDR_RADIUS + q, 300 + draw(2500));
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++)
      reg_write(ADDR_GAIN + f, 300 + draw(3000));
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++)
      queue_vector(random_symbols());
    wait_idle(8000, "vectors on bank 1");
    swap_banks();
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++)
      queue_vector(random_symbols());
    wait_idle(8000, "vectors on bank 0");

    // queue occupancy with the sink stalled
    sink_mode = SINK_HOLD;
    /* verilator unroll_disable */
    for (int n = 0; n < 10; n++)
      queue_vector(random_symbols());
    wait_cycles(1500);
    reg_expect(ADDR_STATUS, {16'b0, 8'd7, 5'b0, 2'b00, 1'(active_bank)}, "STATUS with 10 vectors and the sink stalled");
    sink_mode = SINK_READY;
    wait_idle(8000, "stalled vectors");
    reg_expect(ADDR_STATUS, active_bank, "STATUS when idle");
    if (vectors_checked != 22)
      fail($sformatf("registers: %0d of 22 vectors checked", vectors_checked));

    // Test mode with scan_en low takes the resets from their ports, which
    // are high, so the register port must work as before.
    test_mode = 1;
    reg_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    reg_write(ADDR_STEP, (model_step + 5) % 8);
    reg_write(ADDR_GAIN + 9, 100 + draw(3900));
    reg_write(ADDR_RADIUS + 2, 100 + draw(3900));
    reg_expect(ADDR_STATUS, active_bank, "STATUS in test mode");
    check_registers("in test mode");
    test_mode = 0;
    check_registers("after test mode");
  endtask

  // MBIST
  // A run has 3,200 operations, so done may be captured no earlier than 3,200
  // cycles after Update-DR. The later bound of 3,300 is widened by one tck
  // for the update itself, three clk for the run bit's synchronizer and three
  // tck for done's.
  localparam int MARCH_MIN_CYCLES = 3200;
  localparam int MARCH_MAX_CYCLES = 3300;

  longint mbist_first_length = 0;

  task automatic mbist_expect_status(input logic [25:0] want, input string what);
    logic [63:0] data;
    tap_load_ir(IR_MBIST_STAT);
    tap_read_dr(26, 64'(junk()), data);
    if (data[25:0] !== want)
      fail($sformatf("mbist: MBIST_STAT %b %s, expected %b", data[25:0], what, want));
  endtask

  // Starts a run and polls done until it is captured.
  task automatic mbist_complete_run(input string what);
    logic [63:0] data;
    longint      capture_cycle, start_cycle;
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan(0, 1, 1, data, capture_cycle, start_cycle);
    mbist_await_done(what, "Update-DR", start_cycle);
  endtask

  // Polls done from the given cycle on, checking every capture against both
  // bounds of the run's length, then the fail bits.
  task automatic mbist_await_done(input string what, input string origin, input longint start_cycle);
    logic [63:0] data;
    longint      capture_cycle, update_cycle, done_cycle, not_done_cycle;
    int          crossing_cycles = 3 + $rtoi(4 * 20.0 / clk_period);
    int          polls = 0;
    bit          done = 0;
    tap_load_ir(IR_MBIST_STAT);
    done_cycle = start_cycle;
    not_done_cycle = start_cycle;
    while (!done && polls < 400) begin
      tap_scan(0, 1, 64'(junk()), data, capture_cycle, update_cycle);
      done = data[0];
      polls++;
      if (done) begin
        done_cycle = capture_cycle;
        if (capture_cycle - start_cycle < MARCH_MIN_CYCLES)
          fail($sformatf("mbist: %s captured done %0d cycles after %s, before %0d operations could end", what,
                         capture_cycle - start_cycle, origin, MARCH_MIN_CYCLES));
      end else begin
        not_done_cycle = capture_cycle;
        if (capture_cycle - start_cycle >= MARCH_MAX_CYCLES + crossing_cycles)
          fail($sformatf("mbist: %s not done when captured %0d cycles after %s", what,
                         capture_cycle - start_cycle, origin));
      end
    end
    if (!done) begin
      fail($sformatf("mbist: %s gave no done after %0d polls", what, polls));
      return;
    end
    $display("mbist: %s done first captured %0d cycles after %s, not yet %0d cycles after it", what,
             done_cycle - start_cycle, origin, not_done_cycle - start_cycle);
    if (mbist_first_length == 0)
      mbist_first_length = done_cycle - start_cycle;
    tap_read_dr(26, 0, data);
    if (data[25:0] !== 26'b1)
      fail($sformatf("mbist: status %b after %s, expected done alone", data[25:0], what));
  endtask

  task automatic test_mbist();
    logic [63:0] data;
    longint      capture_cycle, update_cycle, start_cycle;
    logic [15:0] low_half;

    // identification and bypass
    tap_expect_idcode("IDCODE selected by the TAP reset");
    tap_load_ir(IR_IDCODE);
    tap_enter_shift(0, capture_cycle);
    tap_shift_bits(16, 0, 1, data);
    low_half = data[15:0];
    // through Pause-DR and back
    tap_next(0);
    tap_next(0);
    tap_next(1);
    tap_next(0);
    tap_shift_bits(16, 0, 1, data);
    tap_update(update_cycle);
    if ({data[15:0], low_half} !== IDCODE_VALUE)
      fail($sformatf("mbist: IDCODE read through Pause-DR gives %h", {data[15:0], low_half}));
    /* verilator unroll_disable */
    for (int code = 0; code < 2; code++) begin
      logic [63:0] pattern = {next_random(rng_data), next_random(rng_data)};
      tap_load_ir(code == 0 ? IR_BYPASS : 4'b0110);
      tap_read_dr(24, pattern, data);
      if (data[23:0] !== {pattern[22:0], 1'b0})
        fail($sformatf("mbist: bypass with code %0d shifted %h for %h", code, data[23:0], pattern[23:0]));
    end
    mbist_expect_status(0, "after the first core reset");

    // Both banks hold a channel before BIST, so that a word the run leaves
    // unwritten shows up in the vectors after it.
    write_channel(CHANNEL_FULL);
    swap_banks();
    write_channel(CHANNEL_FULL);

    // full run
    mbist_complete_run("the first run");
    $display("FIGURE mbist_cycles %0d", mbist_first_length);

    // abort in mid-run
    tap_load_ir(IR_MBIST_CTRL);
    tap_read_dr(1, 0, data);
    tap_scan(0, 1, 1, data, capture_cycle, start_cycle);
    tap_load_ir(IR_MBIST_STAT);
    tap_read_dr(1, 0, data);
    if (data[0] !== 1'b0)
      fail("mbist: done still set after a new run started");
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan(0, 1, 0, data, capture_cycle, update_cycle);
    if (update_cycle - start_cycle > 2500)
      fail("bench: abort came too late to land in mid-run");
    wait_cycles(6000);
    tap_load_ir(IR_MBIST_STAT);
    tap_read_dr(26, 0, data);
    if (data[0] !== 1'b0)
      fail("mbist: an aborted run reports done");

    // a TAP reset clears the control register, which aborts the run too
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan(0, 1, 1, data, capture_cycle, start_cycle);
    wait_cycles(300);
    @(negedge tck);
    #3 trst_n = 0;
    @(negedge tck);
    tms <= 0;
    #3 trst_n = 1;
    wait_cycles(6000);
    tap_load_ir(IR_MBIST_STAT);
    tap_read_dr(26, 0, data);
    if (data[0] !== 1'b0)
      fail("mbist: a run cut by the TAP reset reports done");

    // A core reset that ends with the run bit at 1 starts a new run. Its
    // length is counted from the release, whose two synchronizer edges fit in
    // the tck of Update-DR that the bound allows for.
    mbist_complete_run("the run after the aborts");
    #1.3 rst_n = 0;
    wait_cycles(6);
    #0.2 rst_n = 1;
    start_cycle = cycle;
    mbist_expect_status(0, "after a core reset with the run bit set");
    mbist_await_done("the run that a core reset started", "the reset's release", start_cycle);

    // A complete run leaves every word at zero. The run bit is cleared before
    // the core reset, which leaves it set, and the controller would then start
    // another run after the reset.
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan(0, 1, 0, data, capture_cycle, update_cycle);
    for (int k = 0; k < 256; k++) begin
      bank_chan[0][k] = 0;
      bank_chan[1][k] = 0;
    end

    // the core after BIST
    #1.3 rst_n = 0;
    wait_cycles(6);
    #0.2 rst_n = 1;
    mbist_expect_status(0, "after the core reset that follows a run");

    // zero samples from both banks, with no channel written since the run
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      queue_vector(random_symbols(), n == 0 ? 0 : draw(300));
    wait_idle(8000, "vectors on bank 0 after BIST");
    swap_banks();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      queue_vector(random_symbols());
    wait_idle(8000, "vectors on bank 1 after BIST");
    if (vectors_checked != 8)
      fail($sformatf("mbist: %0d of 8 vectors checked on the cleared banks", vectors_checked));

    prepare_channel(CHANNEL_BEAMS);
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++)
      queue_vector(random_symbols());
    wait_idle(8000, "vectors after BIST");
    if (vectors_checked != 16)
      fail($sformatf("mbist: %0d of 16 vectors checked after BIST", vectors_checked));
  endtask

  // GOLDEN
  logic [24:0] golden_channel [256];
  logic [32:0] golden_input [48];
  logic [32:0] golden_settings [21];
  logic [64:0] golden_output [128];

  function automatic bit golden_file(string name);
    int handle = $fopen({"tests/cases/golden/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("golden: tests/cases/golden/%s is missing", name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic test_golden();
    bit          present = 1;
    int          radius [4];
    int          gain [16];
    logic [23:0] chan [256];
    longint      x_i [16], x_q [16];
    int          disagree = 0;
    foreach (golden_channel[k]) golden_channel[k] = {1'b1, 24'h0};
    foreach (golden_input[k]) golden_input[k] = {1'b1, 32'h0};
    foreach (golden_settings[k]) golden_settings[k] = {1'b1, 32'h0};
    foreach (golden_output[k]) golden_output[k] = {1'b1, 64'h0};
    present &= golden_file("channel.hex");
    present &= golden_file("beats.hex");
    present &= golden_file("settings.hex");
    present &= golden_file("expected.hex");
    if (!present)
      return;
    $readmemh("tests/cases/golden/channel.hex", golden_channel);
    $readmemh("tests/cases/golden/beats.hex", golden_input);
    $readmemh("tests/cases/golden/settings.hex", golden_settings);
    $readmemh("tests/cases/golden/expected.hex", golden_output);
    // A short file leaves the marker bit of its missing lines set.
    foreach (golden_channel[k]) present &= !golden_channel[k][24];
    foreach (golden_input[k]) present &= !golden_input[k][32];
    foreach (golden_settings[k]) present &= !golden_settings[k][32];
    foreach (golden_output[k]) present &= !golden_output[k][64];
    if (!present) begin
      fail("golden: a golden file is shorter than its format");
      return;
    end

    // the bench's own model against the golden data
    for (int k = 0; k < 256; k++)
      chan[k] = golden_channel[k][23:0];
    for (int q = 0; q < 4; q++)
      radius[q] = golden_settings[1 + q][11:0];
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++)
      gain[f] = golden_settings[5 + f][11:0];
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) begin
      precode(constellation, chan, {golden_input[3 * n + 2][31:0], golden_input[3 * n + 1][31:0], golden_input[3 * n][31:0]},
              golden_settings[0][2:0], radius, x_i, x_q);
      /* verilator unroll_disable */
      for (int j = 0; j < 8; j++)
        if (output_beat(x_i, x_q, gain, j) !== golden_output[8 * n + j][63:0])
          disagree++;
    end
    if (disagree > 0)
      fail($sformatf("golden: the bench's reference disagrees with %0d golden output beats", disagree));
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k++)
      golden_beats[k] = golden_output[k][63:0];
    /* verilator unroll_disable */
    for (int k = 0; k < 256; k++)
      reg_write(ADDR_CHANNEL + k, {8'h0, golden_channel[k][23:0]});
    swap_banks();
    reg_write(ADDR_STEP, golden_settings[0][31:0]);
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++)
      reg_write(ADDR_RADIUS + q, golden_settings[1 + q][31:0]);
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++)
      reg_write(ADDR_GAIN + f, golden_settings[5 + f][31:0]);
    golden_mode = 1;
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int k = 0; k < 48; k++)
      queue_beat(golden_input[k][31:0], k % 3 == 2, 0);
    wait_idle(8000, "golden vectors");
    if (vectors_checked != 16)
      fail($sformatf("golden: %0d of 16 vectors checked", vectors_checked));
  endtask

  // RUN SELECTION
  initial begin
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_data = seed_stream(seed, 1);
    rng_source = seed_stream(seed, 2);
    rng_sink = seed_stream(seed, 3);
    rng_test = seed_stream(seed, 4);
    rng_junk = seed_stream(seed, 5);
    constellation = build_constellation();
    case (test_name)
      "stalls", "bank_swap", "registers", "mbist": limit_ns = 120_000;
      default: limit_ns = 80_000;
    endcase
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "stalls":     test_stalls();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "reset_tap":  test_reset_tap();
      "bank_swap":  test_bank_swap();
      "settings":   test_settings();
      "framing":    test_framing();
      "registers":  test_registers();
      "mbist":      test_mbist();
      "golden":     test_golden();
      default:      fail($sformatf("no run named '%s'", test_name));
    endcase
    if (tdo_zero_checks == 0 && test_name != "")
      fail("bench: tdo was never checked");
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
