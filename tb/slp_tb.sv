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
  localparam int VERSIONS = 2048;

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
  // The raw rst_n gates the stream ports, so s_axis_tready and m_axis_tvalid
  // must be low from its fall, between edges, until the second edge that
  // samples it high. A monitor at a clk edge reads the values from before the
  // edge, so the last check of the window is made at that second edge.
  localparam realtime CLOSE_DELAY = 0.01;

  bit      core_closed = 1;
  int      core_edges_low = 0;
  int      core_edges_high = 1000;
  bit      core_released = 0;
  bit      ready_after_reset = 1;
  int      ready_delay = 0;
  realtime clk_edge_time = 0;
  logic    tready_before = 0;
  logic    tvalid_before = 0;
  int      core_resets = 0;
  int      cut_ready = 0;
  int      cut_valid = 0;

  // port values while rst_n is high
  always @(s_axis_tready)
    if (rst_n)
      tready_before = s_axis_tready;

  always @(m_axis_tvalid)
    if (rst_n)
      tvalid_before = m_axis_tvalid;

  function automatic void check_stream_closed(string when);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b %s", test_name, s_axis_tready, m_axis_tvalid, when));
  endfunction

  // The monitors restart at the fall, where the ports close.
  always @(negedge rst_n) begin
    longint fall_cycle;
    fall_cycle = cycle;
    frame_position = 0;
    frame_discard = 0;
    out_beat = 0;
    out_prev_valid = 0;
    core_closed = 1;
    core_edges_low = 0;
    core_edges_high = 0;
    if (core_released) begin
      core_resets++;
      if (tready_before === 1'b1)
        cut_ready++;
      if (tvalid_before === 1'b1)
        cut_valid++;
      if ($realtime == clk_edge_time)
        fail("bench: rst_n fell on a clk edge rather than between two");
      #(CLOSE_DELAY);
      if (cycle != fall_cycle)
        fail("bench: rst_n fell too close to a clk edge to check the ports between edges");
      check_stream_closed("just after rst_n fell");
    end
  end

  always @(posedge rst_n) begin
    if (core_edges_low < 2)
      fail($sformatf("bench: rst_n held low over %0d rising edges of clk, fewer than the two required",
                     core_edges_low));
    core_released = 1;
  end

  always @(negedge clk)
    if (core_closed)
      check_stream_closed("between clk edges during the core reset");

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (core_closed)
      check_stream_closed("during the core reset");
    if (!rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
    end else if (core_edges_high < 1000) begin
      core_edges_high++;
    end
    if (core_edges_high == 2) begin
      core_closed = 0;
      ready_after_reset = 0;
    end else if (core_edges_high > 2 && !ready_after_reset) begin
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
  end

  // REGISTER PORT
  // cfg_ack and cfg_rdata are gated by the raw cfg_rst_n in the same way,
  // and checked like the stream ports.
  bit      cfg_waiting = 0;
  bit      cfg_abandon = 0;
  longint  cfg_ack_cycle = 0;
  realtime cfg_ack_time = 0;
  bit      cfg_closed = 1;
  int      cfg_edges_low = 0;
  int      cfg_edges_high = 1000;
  bit      cfg_released = 0;
  realtime cfg_edge_time = 0;
  longint  cfg_cycle = 0;
  logic    cfg_ack_before = 0;
  logic    cfg_rdata_before = 0;
  int      cut_ack = 0;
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

  always @(cfg_ack or cfg_rdata)
    if (cfg_rst_n) begin
      cfg_ack_before = cfg_ack;
      cfg_rdata_before = |cfg_rdata;
    end

  function automatic void check_cfg_closed(string when);
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'b0)
      fail($sformatf("%s: cfg_ack %b, cfg_rdata %h %s", test_name, cfg_ack, cfg_rdata, when));
  endfunction

  always @(negedge cfg_rst_n) begin
    longint fall_cycle;
    fall_cycle = cfg_cycle;
    cfg_closed = 1;
    cfg_edges_low = 0;
    cfg_edges_high = 0;
    if (cfg_released) begin
      if (cfg_ack_before === 1'b1 && cfg_rdata_before === 1'b1)
        cut_ack++;
      if ($realtime == cfg_edge_time)
        fail("bench: cfg_rst_n fell on a cfg_clk edge rather than between two");
      #(CLOSE_DELAY);
      if (cfg_cycle != fall_cycle)
        fail("bench: cfg_rst_n fell too close to a cfg_clk edge to check the port between edges");
      check_cfg_closed("just after cfg_rst_n fell");
    end
  end

  always @(posedge cfg_rst_n) begin
    if (cfg_edges_low < 2)
      fail($sformatf("bench: cfg_rst_n held low over %0d rising edges of cfg_clk, fewer than the two required",
                     cfg_edges_low));
    cfg_released = 1;
  end

  always @(negedge cfg_clk)
    if (cfg_closed)
      check_cfg_closed("between cfg_clk edges during the register port reset");

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    cfg_cycle++;
    if (cfg_closed)
      check_cfg_closed("during the register port reset");
    if (!cfg_rst_n) begin
      cfg_edges_low++;
      cfg_edges_high = 0;
    end else if (cfg_edges_high < 1000) begin
      cfg_edges_high++;
    end
    if (cfg_edges_high == 2) begin
      cfg_closed = 0;
    end else if (cfg_edges_high > 2) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("%s: cfg_ack unknown", test_name));
      else if (cfg_ack && !cfg_prev_ack && !cfg_prev_req)
        fail($sformatf("%s: cfg_ack rose with no request", test_name));
      else if (!cfg_ack && cfg_prev_ack && cfg_prev_req)
        fail($sformatf("%s: cfg_ack fell while the request was still high", test_name));
    end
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

  // ACKNOWLEDGE COUNT
  // While a sweep watches the port, each rise of cfg_ack must answer a request
  // that the port sampled high at that edge and at the one before, because the
  // acknowledge comes back through two flops. A rise on the first edge of a new
  // request therefore belongs to an older one.
  int      ack_rises = 0;
  realtime ack_rise_time = 0;
  bit      ack_watch = 0;
  bit      req_sampled = 0;
  bit      req_sampled_before = 0;

  always @(posedge cfg_clk) begin
    req_sampled_before = req_sampled;
    req_sampled = (cfg_req === 1'b1);
  end

  always @(posedge cfg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
    if (ack_watch && !(req_sampled && req_sampled_before))
      fail($sformatf("%s: cfg_ack rose without a request held over the last two cfg_clk edges", test_name));
  end

  // A four-phase access from a requester that no reset reaches, outside the
  // server. Its outputs change REQUEST_DELAY after the cfg_clk edge at which it
  // decides, as a flop's would, so that the port samples them at the next edge
  // in every simulator. It raises the request at once, so the caller must be
  // just past a cfg_clk edge, and returns at the edge that finds cfg_ack low
  // again, where the next request may rise.
  localparam realtime REQUEST_DELAY = 0.2;

  // address left on cfg_addr when the request falls
  bit          idle_address_set = 0;
  logic [11:0] idle_address = 0;

  task automatic handshake(input bit write, input logic [11:0] address, input logic [31:0] data, input string what,
                           output logic [31:0] rdata);
    int          rises = ack_rises;
    int          waited = 0;
    logic [11:0] junk_address;
    #(REQUEST_DELAY);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("%s: no cfg_ack for %s", test_name, what));
    #(REQUEST_DELAY);
    cfg_req <= 0;
    cfg_we <= 1'(junk());

    // The junk address is drawn even when idle_address replaces it, so that
    // the junk stream of the later stimulus does not change.
    junk_address = 12'(junk());
    cfg_addr <= idle_address_set ? idle_address : junk_address;
    cfg_wdata <= junk();
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s: cfg_ack stays high after the request fell, %s", test_name, what));
    if (ack_rises - rises != 1)
      fail($sformatf("%s: cfg_ack rose %0d times for %s", test_name, ack_rises - rises, what));
  endtask

  // No acknowledge may rise while the requester stays idle.
  task automatic expect_no_ack(input int edges, input string what);
    int rises = ack_rises;
    repeat (edges) @(posedge cfg_clk);
    if (ack_rises != rises)
      fail($sformatf("%s: cfg_ack rose %0d times with no request, %s", test_name, ack_rises - rises, what));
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

  // CREDIT
  // With the sink stalled, three vectors wait in the output FIFO and hold every
  // credit, so the next vector starts on the credit of the first one to leave.
  // The sink is released once at each residue of the 16-cycle slot pair, and
  // the cycles from that vector's last beat to the next vector's first offered
  // beat are measured. The window adds up the rows of the credit table in the
  // Uvularia-SLP specification, section Sequencer.
  localparam int CREDIT_RETURN_CYCLES = 2;    // last beat to credit_late
  localparam int CREDIT_LATE_CYCLES = 1;      // credit_late to the count
  localparam int DECISION_WAIT_CYCLES = 7;    // longest wait for a start decision
  localparam int DECISION_SLOT_CYCLES = 3;    // decision to cycle 0 of the first slot
  localparam int PHASE_CYCLES = 248;
  localparam int CAPTURE_CYCLES = 11;         // U7 through the spine to the scaler
  localparam int SCALING_CYCLES = 12;         // eight beats into the FIFO
  localparam int OFFER_CYCLES = 1;            // whole vector to the first offered beat
  localparam int CREDIT_CYCLES = CREDIT_RETURN_CYCLES + CREDIT_LATE_CYCLES + DECISION_SLOT_CYCLES +
                                 PHASE_CYCLES + CAPTURE_CYCLES + SCALING_CYCLES + OFFER_CYCLES;
  localparam int CREDIT_SPREAD = DECISION_WAIT_CYCLES + 1;
  localparam int CREDIT_VECTORS = 52;

  task automatic credit_sweep();
    longint last_beat, offered;
    int     lasts, delay;
    int     checked_before = vectors_checked;
    bit     seen [CREDIT_SPREAD];
    string  delays = "";
    sink_mode = SINK_HOLD;
    for (int k = 0; k < CREDIT_SPREAD; k++)
      seen[k] = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < CREDIT_VECTORS; n++)
      queue_vector(random_symbols());
    wait (m_axis_tvalid === 1'b1);

    /* verilator unroll_disable */
    for (int round = 0; round < 16; round++) begin
      // The third vector of the FIFO starts only when the first one's context
      // is free, about 256 cycles after it.
      wait_cycles(400);

      // release on a negative edge, away from the sink's sampling edge
      @(negedge clk);
      while (cycle % 16 != round)
        @(negedge clk);
      sink_mode = SINK_READY;

      // the three held vectors leave back to back
      lasts = 0;
      while (lasts < 3) begin
        @(posedge clk);
        if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
          if (lasts == 0)
            last_beat = cycle;
          lasts++;
        end
      end
      @(negedge clk);
      sink_mode = SINK_HOLD;

      // the next vector is offered with the sink stalled again
      do
        @(posedge clk);
      while (m_axis_tvalid !== 1'b1 && cycle < last_beat + 1000);
      offered = cycle;
      delay = int'(offered - last_beat);
      delays = {delays, $sformatf(" %0d", delay)};
      if (delay < CREDIT_CYCLES || delay > CREDIT_CYCLES + DECISION_WAIT_CYCLES)
        fail($sformatf("credit: release %0d: next vector offered %0d cycles after the last beat, expected %0d to %0d",
                       round, delay, CREDIT_CYCLES, CREDIT_CYCLES + DECISION_WAIT_CYCLES));
      else
        seen[delay - CREDIT_CYCLES] = 1;
    end
    $display("credit: last beat to next vector, by release residue:%s", delays);
    for (int k = 0; k < CREDIT_SPREAD; k++)
      if (!seen[k])
        fail($sformatf("credit: no release gave a delay of %0d cycles", CREDIT_CYCLES + k));

    sink_mode = SINK_READY;
    wait_idle(12000, "credit");
    if (vectors_checked - checked_before != CREDIT_VECTORS)
      fail($sformatf("credit: %0d of %0d vectors checked", vectors_checked - checked_before, CREDIT_VECTORS));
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

    credit_sweep();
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
    cfg_call(0, 0, ADDR_BANK, 0, held_read, done);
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
    if (active_bank != 1)
      fail("bench: bank 1 is not active before the core reset");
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
    if (held_read !== 0)
      fail($sformatf("reset_core: BANK read held across the core reset returned %h, expected 0", held_read));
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

    // A reset over two clk edges, the fewest allowed, while the partitions are
    // busy, with the next vector offered at once so that it starts in the
    // first slot it can. The vectors after it run back to back on both
    // contexts, then on one context alone, then after both have gone idle.
    sink_mode = SINK_READY;
    first_checked = vectors_checked;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++)
      queue_vector(random_symbols());
    wait (vectors_checked >= first_checked + 2);
    wait_cycles(draw(128));
    @(negedge clk);
    queue_vector(random_symbols());
    core_reset(2);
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
      short_reset_busy(residue);
    wait_idle(4000, "traffic after the short resets");

    // A reset with a vector held at the stalled sink, so that both stream
    // ports are high when rst_n falls.
    sink_mode = SINK_HOLD;
    queue_vector(random_symbols());
    queue_vector(random_symbols());
    begin
      int waited = 0;
      while (!(m_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    @(posedge clk);
    #0.3;
    core_reset(2);
    first_checked = vectors_checked;
    sink_mode = SINK_READY;
    queue_vector(random_symbols());
    queue_vector(random_symbols());
    wait_idle(4000, "traffic after a reset at the stalled sink");
    if (vectors_checked != first_checked + 2)
      fail($sformatf("reset_core: %0d of 2 vectors checked after a reset at the stalled sink",
                     vectors_checked - first_checked));

    // The port check at the fall of rst_n saw something only if a port was
    // high there.
    $display("reset_core: %0d core resets, %0d with s_axis_tready high and %0d with m_axis_tvalid high at the fall",
             core_resets, cut_ready, cut_valid);
    if (cut_ready == 0 || cut_valid == 0)
      fail("bench: no core reset fell with both stream ports seen high");

    core_reset_in_handshake();
    held_writes_across_reset();
    channel_write_across_reset();
    bank0_writes_across_reset();
    channel_writes_cut_in_core_reset();
  endtask

  // Pulls rst_n low from now for the given number of rising edges of clk and
  // releases it a quarter period after the last.
  task automatic core_reset(input int edges);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(clk_period / 4) rst_n = 1;
  endtask

  // A core reset over two edges while the partitions are busy, asserted the
  // given number of cycles into a slot pair, counted from the previous
  // release because the slot counter restarts a fixed number of edges after
  // it. Before it, a setting leaves its reset value and a one-beat vector is
  // dropped. After it, two vectors must come out with the reset settings on
  // bank 0, and DROPS and STATUS read 0.
  longint core_release_cycle = 0;

  always @(posedge rst_n)
    core_release_cycle = cycle;

  task automatic short_reset_busy(input int residue);
    int first_checked;
    int waited = 0;
    case (residue % 3)
      0: swap_banks();
      1: reg_write(ADDR_STEP, (model_step + 1 + draw(7)) % 8);
      default: reg_write(ADDR_GAIN + draw(16), 1500 + draw(2000));
    endcase
    queue_beat(next_random(rng_data), 1, 0);
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      queue_vector(random_symbols());
    wait_cycles(120 + 16 * draw(8));
    while ((cycle - core_release_cycle) % 16 != residue)
      @(posedge clk);
    #0.2;
    core_reset(2);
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
    reg_expect(ADDR_DROPS, 0, $sformatf("DROPS after a short reset %0d cycles into the slot pair", residue));
    reg_expect(ADDR_STATUS, 0, $sformatf("STATUS after a short reset %0d cycles into the slot pair", residue));
  endtask

  // A core reset that splits a handshake, with the requester outside it. The
  // first request is a STEP write of 3 or a read of GAIN1, which holds a value
  // other than its reset value, and rst_n falls 2 to 41.5 ns after cfg_req
  // rises, in steps of 0.5 ns, over two to four clk edges. The next request, a
  // STEP write of 4 or a GAIN1 read, rises at the edge that finds cfg_ack low
  // again. Each request must get exactly one acknowledge and a read the value
  // of its register before or after the reset. A split write whose cfg_req is
  // still high when the core leaves its reset must read back as written. One
  // whose cfg_req fell before may have been reset with the registers.
  localparam int      SPLIT_STEPS = 80;
  localparam realtime CFG_PERIOD = 8.0;

  realtime core_fall_time = 0;
  realtime core_register_reset_time = 0;    // third clk edge from the fall
  int      edges_since_fall = 3;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    edges_since_fall = 0;
  end

  always @(posedge clk)
    if (edges_since_fall < 3) begin
      edges_since_fall++;
      if (edges_since_fall == 3)
        core_register_reset_time = $realtime;
    end

  // core release and request fall
  realtime core_leave_time = 0;             // third clk edge that samples rst_n high
  realtime cfg_req_fall_time = 0;
  int      edges_sampled_high = 0;

  always @(negedge rst_n)
    edges_sampled_high = 0;

  always @(posedge clk)
    if (rst_n && edges_sampled_high < 3) begin
      edges_sampled_high++;
      if (edges_sampled_high == 3)
        core_leave_time = $realtime;
    end

  always @(negedge cfg_req)
    cfg_req_fall_time = $realtime;

  // Whether the last core reset found the request that fell at the given time
  // still high when the core left it.
  function automatic bit held_past_release(realtime request_fall);
    if (core_leave_time < core_fall_time)
      fail("bench: a request was judged before the core left its reset");
    return request_fall > core_leave_time;
  endfunction

  // rst_n falls at least 30 ps from a clk edge, which the port monitors need.
  task automatic core_reset_between_edges(input int edges);
    realtime since = $realtime - clk_edge_time;
    if (since < 0.03 || clk_period - since < 0.03)
      #0.06;
    core_reset(edges);
  endtask

  task automatic core_reset_in_handshake();
    logic [31:0] data;
    logic [31:0] gain;
    bit          first_read, second_read;
    int          edges;
    realtime     offset;
    string       first, second, what;
    bit          acked_before, reset_before, held;
    realtime     request_time, split_ack_time, split_fall_time;
    int          held_kept = 0;
    int          held_lost = 0;
    int          kept = 0;
    int          reset_writes = 0;
    int          read_before = 0;
    int          read_after = 0;
    ack_watch = 1;
    @(posedge cfg_clk);
    /* verilator unroll_disable */
    for (int step = 0; step < SPLIT_STEPS; step++) begin
      offset = 2.0 + 0.5 * step;
      edges = 2 + step % 3;
      first_read = (step % 4) >= 2;
      second_read = step % 2;
      gain = 1100 + step;
      first = "STEP write of 3";
      second = "STEP write of 4";
      if (first_read)
        first = "GAIN1 read";
      if (second_read)
        second = "GAIN1 read";
      what = $sformatf("a core reset over %0d edges %0.2f ns into the %s", edges, offset, first);
      if (first_read)
        handshake(1, ADDR_GAIN + 1, gain, "the GAIN1 write before a split read", data);

      // the split request
      request_time = $realtime + REQUEST_DELAY;
      fork
        begin
          #(REQUEST_DELAY + offset);
          core_reset_between_edges(edges);
        end
      join_none
      handshake(!first_read, first_read ? ADDR_GAIN + 1 : ADDR_STEP, 3, {"the request split by ", what}, data);
      split_ack_time = ack_rise_time;
      split_fall_time = cfg_req_fall_time;
      acked_before = split_ack_time < core_fall_time;
      reset_before = REQUEST_DELAY + offset + 3 * clk_period < CFG_PERIOD;
      if (first_read && data === gain && !reset_before)
        read_before++;
      else if (first_read && data === GAIN_RESET && !acked_before)
        read_after++;
      else if (first_read)
        fail($sformatf("reset_core: GAIN1 read split by %s returned %h, expected %s", what, data,
                       reset_before ? "1024" : acked_before ? $sformatf("%0d", gain) : $sformatf("%0d or 1024", gain)));

      // the next request, at the first edge that allows it
      handshake(!second_read, second_read ? ADDR_GAIN + 1 : ADDR_STEP, 4, {"the ", second, " after ", what}, data);
      if (second_read && data !== GAIN_RESET)
        fail($sformatf("reset_core: GAIN1 read after %s returned %h, expected %0d", what, data, GAIN_RESET));
      expect_no_ack(12, {"after ", what});

      handshake(0, ADDR_STEP, 0, {"the STEP read after ", what}, data);
      held = held_past_release(split_fall_time);
      if (second_read && !first_read && held && data !== 3)
        held_lost++;
      if (!second_read ? data !== 4 :
          first_read ? data !== STEP_RESET :
          held ? data !== 3 : data !== STEP_RESET && data !== 3)
        fail($sformatf("reset_core: STEP reads %h after %s and a %s, whose cfg_ack rose %0.2f ns after cfg_req%s",
                       data, what, second, split_ack_time - request_time,
                       held ? " and whose cfg_req was still high when the core left its reset" : ""));
      else if (second_read && !first_read && held)
        held_kept++;
      else if (second_read && !first_read && data === 3)
        kept++;
      else if (second_read && !first_read)
        reset_writes++;
    end
    ack_watch = 0;
    $display("reset_core: split STEP writes held past the core's release read back %0d times as 3 and %0d otherwise",
             held_kept, held_lost);
    $display("reset_core: split STEP writes released before it read back %0d times as 3 and %0d as the reset value",
             kept, reset_writes);
    $display("reset_core: split GAIN1 reads returned %0d times the value before the reset and %0d times after it",
             read_before, read_after);

    // back to the reset values, which the model holds
    @(posedge clk);
    #0.3;
    core_reset(2);
    wait_cycles(4);
    check_registers("after the split handshakes");
    reg_expect(ADDR_STATUS, 0, "STATUS after the split handshakes");
  endtask

  // HELD WRITES ACROSS A CORE RESET
  // Register writes from reset values, each split by a core reset that falls
  // 2 to 49 ns after cfg_req rises, over two to four clk edges. A write whose
  // cfg_req is still high when the core leaves its reset must read back as
  // written, and a bank swap must leave bank 1 active in BANK and STATUS. One
  // whose cfg_req fell before may read either value. A reset over two edges
  // then returns the registers to the values the model holds, and the next
  // step reads its register before writing it.
  //
  // Whenever the requester lowers cfg_req in these steps it leaves a decoy
  // address on cfg_addr, that of GAIN3 (GAIN4 for a GAIN3 write), and each
  // step reads the decoy after its own register. The decoy must hold the
  // model's value, its reset value of 1024, which no step writes. A port whose
  // address flops follow cfg_addr after the take would make the core's repeat
  // of a held write land on the decoy.
  localparam int HELD_OFFSETS = 95;
  localparam int HELD_MESSAGES = 10;

  bit      split_reset_done = 0;
  realtime earliest_perform_time = 0;
  int      held_steps = 0;
  int      held_failures = 0;
  int      prior_wrong = 0;
  int      held_again = 0;
  int      held_after = 0;
  int      held_again_wrong = 0;
  int      held_after_wrong = 0;
  int      released_new = 0;
  int      released_old = 0;
  int      released_wrong = 0;
  int      decoy_again_wrong = 0;
  int      decoy_after_wrong = 0;
  int      decoy_released_wrong = 0;

  function automatic void held_fail(string message);
    held_failures++;
    if (held_failures <= HELD_MESSAGES)
      fail(message);
  endfunction

  // One write split by a core reset, the requester holding cfg_req until
  // cfg_ack. The write rises at the edge that ends a read of check_address,
  // whose value is returned. The task returns once the core has left the
  // reset and the port has stayed quiet, with whether cfg_req was still high
  // at the core's release and whether the core could have performed the write
  // before its registers reset. The port samples cfg_req at a cfg_clk edge,
  // and the core can act on it after two synchronizer flops, so at the third
  // clk edge from there at the earliest.
  task automatic split_write(input logic [11:0] address, input logic [31:0] value, input logic [11:0] check_address,
                             input realtime offset, input int edges, input string what,
                             output logic [31:0] prior, output bit held, output bit reached, output realtime ack_delay);
    logic [31:0] data;
    realtime     request_time, fall_time;
    split_reset_done = 0;
    @(posedge cfg_clk);
    handshake(0, check_address, 0, {"the read before ", what}, prior);
    request_time = $realtime + REQUEST_DELAY;
    fork
      begin
        #(REQUEST_DELAY + offset);
        core_reset_between_edges(edges);
        split_reset_done = 1;
      end
      begin
        @(posedge cfg_clk);
        repeat (3) @(posedge clk);
        earliest_perform_time = $realtime;
      end
    join_none
    handshake(1, address, value, what, data);
    ack_delay = ack_rise_time - request_time;
    fall_time = cfg_req_fall_time;
    wait (split_reset_done);
    wait_cycles(4);
    expect_no_ack(3, {"after ", what});
    held = held_past_release(fall_time);
    reached = core_register_reset_time > earliest_perform_time;
  endtask

  task automatic held_write_step(input logic [11:0] address, input logic [31:0] value, input string name,
                                 input realtime offset, input int edges);
    logic [31:0] prior, data, status;
    logic [31:0] old_value = model_read(address);
    logic [11:0] decoy = (address == ADDR_GAIN + 3) ? ADDR_GAIN + 4 : ADDR_GAIN + 3;
    logic [31:0] decoy_data;
    bit          held, reached, wrong;
    realtime     ack_delay;
    string       what, expected;
    what = $sformatf("the %s split by a core reset over %0d edges %0.2f ns after cfg_req", name, edges, offset);
    idle_address = decoy;
    idle_address_set = 1;
    split_write(address, value, address, offset, edges, what, prior, held, reached, ack_delay);
    if (prior !== old_value) begin
      prior_wrong++;
      held_fail($sformatf("reset_core: register %h reads %0d before %s, expected %0d", address, prior, what,
                          old_value));
    end
    handshake(0, address, 0, {"the read after ", what}, data);
    wrong = held ? data !== value : data !== value && data !== old_value;
    expected = held ? $sformatf("%0d", value) : $sformatf("%0d or %0d", value, old_value);
    if (wrong)
      held_fail($sformatf("reset_core: %s reads %0d after %s (cfg_ack at %0.2f ns, cfg_req %s), expected %s",
                          name, data, what, ack_delay, held ? "held past the core's release" : "fallen before it",
                          expected));
    if (address == ADDR_BANK) begin
      handshake(0, ADDR_STATUS, 0, {"the STATUS read after ", what}, status);
      if (held ? status[0] !== 1'b1 : status[0] !== data[0]) begin
        if (!wrong)
          held_fail($sformatf("reset_core: STATUS reads %h after %s (cfg_ack at %0.2f ns), where BANK reads %0d",
                              status, what, ack_delay, data));
        wrong = 1;
      end
    end

    // decoy register
    handshake(0, decoy, 0, {"the decoy read after ", what}, decoy_data);
    idle_address_set = 0;
    if (decoy_data !== model_read(decoy)) begin
      held_fail($sformatf("reset_core: GAIN%0d reads %0d after %s (cfg_ack at %0.2f ns, cfg_req %s), expected %0d",
                          decoy - ADDR_GAIN, decoy_data, what, ack_delay,
                          held ? string'("held past the core's release") : string'("fallen before it"),
                          model_read(decoy)));
      if (held && reached)
        decoy_again_wrong++;
      else if (held)
        decoy_after_wrong++;
      else
        decoy_released_wrong++;
    end

    held_steps++;
    if (held && reached) begin
      held_again++;
      held_again_wrong += wrong;
    end else if (held) begin
      held_after++;
      held_after_wrong += wrong;
    end else if (wrong) begin
      released_wrong++;
    end else if (data === value) begin
      released_new++;
    end else begin
      released_old++;
    end

    // back to the reset values
    @(posedge clk);
    #0.3;
    core_reset(2);
    wait_cycles(4);
  endtask

  task automatic held_writes_across_reset();
    realtime offset;
    int      edges;
    ack_watch = 1;
    held_write_step(ADDR_BANK, 1, "BANK swap", 13.5, 4);
    held_write_step(ADDR_GAIN + 12, 959, "GAIN12 write of 959", 13.5, 4);
    /* verilator unroll_disable */
    for (int kind = 0; kind < 4; kind++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < HELD_OFFSETS; n++) begin
        offset = 2.0 + 0.5 * n + 0.125 * kind;
        edges = 2 + (n + kind) % 3;
        case (kind)
          0: held_write_step(ADDR_BANK, 1, "BANK swap", offset, edges);
          1: held_write_step(ADDR_STEP, 6, "STEP write of 6", offset, edges);
          2: held_write_step(ADDR_RADIUS + 2, 1200, "RADIUS2 write of 1200", offset, edges);
          default: held_write_step(ADDR_GAIN + 12, 959, "GAIN12 write of 959", offset, edges);
        endcase
      end
    end
    ack_watch = 0;
    $display("reset_core: %0d writes split by a core reset, %0d failed, %0d found a register off its reset value",
             held_steps, held_again_wrong + held_after_wrong + released_wrong, prior_wrong);
    $display("reset_core: %0d held past the core's release after the core could perform them (again after), %0d wrong",
             held_again, held_again_wrong);
    $display("reset_core: %0d held past the core's release before the core could perform them (only after), %0d wrong",
             held_after, held_after_wrong);
    $display("reset_core: %0d released before the core's release (either value), %0d as written, %0d reset, %0d wrong",
             held_steps - held_again - held_after, released_new, released_old, released_wrong);
    $display("reset_core: %0d decoy gain registers off their model value, %0d again after, %0d only after, %0d released",
             decoy_again_wrong + decoy_after_wrong + decoy_released_wrong, decoy_again_wrong, decoy_after_wrong,
             decoy_released_wrong);
    if (held_failures > HELD_MESSAGES)
      fail($sformatf("reset_core: %0d more writes split by a core reset failed", held_failures - HELD_MESSAGES));
    if (held_again == 0 || held_after == 0 || released_new + released_old == 0)
      fail("bench: the held writes missed a case");
    check_registers("after the held writes");
    reg_expect(ADDR_STATUS, 0, "STATUS after the held writes");
  endtask

  // CHANNEL WRITES ACROSS A CORE RESET
  // Channel elements written into shadow bank 1, each split by a core reset.
  // Memory contents are kept by the reset, so every write must land in bank 1
  // whatever the timing. Vectors on bank 0 show that it was left alone, and
  // vectors on bank 1 after a swap that every new element is there.
  localparam int CHANNEL_OFFSETS = 12;

  task automatic channel_write_across_reset();
    logic [23:0] element;
    int          index, first_checked;
    logic [31:0] prior;
    bit          held, reached;
    realtime     ack_delay;
    int          held_count = 0;
    if (active_bank != 0)
      fail("bench: bank 0 is not active before the split channel writes");
    ack_watch = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < CHANNEL_OFFSETS; n++) begin
      index = (37 * n + 5) % 256;
      element = {12'(-1100 - 61 * n), 12'(1300 + 47 * n)};
      if (element == bank_chan[1][index])
        element = ~element;
      split_write(ADDR_CHANNEL + index, {8'h0, element}, ADDR_BANK, 2.5 + 3.7 * n, 2 + n % 3,
                  $sformatf("the CHANNEL write of element %0d split by a core reset %0.2f ns after cfg_req", index,
                            2.5 + 3.7 * n), prior, held, reached, ack_delay);
      if (prior !== 0)
        fail($sformatf("reset_core: BANK reads %h before the CHANNEL write of element %0d", prior, index));
      model_write(ADDR_CHANNEL + index, {8'h0, element});
      held_count += held;
      @(posedge clk);
      #0.3;
      core_reset(2);
      wait_cycles(4);
    end
    ack_watch = 0;
    $display("reset_core: %0d of %0d split CHANNEL writes held past the core's release", held_count, CHANNEL_OFFSETS);

    sink_mode = SINK_READY;
    first_checked = vectors_checked;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      queue_vector(random_symbols());
    wait_idle(4000, "vectors on bank 0 after the split channel writes");
    swap_banks();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      queue_vector(random_symbols());
    wait_idle(4000, "vectors on bank 1 after the split channel writes");
    if (vectors_checked != first_checked + 8)
      fail($sformatf("reset_core: %0d of 8 vectors checked after the split channel writes",
                     vectors_checked - first_checked));
  endtask

  // CHANNEL WRITES INTO BANK 0 ACROSS A CORE RESET
  // With bank 1 active, each step writes a new element into shadow bank 0 and
  // splits the write with a core reset, after which bank 0 is active again.
  // The element must then hold in both its copies in exactly one bank, and the
  // other bank must keep its old element. A write whose cfg_ack rose before
  // rst_n fell belongs in bank 0, one whose cfg_req rose after the top's
  // registers reset belongs in bank 1, and one in between may be in either.
  //
  // The bank is found from the ports. A vector on bank 0 may match bank 0 with
  // either element, which gives the bank, and a vector on bank 1 after a swap
  // must then agree with that choice. Both vectors are drawn so that the old
  // and the new element give different outputs. A write cut between its row
  // and column copies makes the forward product and the update use different
  // elements, so it matches neither.
  //
  // rst_n falls from 14 ns before cfg_req rises (the requester then waits
  // whole cfg_clk periods before raising it) to 50 ns after, and in quarter
  // nanosecond steps over the cycles in which the core can perform the write.
  // On odd steps the request rises one cfg_clk period later, which moves it
  // against the clk edges (by half a clk period at 1.0625 GHz). The first
  // step, 8.64 ns over two edges, cut a write between its copies with cfg_clk
  // at 7.963 ns.
  localparam int BANK0_MESSAGES = 8;

  int bank0_steps = 0;
  int bank0_failures = 0;
  int bank0_landed [2] = '{0, 0};
  int bank0_wrong = 0;
  int bank0_acked = 0;                      // acknowledged before rst_n fell
  int bank0_late = 0;                       // requested after the registers reset
  int bank0_between [2] = '{0, 0};
  int bank0_between_wrong = 0;

  function automatic void bank0_fail(string message);
    bank0_failures++;
    if (bank0_failures <= BANK0_MESSAGES)
      fail(message);
  endfunction

  // Symbols whose output vector differs between two start versions.
  function automatic logic [95:0] telling_symbols(int first, int second);
    logic [23:0] chan [256];
    int          radius [4];
    longint      x_i [16], x_q [16];
    logic [63:0] beats [2][8];
    logic [95:0] symbols = 0;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 16; attempt++) begin
      symbols = random_symbols();
      /* verilator unroll_disable */
      for (int which = 0; which < 2; which++) begin
        int version = which ? second : first;
        for (int k = 0; k < 256; k++)
          chan[k] = start_chan[version][k];
        for (int q = 0; q < 4; q++)
          radius[q] = start_radius[version][q];
        precode(constellation, chan, symbols, start_step[version], radius, x_i, x_q);
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++)
          beats[which][j] = output_beat(x_i, x_q, model_gain, j);
      end
      if (beats[0] != beats[1])
        return symbols;
    end
    fail($sformatf("bench: no vector tells start versions %0d and %0d apart", first, second));
    return symbols;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: %s not out after %0d cycles", test_name, what, limit));
  endtask

  task automatic bank0_write_step(input int index, input logic [23:0] element, input realtime offset,
                                  input int edges, input int phase);
    logic [31:0] data;
    logic [23:0] old [2];
    logic [23:0] kept;
    int          errors_before = errors;
    int          failures_before = bank0_failures;
    int          lead, required, chosen, first, second, first_matches, second_matches;
    int          shows [2];                 // new element 1, old 0, neither -1
    bit          acked_before, requested_after, failed;
    realtime     request_time, ack_time;
    string       what, window, timing;
    string       element_name [2] = '{"old", "new"};
    what = $sformatf(
      "the CHANNEL write of H[%0d,%0d] = %h into bank 0 split by a core reset over %0d edges %0.2f ns after cfg_req",
      index / 16, index % 16, element, edges, offset);
    old[0] = bank_chan[0][index];
    old[1] = bank_chan[1][index];

    // split write, on either phase of cfg_clk against clk
    @(posedge cfg_clk);
    repeat (phase) @(posedge cfg_clk);
    handshake(0, ADDR_BANK, 0, {"the BANK read before ", what}, data);
    if (data !== 1)
      fail($sformatf("reset_core: BANK reads %h before %s, expected 1", data, what));
    lead = (offset < 0) ? int'($ceil(-offset / CFG_PERIOD)) : 0;
    split_reset_done = 0;
    fork
      begin
        #(REQUEST_DELAY + lead * CFG_PERIOD + offset);
        core_reset_between_edges(edges);
        split_reset_done = 1;
      end
    join_none
    repeat (lead) @(posedge cfg_clk);
    request_time = $realtime + REQUEST_DELAY;
    handshake(1, ADDR_CHANNEL + index, {8'h0, element}, what, data);
    ack_time = ack_rise_time;
    wait (split_reset_done);
    wait_cycles(4);
    expect_no_ack(3, {"after ", what});
    acked_before = ack_time < core_fall_time;
    requested_after = request_time > core_register_reset_time;
    required = acked_before ? 0 : requested_after ? 1 : -1;
    window = acked_before ? "acknowledged before rst_n fell" :
             requested_after ? "requested after the top's registers reset" : "either bank allowed";
    timing = $sformatf("cfg_ack %0.2f ns after cfg_req", ack_time - request_time);

    // One vector on bank 0, active after the reset, then one on bank 1 after
    // a swap. The model's element is the start version of each and the other
    // choice a second version, which the scoreboard also accepts.
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++) begin
      if (bank == 1) begin
        // Where bank 0 matched neither, the element can be whole in bank 1 alone.
        chosen = (required >= 0) ? required : (shows[0] == 1) ? 0 : 1;
        bank_chan[chosen][index] = element;
        swap_banks();
      end
      kept = bank_chan[bank][index];
      first = start_floor;
      bank_chan[bank][index] = (kept == element) ? old[bank] : element;
      second = push_start_version();
      bank_chan[bank][index] = kept;
      first_matches = start_matches[first];
      second_matches = start_matches[second];
      queue_vector(telling_symbols(first, second));
      wait_drained(1000, $sformatf("the vector on bank %0d after %s", bank, what));
      if (start_matches[first] > first_matches)
        shows[bank] = kept == element;
      else if (start_matches[second] > second_matches)
        shows[bank] = kept != element;
      else
        shows[bank] = -1;
    end

    // one bank with the new element in both copies
    if (shows[0] < 0)
      bank0_fail($sformatf("reset_core: a vector on bank 0 matches neither the old nor the new element after %s (%s, %s)",
                           what, window, timing));
    else if (required >= 0 && shows[0] != 1 - required)
      bank0_fail($sformatf("reset_core: the element is in bank %0d after %s, which was %s (%s)", 1 - shows[0], what,
                           window, timing));
    if (shows[1] < 0)
      bank0_fail($sformatf("reset_core: a vector on bank 1 matches neither the old nor the new element after %s (%s, %s)",
                           what, window, timing));
    else if (shows[1] != chosen)
      bank0_fail($sformatf("reset_core: a vector on bank 1 has the %s element after %s, which belongs in bank %0d (%s, %s)",
                           element_name[shows[1]], what, chosen, window, timing));

    // counts
    failed = errors != errors_before || bank0_failures != failures_before;
    bank0_steps++;
    if (required == 0)
      bank0_acked++;
    else if (required == 1)
      bank0_late++;
    if (!failed) begin
      bank0_landed[chosen]++;
      if (required < 0)
        bank0_between[chosen]++;
    end else begin
      bank0_wrong++;
      if (required < 0)
        bank0_between_wrong++;
    end

    // Rewrite the element in both banks after a failure, as the model holds
    // them, so that the next steps start from a known channel.
    if (failed) begin
      reg_write(ADDR_CHANNEL + index, {8'h0, bank_chan[0][index]});
      swap_banks();
      reg_write(ADDR_CHANNEL + index, {8'h0, bank_chan[1][index]});
      swap_banks();
    end
  endtask

  task automatic bank0_writes_across_reset();
    realtime     offsets [$];
    int          index, first_checked;
    logic [23:0] element;
    offsets = '{8.64, -14.0, -10.0, -6.0, -3.0, -1.0, 1.0, 3.0, 5.0};
    /* verilator unroll_disable */
    for (int n = 0; n < 25; n++)
      offsets.push_back(6.0 + 0.25 * n);
    offsets = {offsets, 14.0, 18.0, 22.0, 26.0, 30.0, 33.0, 40.0, 50.0};

    // bank 1 active from a known state
    @(posedge clk);
    #0.3;
    core_reset(2);
    wait_cycles(4);
    swap_banks();
    reg_expect(ADDR_BANK, 1, "BANK before the channel writes into bank 0");
    sink_mode = SINK_READY;
    first_checked = vectors_checked;
    ack_watch = 1;
    /* verilator unroll_disable */
    for (int step = 0; step < offsets.size(); step++) begin
      index = (94 + 53 * step) % 256;
      element = (step == 0) ? 24'h04FE7B : channel_element(CHANNEL_FULL, 0);
      if (element == bank_chan[0][index] || element == bank_chan[1][index])
        element = ~element;
      bank0_write_step(index, element, offsets[step], (step == 0) ? 2 : 2 + step % 3, step % 2);
    end
    ack_watch = 0;
    wait_idle(1000, "vectors after the channel writes into bank 0");
    $display("reset_core: %0d CHANNEL writes into bank 0 split by a core reset, %0d in bank 0, %0d in bank 1, %0d wrong",
             bank0_steps, bank0_landed[0], bank0_landed[1], bank0_wrong);
    $display("reset_core: %0d acknowledged before rst_n fell (bank 0), %0d requested after the registers reset (bank 1)",
             bank0_acked, bank0_late);
    $display("reset_core: %0d in between (either bank), %0d in bank 0, %0d in bank 1, %0d wrong",
             bank0_steps - bank0_acked - bank0_late, bank0_between[0], bank0_between[1], bank0_between_wrong);
    if (bank0_failures > BANK0_MESSAGES)
      fail($sformatf("reset_core: %0d more checks of channel writes into bank 0 failed",
                     bank0_failures - BANK0_MESSAGES));
    if (vectors_checked != first_checked + 2 * bank0_steps)
      fail($sformatf("reset_core: %0d of %0d vectors checked after the channel writes into bank 0",
                     vectors_checked - first_checked, 2 * bank0_steps));
    if (bank0_acked == 0 || bank0_late == 0 || bank0_between[0] == 0 || bank0_between[1] == 0)
      fail("bench: the channel writes into bank 0 missed a case");
  endtask

  // CHANNEL WRITES CUT BY A REGISTER PORT RESET IN A CORE RESET
  // With bank 1 active, each step raises a CHANNEL write into shadow bank 0
  // and lets rst_n fall a swept time after cfg_req rises. The core reset lasts
  // 110 to 150 clk cycles. In it the requester drops cfg_req together with a
  // register port reset over two or three cfg_clk edges, which cuts the write,
  // and raises a new request once the port takes requests again: a GAIN write
  // of a word whose low 24 bits differ from the element, or a CHANNEL write of
  // another element. The port samples the new request well before rst_n rises.
  //
  // The cut write must be whole in bank 0 or in no bank, and bank 1 must keep
  // its element. The new request must get one cfg_ack after the core's reset
  // and be in effect with its own address and data, a new element in both
  // copies in bank 1. A vector on bank 0 and, after a swap, one on bank 1 are
  // drawn so that every outcome gives a different output.
  //
  // The core can perform the write at the earliest at the third clk edge after
  // the cfg_clk edge that samples the request, and its registers reset at the
  // third clk edge from the fall of rst_n. The clk edges between the two are
  // the step's margin, and a write found in effect at a negative margin fails.
  // The smallest margin with the write in effect marks a core that performed
  // it at the last edge before its registers reset, which is where a reset can
  // come between the two copies. The sweep must reach that margin with both
  // kinds of new request, and abandon the write at one edge fewer.
  //
  // Offsets run from 6.5 to 10.25 ns in quarter nanoseconds, once with the
  // request raised early in a clk cycle and once late, as the margin of an
  // offset moves by half an edge between the two. The first step, at 3 ns,
  // resets the core before the port samples the request, so its write must be
  // abandoned. The last, at 15 ns, gives the core time to perform it in full.
  localparam int PORT_CUT_MESSAGES = 8;
  localparam int PORT_CUT_LOWEST = -8;      // smallest margin counted
  localparam int PORT_CUT_MARGINS = 24;

  int      port_cut_steps = 0;
  int      port_cut_failures = 0;
  int      port_cut_wrong = 0;
  int      port_cut_effect [2] = '{0, 0};         // by new request, GAIN 0 and CHANNEL 1
  int      port_cut_abandoned [2] = '{0, 0};
  int      port_cut_margin_effect [2][PORT_CUT_MARGINS];
  int      port_cut_margin_abandoned [PORT_CUT_MARGINS];
  bit      port_cut_taken = 0;
  realtime port_cut_release_time = 0;

  function automatic void port_cut_fail(string message);
    port_cut_failures++;
    if (port_cut_failures <= PORT_CUT_MESSAGES)
      fail(message);
  endfunction

  // Symbols whose output vectors on the given start versions all differ (-1
  // for an unused third).
  function automatic logic [95:0] distinct_symbols(int first, int second, int third);
    int          versions [3];
    logic [23:0] chan [256];
    int          radius [4];
    longint      x_i [16], x_q [16];
    logic [63:0] beats [3][8];
    logic [95:0] symbols = 0;
    versions = '{first, second, third};
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 16; attempt++) begin
      symbols = random_symbols();
      /* verilator unroll_disable */
      for (int which = 0; which < 3; which++)
        if (versions[which] >= 0) begin
          for (int k = 0; k < 256; k++)
            chan[k] = start_chan[versions[which]][k];
          for (int q = 0; q < 4; q++)
            radius[q] = start_radius[versions[which]][q];
          precode(constellation, chan, symbols, start_step[versions[which]], radius, x_i, x_q);
          /* verilator unroll_disable */
          for (int j = 0; j < 8; j++)
            beats[which][j] = output_beat(x_i, x_q, model_gain, j);
        end
      if (beats[0] != beats[1] && (third < 0 || (beats[0] != beats[2] && beats[1] != beats[2])))
        return symbols;
    end
    fail($sformatf("bench: no vector tells start versions %0d, %0d and %0d apart", first, second, third));
    return symbols;
  endfunction

  // One vector, with the index of the version it matched, or -1.
  task automatic vector_outcome(input int first, input int second, input int third, input string what,
                                output int outcome);
    int versions [3];
    int matched [3];
    versions = '{first, second, third};
    for (int which = 0; which < 3; which++)
      matched[which] = (versions[which] >= 0) ? start_matches[versions[which]] : 0;
    queue_vector(distinct_symbols(first, second, third));
    wait_drained(1000, what);
    outcome = -1;
    for (int which = 0; which < 3; which++)
      if (versions[which] >= 0 && start_matches[versions[which]] > matched[which])
        outcome = which;
  endtask

  task automatic port_cut_step(input int step, input realtime offset, input bit late, input bit channel_next,
                               input int core_edges, input int port_edges, input realtime port_delay);
    int          index = (11 + 71 * step) % 256;
    int          other = (index + 145) % 256;
    int          feed = (3 + 5 * step) % 16;
    logic [23:0] element = {12'(1500 - 37 * step), 12'(-1700 + 29 * step)};
    logic [23:0] next_element = {12'(-900 + 41 * step), 12'(800 - 23 * step)};
    logic [11:0] next_address;
    logic [31:0] next_data, data;
    logic [23:0] old_index [2];
    logic [23:0] old_other [2];
    int          rises, margin, first, cut, misplaced, bank0, bank1;
    int          errors_before = errors;
    int          failures_before = port_cut_failures;
    realtime     next_time;
    bit          failed;
    string       what, next_name;

    if (element == bank_chan[0][index] || element == bank_chan[1][index])
      element = ~element;
    if (next_element == bank_chan[0][other] || next_element == bank_chan[1][other] || next_element == element)
      next_element = ~next_element;
    old_index = '{bank_chan[0][index], bank_chan[1][index]};
    old_other = '{bank_chan[0][other], bank_chan[1][other]};
    next_address = channel_next ? ADDR_CHANNEL + 12'(other) : ADDR_GAIN + 12'(feed);
    next_data = channel_next ? {8'h0, next_element} : 32'(1100 + 13 * step);
    next_name = channel_next ? $sformatf("CHANNEL write of H[%0d,%0d] = %h", other / 16, other % 16, next_element) :
                               $sformatf("GAIN%0d write of %0d", feed, next_data);
    what = $sformatf("the CHANNEL write of H[%0d,%0d] = %h cut by a register port reset in a core reset", index / 16,
                     index % 16, element);
    what = $sformatf("%s %0.2f ns after cfg_req", what, offset);

    // request raised early or late in a clk cycle
    if (active_bank != 1)
      fail($sformatf("bench: bank 1 is not active before %s", what));
    @(posedge cfg_clk);
    if (($realtime - clk_edge_time > clk_period / 2) != late)
      @(posedge cfg_clk);

    // cut write
    rises = ack_rises;
    split_reset_done = 0;
    fork
      begin
        #(REQUEST_DELAY + offset);
        core_reset_between_edges(core_edges);
        port_cut_release_time = $realtime;
        split_reset_done = 1;
      end
    join_none
    #(REQUEST_DELAY);
    cfg_we <= 1;
    cfg_addr <= ADDR_CHANNEL + 12'(index);
    cfg_wdata <= {8'h0, element};
    cfg_req <= 1;
    @(posedge cfg_clk);
    fork
      begin
        repeat (3) @(posedge clk);
        earliest_perform_time = $realtime;
      end
    join_none
    if (rst_n) begin
      wait (!rst_n);
      @(posedge cfg_clk);
    end

    // The acknowledge takes two cfg_clk edges to cross back, so none can have
    // risen before this cut.
    #(port_delay);
    if (ack_rises != rises)
      fail($sformatf("bench: %s was acknowledged before the register port reset", what));
    if (rst_n !== 1'b0)
      fail($sformatf("bench: the core left its reset before the register port reset in %s", what));
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_we = 1'(junk());
    cfg_addr = 12'(junk());
    cfg_wdata = junk();
    repeat (port_edges) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1;

    // new request, from the second edge that samples the port's release
    repeat (2) @(posedge cfg_clk);
    if (ack_rises != rises)
      port_cut_fail($sformatf("reset_core: cfg_ack rose %0d times for %s", ack_rises - rises, what));
    port_cut_taken = 0;
    fork
      begin
        #(REQUEST_DELAY);
        @(posedge cfg_clk);
        port_cut_taken = rst_n === 1'b0;
      end
    join_none
    next_time = $realtime + REQUEST_DELAY;
    handshake(1, next_address, next_data, {"the ", next_name, " after ", what}, data);
    wait (split_reset_done);
    if (!port_cut_taken || next_time <= core_register_reset_time)
      fail($sformatf("bench: the %s after %s was not raised within the core reset", next_name, what));
    if (ack_rise_time < port_cut_release_time)
      port_cut_fail($sformatf("reset_core: the %s after %s was acknowledged before rst_n rose", next_name, what));
    expect_no_ack(6, {"after the ", next_name, " after ", what});
    margin = int'($floor((core_register_reset_time - earliest_perform_time) / clk_period + 0.5));

    // new request in effect
    if (channel_next) begin
      bank_chan[1][other] = next_element;
    end else begin
      handshake(0, next_address, 0, {"the read after the ", next_name}, data);
      if (data !== next_data)
        port_cut_fail($sformatf("reset_core: GAIN%0d reads %0d after the %s after %s", feed, data, next_name, what));
      model_gain[feed] = next_data[11:0];
      gain_floor = push_gain_version();
    end

    // bank 0, active after the reset: old or new element, nothing of the new request
    first = start_floor;
    bank_chan[0][index] = element;
    cut = push_start_version();
    bank_chan[0][index] = old_index[0];
    misplaced = -1;
    if (channel_next) begin
      bank_chan[0][other] = next_element;
      misplaced = push_start_version();
      bank_chan[0][other] = old_other[0];
    end
    vector_outcome(first, cut, misplaced, $sformatf("the vector on bank 0 after %s", what), bank0);
    if (bank0 < 0)
      port_cut_fail($sformatf("reset_core: a vector on bank 0 matches neither element after %s and the %s", what,
                              next_name));
    else if (bank0 == 2)
      port_cut_fail($sformatf("reset_core: the %s after %s is in bank 0", next_name, what));
    else if (bank0 == 1 && earliest_perform_time > core_register_reset_time)
      port_cut_fail($sformatf("reset_core: %s is in effect, though the core saw it after its reset", what));
    if (bank0 == 1)
      bank_chan[0][index] = element;

    // bank 1: its own element, and the new one of a CHANNEL request
    swap_banks();
    first = start_floor;
    bank_chan[1][index] = element;
    cut = push_start_version();
    bank_chan[1][index] = old_index[1];
    if (channel_next) begin
      bank_chan[1][other] = old_other[1];
      misplaced = push_start_version();
      bank_chan[1][other] = next_element;
    end
    vector_outcome(first, cut, misplaced, $sformatf("the vector on bank 1 after %s", what), bank1);
    if (bank1 < 0)
      port_cut_fail($sformatf("reset_core: a vector on bank 1 matches no expected channel after %s and the %s",
                              what, next_name));
    else if (bank1 == 1)
      port_cut_fail($sformatf("reset_core: bank 1 has the element of %s, followed by the %s", what, next_name));
    else if (bank1 == 2)
      port_cut_fail($sformatf("reset_core: the %s after %s is not in bank 1", next_name, what));

    // counts
    failed = errors != errors_before || port_cut_failures != failures_before;
    margin = (margin < PORT_CUT_LOWEST) ? PORT_CUT_LOWEST :
             (margin >= PORT_CUT_LOWEST + PORT_CUT_MARGINS) ? PORT_CUT_LOWEST + PORT_CUT_MARGINS - 1 : margin;
    port_cut_steps++;
    if (failed) begin
      port_cut_wrong++;
    end else if (bank0 == 1) begin
      port_cut_effect[channel_next]++;
      port_cut_margin_effect[channel_next][margin - PORT_CUT_LOWEST]++;
    end else begin
      port_cut_abandoned[channel_next]++;
      port_cut_margin_abandoned[margin - PORT_CUT_LOWEST]++;
    end

    // Rewrite both elements in both banks after a failure, as the model holds
    // them, so that the next steps start from a known channel.
    if (failed) begin
      reg_write(ADDR_CHANNEL + index, {8'h0, bank_chan[0][index]});
      reg_write(ADDR_CHANNEL + other, {8'h0, bank_chan[0][other]});
      swap_banks();
      reg_write(ADDR_CHANNEL + index, {8'h0, bank_chan[1][index]});
      reg_write(ADDR_CHANNEL + other, {8'h0, bank_chan[1][other]});
      swap_banks();
    end
  endtask

  task automatic channel_writes_cut_in_core_reset();
    realtime offsets [$];
    bit      late [$];
    int      first_checked, closest, step;
    offsets = '{3.0};
    late = '{0};
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) begin
        offsets.push_back(6.5 + 0.25 * n);
        late.push_back(pass == 1);
      end
    end
    offsets.push_back(15.0);
    late.push_back(0);

    if (active_bank != 1)
      swap_banks();
    sink_mode = SINK_READY;
    first_checked = vectors_checked;
    ack_watch = 1;
    /* verilator unroll_disable */
    for (step = 0; step < offsets.size(); step++)
      port_cut_step(step, offsets[step], late[step], step % 2, 110 + 20 * (step % 3), 2 + step % 2,
                    1.5 + 2.0 * (step % 3));
    ack_watch = 0;
    wait_idle(1000, "vectors after the CHANNEL writes cut in a core reset");

    // sweep coverage
    closest = -1;
    for (int m = PORT_CUT_MARGINS - 1; m >= 0; m--)
      if (port_cut_margin_effect[0][m] + port_cut_margin_effect[1][m] > 0)
        closest = m;
    $display("reset_core: %0d CHANNEL writes cut in a core reset, %0d in effect in bank 0, %0d abandoned, %0d wrong",
             port_cut_steps, port_cut_effect[0] + port_cut_effect[1], port_cut_abandoned[0] + port_cut_abandoned[1],
             port_cut_wrong);
    $display("reset_core: with a GAIN write next %0d in effect and %0d abandoned, with a CHANNEL write next %0d and %0d",
             port_cut_effect[0], port_cut_abandoned[0], port_cut_effect[1], port_cut_abandoned[1]);
    for (int m = 0; m < PORT_CUT_MARGINS; m++)
      if (port_cut_margin_effect[0][m] + port_cut_margin_effect[1][m] + port_cut_margin_abandoned[m] > 0)
        $display("reset_core: margin %0d clk edges, %0d in effect (%0d with a GAIN write next, %0d CHANNEL), %0d abandoned",
                 m + PORT_CUT_LOWEST, port_cut_margin_effect[0][m] + port_cut_margin_effect[1][m],
                 port_cut_margin_effect[0][m], port_cut_margin_effect[1][m], port_cut_margin_abandoned[m]);
    if (port_cut_failures > PORT_CUT_MESSAGES)
      fail($sformatf("reset_core: %0d more checks of CHANNEL writes cut in a core reset failed",
                     port_cut_failures - PORT_CUT_MESSAGES));
    if (vectors_checked != first_checked + 2 * port_cut_steps)
      fail($sformatf("reset_core: %0d of %0d vectors checked after the CHANNEL writes cut in a core reset",
                     vectors_checked - first_checked, 2 * port_cut_steps));
    if (closest < 1 || port_cut_margin_effect[0][closest] == 0 || port_cut_margin_effect[1][closest] == 0 ||
        port_cut_margin_abandoned[closest - 1] == 0)
      fail($sformatf("bench: the cut CHANNEL writes missed the last edge before the registers reset (%0d wrong steps)",
                     port_cut_wrong));
    check_registers("after the CHANNEL writes cut in a core reset");
  endtask

  // RESET_CFG
  bit cut_finished = 0;

  // The reset falls the given time after a cfg_clk edge, or after the
  // acknowledge rises, and is held over two edges, the fewest allowed.
  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data, input real delay,
                            input bit at_acknowledge = 0);
    cut_finished = 0;
    fork
      begin
        logic [31:0] rdata;
        bit          done;
        cfg_call(write, 0, address, data, rdata, done);
        cut_finished = 1;
      end
    join_none
    if (at_acknowledge)
      wait (cfg_ack === 1'b1);
    else
      @(posedge cfg_clk);
    #(delay) cfg_rst_n = 0;
    cfg_abandon = 1;
    repeat (2) @(posedge cfg_clk);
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

  // Bank swaps raised while cfg_rst_n is low, by a requester outside the
  // reset. The reset falls at 16 offsets into the cfg_clk period and stays low
  // over two to four edges. The swap rises at the first edge that samples the
  // reset low, or at its last low edge, and is held until cfg_ack. It must be
  // performed exactly once after the release, as BANK and STATUS show.
  localparam int SWAP_STEPS = 48;

  task automatic swap_in_cfg_reset();
    logic [31:0] data;
    int          bank = active_bank;
    int          first_checked;
    int          low_edges, raise_edge;
    realtime     offset, release_delay;
    string       what;
    ack_watch = 1;
    /* verilator unroll_disable */
    for (int step = 0; step < SWAP_STEPS; step++) begin
      offset = 0.25 + 0.5 * (step % 16);
      release_delay = 1.1 + 2.6 * (step % 3);
      low_edges = 2 + step % 3;
      raise_edge = (step / 16 == 1) ? low_edges - 1 : 0;
      what = $sformatf("the swap raised at low edge %0d of a register port reset over %0d edges", raise_edge + 1,
                       low_edges);
      what = $sformatf("%s, which fell %0.2f ns after a cfg_clk edge", what, offset);

      @(posedge cfg_clk);
      #(offset) cfg_rst_n = 0;
      fork
        begin
          repeat (low_edges) @(posedge cfg_clk);
          #(release_delay) cfg_rst_n = 1;
        end
      join_none
      repeat (raise_edge + 1) @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b0)
        fail("bench: a swap meant for the register port reset was raised outside it");
      handshake(1, ADDR_BANK, 1, what, data);
      bank = 1 - bank;
      expect_no_ack(12, {"after ", what});

      handshake(0, ADDR_BANK, 0, {"the BANK read after ", what}, data);
      if (data !== 32'(bank))
        fail($sformatf("reset_cfg: BANK reads %h after %s, expected %0d", data, what, bank));
      handshake(0, ADDR_STATUS, 0, {"the STATUS read after ", what}, data);
      if (data[0] !== 1'(bank))
        fail($sformatf("reset_cfg: STATUS reads %h after %s, expected bank %0d", data, what, bank));
    end
    ack_watch = 0;

    // vectors on the bank that the swaps left active
    if (bank != active_bank) begin
      active_bank = bank;
      start_floor = push_start_version();
    end
    first_checked = vectors_checked;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      queue_vector(random_symbols());
    wait_idle(4000, "vectors after the swaps in register port resets");
    if (vectors_checked != first_checked + 4)
      fail($sformatf("reset_cfg: %0d of 4 vectors checked after the swaps", vectors_checked - first_checked));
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

    // a read cut while acknowledged, so that both port outputs are high at the fall
    cut_access(0, ADDR_ID, 0, 2.5, 1);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a register port reset that cut an acknowledge");
    if (cut_ack == 0)
      fail("bench: no register port reset fell with cfg_ack high and cfg_rdata not 0");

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

    swap_in_cfg_reset();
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

    mbist_stat_in_core_reset();
  endtask

  // MBIST_STAT ACROSS A CORE RESET
  // The run names one faulty macro by +fault_macro (u_partK.u_queue, u_chan0 or
  // u_chan1), whose fail bit a complete run must set.
  function automatic int fault_status_bit();
    string name;
    int    part = -1;
    int    macro = -1;
    if (!$value$plusargs("fault_macro=%s", name))
      return -1;
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_part" && name.getc(i + 6) >= "0" && name.getc(i + 6) <= "7")
        part = name.getc(i + 6) - "0";
      if (name.substr(i, i + 6) == "u_queue")
        macro = 0;
      else if (name.substr(i, i + 6) == "u_chan0")
        macro = 1;
      else if (name.substr(i, i + 6) == "u_chan1")
        macro = 2;
    end
    if (part < 0 || macro < 0)
      return -1;
    return 2 + 3 * part + macro;
  endfunction

  // Every capture of MBIST_STAT reads 0 or the whole status of a complete run.
  task automatic read_mbist_stat(input logic [25:0] want, input string what, output logic [25:0] status);
    logic [63:0] data;
    tap_read_dr(26, 64'(junk()), data);
    status = data[25:0];
    if (status !== 0 && status !== want)
      fail($sformatf("reset_tap: MBIST_STAT %b %s, expected 0 or %b", status, what, want));
  endtask

  // After a complete run that found the fault, rst_n falls 1 to 57.5 ns before
  // the tck edge that captures MBIST_STAT, in steps of three clk periods, and
  // stays low over three clk edges. The BIST controller resets with the top's
  // registers, at the third clk edge. A capture at the first tck edge after
  // that or earlier must read the run's whole status, one from the third edge
  // on must read 0, and one at the second edge either. The next capture must
  // read 0. Even steps clear the run bit before the reset, and odd steps leave
  // it set, so that the reset starts the next run.
  localparam int      STAT_STEPS = 21;
  localparam realtime TCK_PERIOD = 20.0;

  task automatic mbist_stat_in_core_reset();
    logic [63:0] data;
    logic [25:0] want, status;
    longint      capture_cycle, update_cycle;
    realtime     offset, capture_time, since_reset;
    int          tck_edges;
    string       what;
    bit          run_bit = 0;
    int          status_bit = fault_status_bit();
    int          polls;
    int          whole = 0;
    if (status_bit < 0) begin
      fail("reset_tap: +fault_macro must name one macro, u_partK.u_queue, u_partK.u_chan0 or u_partK.u_chan1");
      return;
    end
    want = 26'b11 | (26'b1 << status_bit);
    /* verilator unroll_disable */
    for (int step = 0; step < STAT_STEPS; step++) begin
      offset = 1.0 + 3.0 * clk_period * step;
      what = $sformatf("with rst_n falling %0.2f ns before the capture and the run bit %0d", offset, step % 2);

      // a complete run, polled
      if (!run_bit) begin
        tap_load_ir(IR_MBIST_CTRL);
        tap_read_dr(1, 1, data);
        run_bit = 1;
      end
      tap_load_ir(IR_MBIST_STAT);
      polls = 0;
      do begin
        read_mbist_stat(want, "while a run goes on", status);
        polls++;
      end while (status !== want && polls < 20);
      if (status !== want) begin
        fail($sformatf("reset_tap: no complete run with the fault before the capture %s", what));
        return;
      end
      if (step % 2 == 0) begin
        tap_load_ir(IR_MBIST_CTRL);
        tap_read_dr(1, 0, data);
        run_bit = 0;
        tap_load_ir(IR_MBIST_STAT);
        read_mbist_stat(want, "after the run bit was cleared", status);
        if (status !== want)
          fail($sformatf("reset_tap: MBIST_STAT %b after the run bit was cleared, expected %b", status, want));
      end

      // The capture that the reset meets is taken three tck periods after
      // this edge, on the way through Select-DR-Scan and Capture-DR.
      @(posedge tck);
      fork
        begin
          #(3 * TCK_PERIOD - offset);
          core_reset_between_edges(3);
        end
      join_none
      tap_enter_shift(0, capture_cycle);
      capture_time = $realtime;
      tap_shift_bits(26, 64'(junk()), 1, data);
      tap_update(update_cycle);
      if (capture_time - core_fall_time < offset - 0.1 || capture_time - core_fall_time > offset + 0.01)
        fail($sformatf("bench: rst_n fell %0.2f ns before the capture, meant %0.2f", capture_time - core_fall_time,
                       offset));
      since_reset = capture_time - core_register_reset_time;
      tck_edges = (since_reset <= 0) ? 0 : $rtoi($ceil(since_reset / TCK_PERIOD - 0.001));
      status = data[25:0];
      if (tck_edges <= 1 && status !== want)
        fail($sformatf("reset_tap: MBIST_STAT %b %s, at tck edge %0d after the BIST controller reset, expected %b",
                       status, what, tck_edges, want));
      else if (tck_edges >= 3 && status !== 0)
        fail($sformatf("reset_tap: MBIST_STAT %b %s, at tck edge %0d after the BIST controller reset, expected 0",
                       status, what, tck_edges));
      else if (status !== 0 && status !== want)
        fail($sformatf("reset_tap: MBIST_STAT %b %s, expected 0 or %b", status, what, want));
      if (status === want)
        whole++;

      read_mbist_stat(want, {"after the capture ", what}, status);
      if (status !== 0)
        fail($sformatf("reset_tap: MBIST_STAT %b after the core reset, %s, expected 0", status, what));
    end
    $display("reset_tap: %0d of %0d captures that a core reset met read the whole status, the rest 0", whole,
             STAT_STEPS);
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
      "reset_core": limit_ns = 320_000;
      "reset_tap": limit_ns = 250_000;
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
