// Partition testbench

`timescale 1ns/1ps

module cfe_partition_tb;

  import cfe_model_pkg::*;
  import cfe_trace_pkg::*;
  import cfe_stim_pkg::*;

  // Latency window from the last bit of a dword on the lanes to its take-in, core cycles
  localparam longint LAT_LO = 4;
  localparam longint LAT_HI = 96;

  // Drain policies
  localparam int DRAIN_HOLD = 0;
  localparam int DRAIN_FULL = 1;
  localparam int DRAIN_SHARE = 2;
  localparam int DRAIN_RANDOM = 3;

  // ---------------------------------------------------------------
  // Ports

  logic         core_clk;
  logic         core_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic [39:0]  rx_lane0;
  logic [39:0]  rx_lane1;
  logic         rx_valid;
  logic         rx_rate;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [31:0]  cfg_data;
  logic         cfg_last;
  logic         drain_req;
  logic         drain_row_done;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic [255:0] rb_in;
  logic         rb_in_valid;
  logic [255:0] rb_out;
  logic         rb_out_valid;
  logic         trig_out;
  logic         trig_in;
  logic [63:0]  ts;
  logic         scan_en;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  cfe_partition dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_lane0       (rx_lane0),
    .rx_lane1       (rx_lane1),
    .rx_valid       (rx_valid),
    .rx_rate        (rx_rate),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .drain_req      (drain_req),
    .drain_row_done (drain_row_done),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .rb_in          (rb_in),
    .rb_in_valid    (rb_in_valid),
    .rb_out         (rb_out),
    .rb_out_valid   (rb_out_valid),
    .trig_out       (trig_out),
    .trig_in        (trig_in),
    .ts             (ts),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench state

  string        test_name;
  real          period_ns = 1.111;
  realtime      core_edge_ns;
  int           seed;
  int           errors;
  int           test_errors_from;
  longint       test_cycles_from;
  longint       run_cycles;
  realtime      watchdog_from;
  lane_tx       tx;
  traffic       tr;
  longint       cyc;
  longint       ts_hist[$];
  longint       ts_jump;

  // Configuration port
  bit [32:0]    cfg_q[$];
  int           cfg_accepted;
  longint       core_release_cyc;
  bit           core_in_reset;
  bit           enable_now;

  // Drain
  int           drain_policy;
  int           rows_done;
  int           rows_requested;
  longint       req_cyc[$];
  bit           req_last;
  longint       last_share_req;
  bit [63:0]    segments[$][$];
  bit           seg_cut[$];
  longint       busy_start_cyc;
  longint       busy_end_cyc;
  real          busy_start_ns;
  real          busy_end_ns;
  int           busy_requests;
  bit           busy_tracking;
  longint       core_assert_cyc;
  bit           req_in_reset;
  bit [63:0]    no_words[$];
  bit           no_overflow_expected;
  bit           overflow_required;
  int           latency_spread = -1;
  longint       keep_from = -1;

  // Readback bus
  bit [256:0]   rb_hist[$];
  bit           rb_busy;
  int           rb_checked;

  // Triggers
  trig_t        triggers[$];
  int           trig_seg[$];
  int           own_pulses;
  bit           loopback;
  int           trig_in_schedule[$];
  longint       recent_globals[$];
  longint       both_cyc;

  // Receive side
  int           rx_gap_random;
  int           matchers;
  int           switch_gap;
  int           switch_gap_left;
  bit           rx_phase;
  longint       rx_beats;
  int           stop_cycles;
  longint       stopped_until;
  sdw_t         com_headers[$][$];
  sdw_t         com_payloads[$][$];

  // Long payload of the queue-drop tests
  int           long_segments;
  int           droppable_segment;
  int           resume_segment;
  int           burst_pulses;

  // Spaced triggers behind a queue drop
  longint       round_from[$];
  int           spaced_from[$];

  // ---------------------------------------------------------------
  // Reporting

  function automatic void fail(string msg);
    errors++;
    if (errors - test_errors_from <= 30)
      $display("BENCH FAIL %s: %s", test_name, msg);
  endfunction

  // ---------------------------------------------------------------
  // Clocks

  initial begin
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(core_clk)
    core_edge_ns = $realtime;

  initial begin
    rx_clk = 0;
    #0.37;
    forever #2.0 rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------
  // Core side: timestamp, configuration, drain, readback, triggers

  always @(posedge core_clk) begin
    bit accepted;
    bit [256:0] rb_expected;
    longint latency;
    bit give_req;
    longint next_ts;

    // Record the timestamp on the pin at this edge, then advance it
    ts_hist.push_back(ts);
    cyc++;
    next_ts = ts + 1 + ts_jump;
    ts <= next_ts;
    ts_jump = 0;

    // Configuration handshake and reset rules
    accepted = cfg_valid && cfg_ready;
    if (!core_rst_n && cfg_ready)
      fail("cfg_ready is 1 while core_rst_n is asserted");
    if (core_rst_n && !core_in_reset && cyc > core_release_cyc + 4 && !cfg_ready)
      fail($sformatf("cfg_ready is 0 %0d cycles after the core reset ended", cyc - core_release_cyc));
    if (accepted) begin
      if (cfg_q.size() == 0)
        fail("configuration word accepted with nothing offered");
      else
        void'(cfg_q.pop_front());
      cfg_accepted++;
    end
    if (cfg_q.size() > 0) begin
      cfg_valid <= 1;
      cfg_data <= cfg_q[0][31:0];
      cfg_last <= cfg_q[0][32];
    end else begin
      cfg_valid <= 0;
      cfg_data <= $urandom;
      cfg_last <= $urandom_range(1);
    end

    // Rows that became complete
    if (drain_row_done && !core_in_reset)
      rows_done++;

    // Returned rows: in order, 3 to 6 cycles after the request
    if (drain_valid) begin
      if (core_in_reset) begin
        if (cyc > core_assert_cyc + 2)
          fail("drain_valid during the core reset");
      end else if (req_cyc.size() == 0) begin
        fail("drain_valid with no request outstanding");
      end else begin
        latency = cyc - 1 - req_cyc.pop_front();
        if (latency < 3 || latency > 6)
          fail($sformatf("row returned %0d cycles after its request", latency));
        for (int b = 0; b < 4; b++)
          segments[segments.size() - 1].push_back(drain_data[64*b +: 64]);
      end
    end
    if (req_cyc.size() > 0 && cyc - 1 - req_cyc[0] > 6 && !core_in_reset)
      fail($sformatf("row not returned %0d cycles after its request", cyc - 1 - req_cyc[0]));

    // Request rows as the policy allows, never in two cycles in a row
    give_req = 0;
    if (!req_last && !core_in_reset && rows_requested < rows_done) begin
      case (drain_policy)
        DRAIN_FULL: give_req = 1;
        DRAIN_SHARE: give_req = (cyc - last_share_req >= 8);
        DRAIN_RANDOM: give_req = ($urandom_range(3) == 0);
        default: give_req = 0;
      endcase
    end
    if (give_req) begin
      rows_requested++;
      req_cyc.push_back(cyc);
      last_share_req = cyc;
      if (busy_tracking)
        busy_requests++;
    end
    if (core_in_reset && req_in_reset && !req_last)
      give_req = 1;
    req_last = give_req;
    drain_req <= give_req;

    // Readback bus: rb_out repeats rb_in two cycles later
    if (rb_hist.size() >= 3) begin
      rb_expected = rb_hist[rb_hist.size() - 3];
      if ({rb_out_valid, rb_out} !== rb_expected)
        fail($sformatf("readback bus at cycle %0d: %b %064x, expected %b %064x", cyc, rb_out_valid, rb_out, rb_expected[256], rb_expected[255:0]));
      else
        rb_checked++;
    end
    if (rb_busy) begin
      rb_expected = {1'b1, {8{$urandom}}};
      rb_in <= rb_expected[255:0];
      rb_in_valid <= 1;
    end else begin
      rb_expected = {1'b0, {8{$urandom}}};
      rb_in <= rb_expected[255:0];
      rb_in_valid <= 0;
    end
    rb_hist.push_back(rb_expected);
    if (rb_hist.size() > 8)
      void'(rb_hist.pop_front());

    // Own trigger: trig_out seen now was driven by the fire register one cycle earlier
    if (trig_out && !core_in_reset) begin
      own_pulses++;
      if (enable_now)
        add_trigger(1, ts_hist[ts_hist.size() - 3]);
      foreach (recent_globals[i])
        if (recent_globals[i] == ts_hist[ts_hist.size() - 3])
          both_cyc = cyc;
    end

    // Global trigger: the pin register takes trig_in at the next edge
    trig_in <= 0;
    if (!core_in_reset && loopback && trig_out) begin
      trig_in <= 1;
      recent_globals.push_back(next_ts);
      if (enable_now)
        add_trigger(2, next_ts);
    end else if (trig_in_schedule.size() > 0 && trig_in_schedule[0] <= cyc) begin
      void'(trig_in_schedule.pop_front());
      trig_in <= 1;
      recent_globals.push_back(next_ts);
      if (enable_now && !core_in_reset)
        add_trigger(2, next_ts);
    end
    if (recent_globals.size() > 8)
      void'(recent_globals.pop_front());
  end

  function automatic void add_trigger(int kind, longint time64);
    trig_t t;
    t.kind = kind;
    t.time56 = time64 & 64'h00FF_FFFF_FFFF_FFFF;
    t.matched = 0;
    triggers.push_back(t);
    trig_seg.push_back(segments.size() - 1);
  endfunction

  // ---------------------------------------------------------------
  // Receive side

  always @(posedge rx_clk) begin
    bit [39:0] b0;
    bit [39:0] b1;
    int r;
    bit give;
    if (tx == null) begin
      rx_valid <= 0;
    end else begin
      if (tx.beat_rate == RATE_GEN1)
        give = rx_phase;
      else
        give = 1;
      if (rx_gap_random > 0 && $urandom_range(rx_gap_random) == 0)
        give = 0;
      if (cyc < stopped_until)
        give = 0;
      // Hold the first beat of a new rate back for a few cycles
      if (tx.rate_switch_beat.size() > 0 && tx.rate_switch_beat[0] == tx.beats && switch_gap_left > 0) begin
        give = 0;
        switch_gap_left--;
      end
      if (tx.rate_switch_beat.size() == 0 || tx.rate_switch_beat[0] != tx.beats)
        switch_gap_left = switch_gap;
      rx_phase <= ~rx_phase;
      if (give) begin
        r = tx.next_beat(b0, b1, ts);
        rx_lane0 <= b0;
        rx_lane1 <= b1;
        rx_rate <= r[0];
        rx_valid <= 1;
        rx_beats++;

        // Stop beats once everything queued has gone out
        if (stop_cycles > 0 && tx.drained()) begin
          stopped_until = cyc + stop_cycles;
          stop_cycles = 0;
        end
      end else begin
        rx_lane0 <= {$urandom, $urandom};
        rx_lane1 <= {$urandom, $urandom};
        rx_rate <= $urandom_range(1);
        rx_valid <= 0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Helpers

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Configuration packet: header and data words; target 15 is a no-op
  task automatic cfg_packet(bit [3:0] target, bit [15:0] addr, bit [31:0] data[$], bit live = 0);
    tl_t t;
    cfg_q.push_back({data.size() == 0, target, 12'h000, addr});
    foreach (data[i]) begin
      cfg_q.push_back({i == data.size() - 1, data[i]});

      // Addresses do not wrap, so a word past 0xFFFF writes nothing
      if (target != 4'hF && addr + i <= 16'hFFFF) begin
        t = '{kind: live ? TL_CFG_LIVE : TL_CFG, addr: addr + i, data: data[i], t_lo: ts, default: 0};
        tx.timeline.push_back(t);
        if (addr + i == 0)
          enable_now = data[i][0];
      end
    end
  endtask

  task automatic cfg_write(bit [15:0] addr, bit [31:0] value, bit live = 0);
    bit [31:0] d[$];
    d.push_back(value);
    cfg_packet($urandom_range(8), addr, d, live);
  endtask

  task automatic cfg_wait();
    int guard;
    guard = 0;
    while (cfg_q.size() > 0 || cfg_valid) begin
      @(posedge core_clk);
      guard++;
      if (guard > 5000) begin
        fail("configuration words not accepted");
        return;
      end
    end
    cycles(4);
  endtask

  // Wait until everything queued on the lanes has been sent and taken in
  task automatic settle(int extra = LAT_HI + 40);
    int guard;
    guard = 0;
    while (!tx.drained()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 400000) begin
        fail("transmitter does not drain");
        return;
      end
    end
    cycles(extra);
  endtask

  // Train the lanes and wait for lock
  task automatic train(int guard_units = 6);
    tx.start_training(2'b11, guard_units);
    settle();
  endtask

  // ---------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    tl_t t;
    core_rst_n = 0;
    core_in_reset = 1;
    core_assert_cyc = cyc;
    t = '{kind: TL_ZONE_T, t_lo: ts, default: 0};
    tx.timeline.push_back(t);
    t = '{kind: TL_CORE_RESET, default: 0};
    tx.timeline.push_back(t);
    tx.link_reset();
    enable_now = 0;
    rows_done = 0;
    rows_requested = 0;
    req_cyc.delete();
    req_last = 0;
    seg_cut[seg_cut.size() - 1] = 1;
    segments.push_back(no_words);
    seg_cut.push_back(0);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_cyc = cyc;
  endtask

  task automatic rx_reset_assert();
    tl_t t;
    rx_rst_n = 0;
    t = '{kind: TL_ZONE_T, t_lo: ts, default: 0};
    tx.timeline.push_back(t);
    t = '{kind: TL_STOP, default: 0};
    tx.timeline.push_back(t);
    for (int l = 0; l < 2; l++) begin
      if (tx.locked[l]) begin
        t = '{kind: TL_LANE_EV, code: (l == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, t_lo: ts, t_hi: ts + 40, default: 0};
        tx.timeline.push_back(t);
      end
    end
    tx.link_reset();
  endtask

  task automatic rx_reset_release();
    rx_rst_n = 1;
  endtask

  // ---------------------------------------------------------------
  // Start and finish of a run

  task automatic start(int rate, int skew);
    test_errors_from = errors;
    test_cycles_from = cyc;
    watchdog_from = $realtime;
    tx = new(rate, skew);
    tr = new(tx);
    segments.push_back(no_words);
    seg_cut.push_back(0);

    // Power-up reset with the readback valid held low
    core_rst_n = 0;
    rx_rst_n = 0;
    core_in_reset = 1;
    tx.link_reset();
    cycles(40);
    core_reset_release();
    rx_reset_release();
    rb_busy = 1;
    cycles(2);
  endtask

  // Capture control: enable, link commands, headers, payloads, events
  task automatic capture_all();
    cfg_write(16'h000, 32'h1F);
    cfg_wait();
  endtask

  // Drain every complete row and wait for the filler of the open row
  task automatic finish_drain();
    int quiet;
    drain_policy = DRAIN_FULL;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (rows_requested == rows_done && req_cyc.size() == 0 && !drain_row_done)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // Compare the trace with the model
  task automatic check_trace(output real accept_pct);
    predictor p;
    trace_checker chk;
    int sb[$];
    int se[$];
    int fires_lo;
    trig_t last_trigs[$];
    p = new(matchers);
    p.run(tx.log, tx.timeline, LAT_HI);
    sb.push_back(0);
    foreach (p.slots[i])
      if (p.slots[i].kind == SL_RESET) begin
        se.push_back(i);
        sb.push_back(i + 1);
      end
    se.push_back(p.slots.size());
    if (sb.size() != segments.size())
      fail($sformatf("%0d trace segments, model has %0d", segments.size(), sb.size()));
    chk = new();
    chk.lat_lo = LAT_LO;
    chk.lat_hi = LAT_HI;
    chk.log = tx.log;
    chk.slots = p.slots;
    chk.triggers = triggers;
    chk.dump = $test$plusargs("dump");
    chk.held_fit_check = (test_name == "overflow");
    chk.latency_spread = latency_spread;
    chk.keep_from = keep_from;
    chk.check(segments, seg_cut, sb, se);
    if (no_overflow_expected && chk.overflow_records > 0)
      fail($sformatf("%0d overflow records in a run that must not overflow", chk.overflow_records));
    if (overflow_required && chk.overflow_records == 0)
      fail("no overflow record in a run that must drop records");
    foreach (chk.triggers[t])
      if (chk.triggers[t].matched == 0 && trig_seg[t] == segments.size() - 1)
        fail($sformatf("trigger of kind %0d at time %0d missing from the trace", chk.triggers[t].kind, chk.triggers[t].time56));
    chk.count_expected(sb[sb.size() - 1], se[se.size() - 1]);
    errors += chk.errors;
    if (p.ambiguous > 0)
      fail($sformatf("stimulus leaves %0d model decisions open", p.ambiguous));
    fires_lo = p.fires - p.fires_spread;
    if (own_pulses < fires_lo || own_pulses > p.fires + p.fires_spread_up)
      fail($sformatf("%0d trig_out pulses, model fires %0d to %0d", own_pulses, fires_lo, p.fires + p.fires_spread_up));
    accept_pct = (chk.expected_symbols == 0) ? 100.0 : 100.0 * chk.exact_symbols / chk.expected_symbols;
    $display("bench: %0d records checked, %0d trigger records, %0d timestamp records, %0d filler words, %0d overflow records, %0d fires, %0d readback cycles",
             chk.checked_records, chk.trigger_records, chk.timestamp_records, chk.filler_words, chk.overflow_records, own_pulses, rb_checked);
    $display("bench: %0d symbols expected in the trace, %0d exact", chk.expected_symbols, chk.exact_symbols);
    $display("bench: record time after the last bit of its dword on the lanes: %0d to %0d cycles", chk.lat_min, chk.lat_max);
  endtask

  task automatic finish();
    real pct;
    settle(300);
    finish_drain();
    if (test_name == "gen2_com")
      check_com_records();
    if (long_segments > 0)
      check_long_payload();
    if (test_name == "lost_trigger_times" || test_name == "queue_drop_triggers")
      check_lost_times();
    if (test_name == "queue_drop_triggers")
      check_spaced_triggers();
    check_trace(pct);
    if (test_name == "workload")
      $display("FIGURE rx_accept_pct %0.3f", pct);
    if (test_name == "flood")
      $display("FIGURE flood_rx_accept_pct %0.3f", pct);
    run_cycles += cyc - test_cycles_from;
    if (errors == test_errors_from)
      $display("bench: %s passed in %0d cycles", test_name, cyc - test_cycles_from);
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors - test_errors_from);
  endtask

  // ---------------------------------------------------------------
  // Peak workload: Gen 2 at full rate, drain held until the banks are nearly full

  task automatic keep_fed(int depth, int kind);
    while (tx.pending.size() < depth) begin
      case (kind)
        0: begin
          tr.data_packet(1024);
          tr.send(tr.link_command(0));
          tr.send(tr.header_packet($urandom_range(1023), 0));
          tr.send(tr.link_command(0));
        end
        1: tr.send(tr.link_command(0));
        default: tr.random_packet(300);
      endcase
    end
  endtask

  task automatic run_workload();
    real busy_pct;
    no_overflow_expected = 1;
    start(RATE_GEN2, 24);
    capture_all();
    tx.marker_period = 400;
    tx.skp_period = 90;
    train();
    $display("bench: lanes trained at cycle %0d, filling the banks", cyc);

    // Hold the drain until 236 of 256 rows are complete
    drain_policy = DRAIN_HOLD;
    while (rows_done < 236) begin
      keep_fed(300, 0);
      cycles(4);
      if (cyc > 40000) begin
        fail($sformatf("only %0d rows complete after %0d cycles", rows_done, cyc));
        break;
      end
    end

    // Release: the drain stays busy while it works off the backlog
    drain_policy = DRAIN_FULL;
    busy_tracking = 1;
    busy_start_cyc = cyc;
    busy_start_ns = $realtime;
    $display("bench: drain released at cycle %0d with %0d rows complete", cyc, rows_done);
    while (rows_done - rows_requested > 1 || cyc - busy_start_cyc < 8) begin
      keep_fed(300, 0);
      cycles(1);
      if (cyc - busy_start_cyc > 4000) begin
        fail("drain backlog not worked off");
        break;
      end
    end
    busy_tracking = 0;
    busy_end_cyc = cyc;
    busy_end_ns = $realtime;
    $display("bench: backlog drained at cycle %0d", cyc);
    for (int i = 0; i < 600; i++) begin
      keep_fed(100, 0);
      cycles(1);
    end
    $display("FIGURE drain_busy_start_ns %0.1f", busy_start_ns);
    $display("FIGURE drain_busy_end_ns %0.1f", busy_end_ns);
    busy_pct = 100.0 * busy_requests / ((busy_end_cyc - busy_start_cyc + 1) / 2);
    $display("FIGURE drain_busy_pct %0.1f", busy_pct);
    if (busy_pct < 99.0)
      fail($sformatf("drain busy in only %0.1f%% of its window", busy_pct));
    finish();
  endtask

  // ---------------------------------------------------------------
  // Register helpers

  function automatic bit [31:0] rule_word(bit [15:0] flags, bit mode, int next, bit fire,
                                          bit [1:0] a0 = 0, bit [1:0] a1 = 0, bit [1:0] a2 = 0, bit [1:0] a3 = 0);
    return {3'b000, a3, a2, a1, a0, fire, next[2:0], mode, flags};
  endfunction

  task automatic write_rule(int state, int r, bit [31:0] value, bit live = 0);
    cfg_write(16'h020 + 2 * state + r, value, live);
  endtask

  // Value, mask and control of one matcher in one packet
  task automatic program_matcher(int m, bit [31:0] value[4], bit [31:0] mask[4], bit [3:0] control);
    bit [31:0] d[$];
    for (int k = 0; k < 4; k++)
      d.push_back(value[k]);
    for (int k = 0; k < 4; k++)
      d.push_back(mask[k]);
    d.push_back({28'h0, control});
    cfg_packet($urandom_range(8), 16'h100 + 16 * m, d);
  endtask

  // Clear every rule so that no state moves or fires
  task automatic clear_rules();
    bit [31:0] d[$];
    for (int i = 0; i < 16; i++)
      d.push_back(rule_word(16'h0, 1, 0, 0));
    cfg_packet(4'h0, 16'h020, d);
  endtask

  // ---------------------------------------------------------------
  // Gen 1 at full rate with SKP, skew and markers inside packets

  task automatic run_gen1();
    bit [31:0] v[4];
    bit [31:0] m[4];
    start(RATE_GEN1, 33);
    tx.marker_period = 37;
    tx.skp_period = 11;
    tx.skp_random = 1;
    capture_all();

    // Fire on header packets whose byte 0 is odd, global trigger looped back
    v = '{32'h1, 32'h0, 32'h0, 32'h0};
    m = '{32'h1, 32'h0, 32'h0, 32'h0};
    program_matcher(0, v, m, 4'b0101);
    write_rule(0, 0, rule_word(16'h0001, 0, 0, 1));
    write_rule(0, 1, rule_word(16'h0000, 1, 0, 0));
    cfg_write(16'h030, 1);
    cfg_wait();
    loopback = 1;
    drain_policy = DRAIN_RANDOM;
    train();
    $display("bench: lanes trained at cycle %0d", cyc);
    for (int i = 0; i < 260; i++) begin
      if (i % 50 == 7)
        tr.data_packet(1024);
      else
        tr.random_packet(260);
      if (i % 40 == 0)
        tr.data_packet(0);

      // Payloads of more than 128 segments use every bit of the segment number
      if (i == 130)
        tr.data_packet(8400);
      while (tx.pending.size() > 400)
        cycles(8);
    end
    finish();
  endtask

  // ---------------------------------------------------------------
  // Errors of every kind in the rate now in use

  task automatic error_suite();
    sdw_t q[$];
    sdw_t h[$];
    sdw_t w;
    bit gen1;
    int first;
    gen1 = (tx.rate == RATE_GEN1);
    $display("bench: error suite at rate %0d, cycle %0d", tx.rate, cyc);
    for (int i = 0; i < 4; i++)
      tr.random_packet(100);

    // CRC-5 of each copy, copies unequal, CRC-16, CRC-5 of the header LCW, CRC-32
    tr.send(tr.link_command(1));
    tr.send(tr.link_command(2));
    tr.send(tr.link_command(3));
    tr.send(tr.header_packet(20, 1));
    tr.send(tr.header_packet(20, 2));
    tr.send(tr.header_packet(77, 0));
    tr.send(tr.payload(77, 1, 0));

    // Payload ended by EDB, its CRC-32 unchecked, and one of length 0
    tr.send(tr.header_packet(130, 0));
    tr.send(tr.payload(130, 0, 1));
    tr.send(tr.header_packet(44, 0));
    tr.send(tr.payload(44, 1, 1));
    tr.data_packet(0);

    // Payload cut right after a full segment: the last segment is empty
    tr.send(tr.header_packet(150, 0));
    q = tr.payload(150, 0, 0);
    tr.send(q[0:gen1 ? 16 : 19]);
    tr.send(tr.header_packet(8, 0));

    // Truncation by an ordered set
    if (gen1) begin
      q = tr.header_packet(12, 0);
      tr.send(q[0:2]);
      tr.send(tr.link_command(0));
      tr.send(tr.header_packet(150, 0));
      q = tr.payload(150, 0, 0);
      tr.send(q[0:12]);
      tr.send(tr.header_packet(40, 0));
      q = tr.link_command(0);
      tr.send(q[0:0]);
      tr.send(tr.link_command(0));
      tr.send(tr.header_packet(90, 0));
      q = tr.payload(90, 0, 0);
      q = q[0:9];
      q.push_back(mk_os(OS_END));
      tr.send(q);
    end else begin
      q.delete();
      w = mk_os(OS_END);
      w.sop = 1;
      q.push_back(w);
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_SHP));
      q.push_back(mk_os(OS_SLC));
      h = tr.link_command(0);
      tr.send(q);
      tr.send(h[4:7]);
      tr.send(tr.header_packet(150, 0));
      q = tr.payload(150, 0, 0);
      tr.send(q[0:15]);
      tr.send(tr.header_packet(40, 0));
      q = tr.link_command(0);
      q[2] = mk_os(OS_SLC);
      q[3] = mk_os(OS_SHP);
      h = tr.header_packet(40, 0);
      tr.send(q[0:3]);
      tr.send(h[4:7]);
      tr.send(tr.header_packet(90, 0));
      q = tr.payload(90, 0, 0);
      q = q[0:11];
      for (int i = 0; i < 4; i++)
        q.push_back(mk_os(OS_END));
      tr.send(q);
    end
    tr.send(tr.link_command(0));

    // Framing errors outside and inside packets
    if (gen1) begin
      w = mk_data(32'h00BC0000);
      w.k = 4'b0100;
      w.sop = 1;
      q.delete();
      q.push_back(w);
      tr.send(q);
      q = tr.header_packet(10, 0);
      w.sop = 0;
      q[2] = w;
      tr.send(q);
      q.delete();
      w = mk_os(32'hFBFBFBFB);
      w.sop = 1;
      q.push_back(w);
      tr.send(q);
      tr.send(tr.header_packet(100, 0));
      q = tr.payload(100, 0, 0);
      q[9] = mk_os(32'h5C5C5C5C);
      tr.send(q);
    end else begin
      q.delete();
      w = mk_os(32'hFBFBFBFB);
      w.sop = 1;
      q.push_back(w);
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      tr.send(q);
      tr.send(tr.header_packet(100, 0));
      q = tr.payload(100, 0, 0);
      q = q[0:11];
      q.push_back(mk_os(32'h5C5C5C5C));
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      tr.send(q);
    end
    tr.send(tr.link_command(0));

    // Symbol errors outside and inside packets
    if (gen1) begin
      w = mk_data(32'h0);
      w.err = 4'b0100;
      w.sop = 1;
      q.delete();
      q.push_back(w);
      w = mk_os(OS_END);
      w.err = 4'b0010;
      q.push_back(w);
      tr.send(q);
      q = tr.link_command(0);
      q[1].err = 4'b0001;
      tr.send(q);
      q = tr.header_packet(60, 0);
      q[2].err = 4'b1000;
      tr.send(q);
      tr.send(tr.header_packet(200, 0));
      q = tr.payload(200, 0, 0);
      q[30].err = 4'b0010;
      tr.send(q);
    end else begin
      q.delete();
      w = mk_os(OS_END);
      w.sop = 1;
      q.push_back(w);
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q[2].err = 4'b0100;
      tr.send(q);

      // A data block with an invalid header on lane 0 inside a payload, and one on lane 1 in idle. Neither
      // header is one bit from 0xC, so each block is taken as data with a symbol error in every dword.
      first = tx.log.size();
      tr.send(tr.header_packet(200, 0));
      q = tr.payload(200, 0, 0);
      tr.send(q[0:11]);
      tx.send_item('{kind: TI_BADHDR, lane: 0, n0: 1, n1: 4'h0, default: 0});
      tr.send(q[12:q.size() - 1]);
      tr.idle(8);
      tx.send_item('{kind: TI_BADHDR, lane: 1, n0: 1, n1: 4'h9, default: 0});
      tr.idle(8);
      tx.send_item('{kind: TI_MARKER, default: 0});
      tr.send(tr.link_command(0));
      settle(20);
      check_invalid_blocks(first);
    end
    for (int i = 0; i < 6; i++)
      tr.random_packet(100);

    // Loss of lock on each lane in idle, then on lane 0 inside a header packet
    for (int l = 0; l < 2; l++) begin
      tr.idle(gen1 ? 8 : 32);
      tx.send_item('{kind: TI_LOSS, lane: l, default: 0});
      tr.idle(gen1 ? 16 : 64);
      for (int i = 0; i < 4; i++)
        tr.random_packet(100);
    end
    q = tr.header_packet(30, 0);
    tr.idle(8);
    if (gen1) begin
      tr.send(q[0:2]);
      tx.send_item('{kind: TI_LOSS, lane: 0, default: 0});
      tr.send(q[3:4]);
      tr.idle(16);
    end
    for (int i = 0; i < 6; i++)
      tr.random_packet(100);
    settle();
  endtask

  // One block of four dwords with an invalid header on each lane, outside any loss of lock
  task automatic check_invalid_blocks(int first);
    int found[2];
    found = '{0, 0};
    for (int i = first; i < tx.log.size(); i++)
      if (tx.log[i].bad_block && !tx.log[i].marked)
        found[tx.log[i].lane]++;
    if (found[0] != 4 || found[1] != 4)
      fail($sformatf("%0d and %0d dwords of invalid blocks on lanes 0 and 1 in the stream log, expected 4 each", found[0], found[1]));
  endtask

  task automatic run_errors();
    start(RATE_GEN1, 21);
    tx.marker_period = 50;
    tx.skp_period = 13;
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    error_suite();

    // Change of rate while locked: loss on both lanes, then Gen 2
    tx.send_item('{kind: TI_RATE, n0: RATE_GEN2, default: 0});
    tr.set_rate(RATE_GEN2);
    settle();
    error_suite();
    tx.send_item('{kind: TI_RATE, n0: RATE_GEN1, default: 0});
    tr.set_rate(RATE_GEN1);
    settle();
    for (int i = 0; i < 10; i++)
      tr.random_packet(100);
    finish();
  endtask

  // ---------------------------------------------------------------
  // Link command flood with the drain shared eight ways

  task automatic run_flood();
    no_overflow_expected = 1;
    start(RATE_GEN1, 0);
    capture_all();
    drain_policy = DRAIN_SHARE;
    train();
    $display("bench: Gen 1 link command flood from cycle %0d", cyc);
    for (int i = 0; i < 3000; i++) begin
      tr.send(tr.link_command(0));
      while (tx.pending.size() > 64)
        cycles(8);
    end
    settle();
    tx.send_item('{kind: TI_RATE, n0: RATE_GEN2, default: 0});
    tr.set_rate(RATE_GEN2);
    settle();
    $display("bench: Gen 2 link command flood from cycle %0d", cyc);
    for (int i = 0; i < 2000; i++) begin
      tr.send(tr.link_command(0));
      while (tx.pending.size() > 64)
        cycles(8);
    end
    finish();
  endtask

  // ---------------------------------------------------------------
  // Bank overflow with the drain held, triggers lost meanwhile

  task automatic run_overflow();
    int stable;
    int last_rows;
    start(RATE_GEN2, 16);
    tx.marker_period = 200;
    capture_all();
    clear_rules();
    cfg_write(16'h030, 1);
    cfg_wait();
    drain_policy = DRAIN_HOLD;
    train();

    for (int episode = 0; episode < 2; episode++) begin
      $display("bench: overflow episode %0d from cycle %0d", episode, cyc);

      // Fill the banks until the rows stop completing
      stable = 0;
      last_rows = rows_done;
      while (stable < 300) begin
        keep_fed(200, 2);
        cycles(1);
        if (rows_done == last_rows)
          stable++;
        else
          stable = 0;
        last_rows = rows_done;
      end
      $display("bench: banks full at cycle %0d with %0d rows", cyc, rows_done);

      // Fire on every evaluation while records are dropped, and pulse trig_in
      write_rule(0, 0, rule_word(16'h0, 0, 0, 1), 1);
      for (int i = 0; i < ((episode == 0) ? 300 : 3); i++)
        trig_in_schedule.push_back(cyc + 20 + 3 * i);
      for (int i = 0; i < 1200; i++) begin
        keep_fed(200, 2);
        cycles(1);
      end
      write_rule(0, 0, rule_word(16'h0, 1, 0, 0), 1);
      for (int i = 0; i < 300; i++) begin
        keep_fed(200, 2);
        cycles(1);
      end

      // Release the drain: the overflow record goes ahead of the next record
      drain_policy = DRAIN_FULL;
      for (int i = 0; i < 1500; i++) begin
        keep_fed(200, 2);
        cycles(1);
      end

      // Empty the banks before the drain is held again
      settle(300);
      finish_drain();
      drain_policy = DRAIN_HOLD;
    end

    // Trigger on an idle partition: filler completes its row
    drain_policy = DRAIN_FULL;
    settle(400);
    trig_in_schedule.push_back(cyc + 5);
    cycles(200);
    finish();
  endtask

  // ---------------------------------------------------------------
  // Drops from a full packer queue

  // Usual cycles from the last bit of a dword on the lanes to its take-in, at full rate
  localparam int TAKE_IN = 27;

  // Wait until a data dword at or after a log index is on the lanes
  task automatic wait_sent(int from, bit [31:0] data, output int sid);
    int guard;
    sid = -1;
    guard = 0;
    while (sid < 0 || !tx.log[sid].sent) begin
      for (int i = from; sid < 0 && i < tx.log.size(); i++)
        if (!tx.log[i].marker && tx.log[i].dw.k == 0 && tx.log[i].dw.data == data)
          sid = i;
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("dword %08x never sent", data));
        sid = from;
        return;
      end
    end
  endtask

  // Trigger records queued while a segment is open, then that segment dropped from the full data queue
  task automatic run_overflow_order();
    sdw_t first_payload[$];
    sdw_t second_payload[$];
    int sid;
    start(RATE_GEN2, 16);
    capture_all();
    drain_policy = DRAIN_FULL;

    // Segments of one payload reach the delineator with latencies within two beats of each other
    latency_spread = 8;
    train();
    for (int offset = 0; offset < 70; offset++) begin
      $display("bench: trigger at offset %0d of the 165-byte payload, cycle %0d", offset, cyc);

      // 68 bytes, then 165 bytes right behind
      first_payload = tr.payload(68, 0, 0);
      second_payload = tr.payload(165, 0, 0);
      sid = tx.log.size();
      tr.send(tr.header_packet(68, 0));
      tr.send(first_payload);
      tr.send(tr.header_packet(165, 0));
      tr.send(second_payload);

      // Fifteen trigger records in fifteen cycles from the opening of the last segment. They hold the
      // writer until the data queue fills during segment 1 of the next payload.
      wait_sent(sid, first_payload[20].data, sid);
      for (int i = 0; i < 15; i++)
        trig_in_schedule.push_back(cyc + TAKE_IN + i);

      // One pulse, swept from ahead of segment 0 to segment 2
      wait_sent(sid, second_payload[4].data, sid);
      trig_in_schedule.push_back(cyc + 10 + offset);
      settle();
    end

    // The overflow record of a drop is written only ahead of a record that follows it
    tr.send(tr.link_command(0));
    finish();
  endtask

  // Long payload with trigger pulses every other cycle from its first segment, one pulse in its middle
  // and one after it, then two link commands
  task automatic queue_drop_payload(int length, int pulses);
    sdw_t payload_dwords[$];
    sdw_t link[$];
    int first;
    int sid;
    payload_dwords = tr.payload(length, 0, 0);
    link = tr.link_command(0);
    first = (tx.rate == RATE_GEN2) ? 4 : 1;
    sid = tx.log.size();
    tr.send(tr.header_packet(length, 0));
    tr.send(payload_dwords);
    tr.send(link);
    tr.send(tr.link_command(0));
    burst_pulses = pulses;
    $display("bench: %0d-byte payload with %0d trigger pulses from cycle %0d", length, pulses, cyc);

    // Pulses every other cycle from the opening of the first segment
    wait_sent(sid, payload_dwords[first].data, sid);
    for (int i = 0; i < pulses; i++)
      trig_in_schedule.push_back(cyc + TAKE_IN + 2 * i);

    // The burst's records are written at one word per cycle, so records from this time on find the
    // queues empty and must be written
    keep_from = (ts + TAKE_IN + 2 * pulses + 4 * pulses + 64) & 64'h00FF_FFFF_FFFF_FFFF;

    // Pulse in the middle segment, and after the payload
    wait_sent(sid, payload_dwords[first + 16 * (length / 128)].data, sid);
    trig_in_schedule.push_back(cyc + 35);
    wait_sent(sid, link[first].data, sid);
    trig_in_schedule.push_back(cyc + 30);
  endtask

  // Gen 2: twelve trigger records behind the first segment exceed the write rate. Segments 1 and 2 fill
  // the data queue while the writer works off the burst, so segment 3 may find it full, and segment 4
  // opens after segment 1 has been written.
  task automatic run_queue_drop();
    start(RATE_GEN2, 16);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    long_segments = 16;
    droppable_segment = 3;
    resume_segment = 4;
    queue_drop_payload(1000, 12);
    finish();
  endtask

  // Gen 1: twenty triggers within one segment overfill the queue of events and triggers. Only triggers
  // of the burst are dropped, and the overflow record stands ahead of segment 1, the first record queued
  // after them.
  task automatic run_gen1_queue_drop();
    overflow_required = 1;
    start(RATE_GEN1, 16);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    long_segments = 15;
    droppable_segment = -1;
    resume_segment = 1;
    queue_drop_payload(960, 20);
    finish();
  endtask

  // Segments written, the place of the overflow record and the triggers lost, in a queue-drop test
  task automatic check_long_payload();
    trace_checker reader;
    act_rec recs[$];
    act_rec all[$];
    int copies[int];
    int overflows;
    int lost_limit;
    int found;
    bit after_overflow;
    reader = new();
    foreach (segments[g]) begin
      reader.parse(segments[g], recs);
      foreach (recs[i])
        all.push_back(recs[i]);
      recs.delete();
    end

    // The queue of events and triggers holds the first 16 pulses of the burst
    lost_limit = (burst_pulses > 16) ? burst_pulses - 16 : 0;

    // Walk the records, past filler and timestamp records
    overflows = 0;
    after_overflow = 0;
    foreach (all[r]) begin
      if (all[r].rtype == REC_FILLER || all[r].rtype == REC_TIMESTAMP)
        continue;
      if (after_overflow && !(all[r].rtype == REC_SEGMENT && all[r].word0[39:32] == resume_segment))
        fail($sformatf("overflow record stands ahead of %s, not of segment %0d", all[r].describe(), resume_segment));
      after_overflow = 0;
      case (all[r].rtype)
        REC_SEGMENT: copies[all[r].word0[39:32]]++;
        REC_OVERFLOW: begin
          overflows++;
          after_overflow = 1;
          if (all[r].word0[47:40] != 0 || all[r].word0[55:48] > lost_limit)
            fail($sformatf("overflow record counts %0d own and %0d global triggers lost, at most 0 and %0d can find the queue full",
                           all[r].word0[47:40], all[r].word0[55:48], lost_limit));
        end
        default: ;
      endcase
    end
    if (overflows > 1)
      fail($sformatf("%0d overflow records, expected at most one", overflows));

    // Every segment once, but the one that may find the data queue full
    for (int s = 0; s < long_segments; s++) begin
      if (!copies.exists(s))
        copies[s] = 0;
      if (copies[s] > 1 || (copies[s] == 0 && s != droppable_segment))
        fail($sformatf("segment %0d of the payload written %0d times", s, copies[s]));
    end
    foreach (copies[s])
      if (s >= long_segments)
        fail($sformatf("segment %0d written, the payload has %0d", s, long_segments));

    // The pulses in the middle of the payload and after it are written
    if (triggers.size() != burst_pulses + 2)
      fail($sformatf("%0d trigger pulses, expected %0d", triggers.size(), burst_pulses + 2));
    for (int t = burst_pulses; t < triggers.size(); t++) begin
      found = 0;
      foreach (all[r])
        if (all[r].rtype == REC_TRIGGER && all[r].word0[59:56] == triggers[t].kind && all[r].word0[55:0] == triggers[t].time56)
          found++;
      if (found != 1)
        fail($sformatf("trigger at time %0d after the burst: %0d records, expected 1", triggers[t].time56, found));
    end
    found = 0;
    for (int s = 0; s < long_segments; s++)
      if (copies[s] > 0)
        found++;
    $display("bench: %0d of %0d payload segments written, %0d overflow records", found, long_segments, overflows);
  endtask

  // Trigger pulses on the idle link after a queue drop
  localparam int SPACED_PULSES = 20;
  localparam int SPACED_PERIOD = 80;
  localparam longint TIME56 = 64'h00FF_FFFF_FFFF_FFFF;

  // Gen 2: twelve trigger records behind segment 0 hold the writer, so the short segment 3 finds the data
  // queue full. The link then idles with a trig_in pulse every 80 cycles, and each of those pulses must be
  // written, the first with the overflow record of the drop right ahead of it.
  task automatic run_queue_drop_triggers();
    int lengths[4];
    sdw_t payload_dwords[$];
    int sid;
    lengths = '{216, 193, 250, 231};
    overflow_required = 1;
    start(RATE_GEN2, 0);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    foreach (lengths[round]) begin
      $display("bench: round %0d, %0d-byte payload with 12 trigger pulses from cycle %0d", round, lengths[round], cyc);
      round_from.push_back(ts & TIME56);
      payload_dwords = tr.payload(lengths[round], 0, 0);
      sid = tx.log.size();
      tr.send(tr.header_packet(lengths[round], 0));
      tr.send(payload_dwords);

      // Pulse every other cycle from the opening of segment 0
      wait_sent(sid, payload_dwords[4].data, sid);
      for (int i = 0; i < 12; i++)
        trig_in_schedule.push_back(cyc + TAKE_IN + 2 * i);
      settle();

      // Pulse every 80 cycles on the idle link
      $display("bench: round %0d, %0d trig_in pulses %0d cycles apart on the idle link from cycle %0d", round, SPACED_PULSES, SPACED_PERIOD, cyc);
      spaced_from.push_back(triggers.size());
      for (int i = 0; i < SPACED_PULSES; i++)
        trig_in_schedule.push_back(cyc + SPACED_PERIOD * (i + 1));
      cycles(1800);
      tr.send(tr.link_command(0));
      settle();
    end
    finish();
  endtask

  // Spaced trigger records of each round, and the place and counts of the overflow records
  task automatic check_spaced_triggers();
    trace_checker reader;
    act_rec recs[$];
    act_rec all[$];
    longint times[$];
    longint ref_time;
    longint spaced[$];
    longint round_to;
    longint lost_first;
    longint lost_last;
    longint key;
    int follower[$];
    int first_record;
    int lost;
    int covered;
    int overflows;
    int count;
    bit segment_written;
    string placed;
    reader = new();
    foreach (segments[g]) begin
      reader.parse(segments[g], recs);
      foreach (recs[i])
        all.push_back(recs[i]);
      recs.delete();
    end

    // Time each record
    ref_time = 0;
    foreach (all[r]) begin
      case (all[r].rtype)
        REC_TIMESTAMP: ref_time = all[r].word0[55:0];
        REC_TRIGGER: ;
        REC_LINK, REC_HEADER, REC_SEGMENT, REC_EVENT: ref_time += all[r].word0[55:40];
        default: ;
      endcase
      times.push_back((all[r].rtype == REC_TRIGGER) ? longint'(all[r].word0[55:0]) : ref_time);
    end

    // Find the record behind each overflow record
    foreach (all[r]) begin
      follower.push_back(-1);
      if (all[r].rtype != REC_OVERFLOW)
        continue;
      for (int n = r + 1; n < all.size() && follower[r] < 0; n++)
        if (all[n].rtype != REC_TIMESTAMP)
          follower[r] = n;
    end

    // Check the order of lost triggers
    foreach (all[r]) begin
      if (follower[r] < 0 || all[r].more.size() != 4)
        continue;
      key = reader.order_key(times[follower[r]], all[follower[r]].rtype, all[follower[r]].word0[59:56]);
      for (int kind = 1; kind <= 2; kind++) begin
        count = (kind == 1) ? all[r].word0[47:40] : all[r].word0[55:48];
        if (count > 0 && reader.order_key(all[r].more[2 * kind - 1][55:0], REC_TRIGGER, kind) > key)
          fail($sformatf("overflow record at word %0d counts a trigger of kind %0d at %0d lost, after %s that it stands ahead of",
                         all[r].pos, kind, all[r].more[2 * kind - 1][55:0], all[follower[r]].describe()));
      end
    end

    foreach (round_from[round]) begin
      round_to = (round + 1 < round_from.size()) ? round_from[round + 1] : TIME56;
      spaced.delete();
      for (int t = spaced_from[round]; t < spaced_from[round] + SPACED_PULSES && t < triggers.size(); t++)
        spaced.push_back(triggers[t].time56);
      if (spaced.size() != SPACED_PULSES) begin
        fail($sformatf("round %0d: %0d spaced trig_in pulses, expected %0d", round, spaced.size(), SPACED_PULSES));
        continue;
      end

      // Find a record for each spaced pulse
      lost = 0;
      lost_first = 0;
      lost_last = 0;
      first_record = -1;
      foreach (spaced[k]) begin
        count = 0;
        foreach (all[r])
          if (all[r].rtype == REC_TRIGGER && all[r].word0[59:56] == 2 && times[r] == spaced[k]) begin
            count++;
            if (k == 0)
              first_record = r;
          end
        if (count > 1)
          fail($sformatf("round %0d: spaced trig_in pulse %0d at %0d has %0d trigger records", round, k, spaced[k], count));
        if (count == 0) begin
          if (lost == 0)
            lost_first = spaced[k];
          lost_last = spaced[k];
          lost++;
        end
      end
      if (lost > 0)
        fail($sformatf("round %0d: trigger records of %0d of the %0d spaced trig_in pulses lost, global triggers at %0d to %0d, %0d cycles apart on an idle link",
                       round, lost, SPACED_PULSES, lost_first, lost_last, SPACED_PERIOD));

      // Check the place and counts of overflow records
      overflows = 0;
      placed = "no overflow record";
      foreach (all[r]) begin
        if (follower[r] < 0 || times[follower[r]] < round_from[round] || times[follower[r]] >= round_to)
          continue;
        overflows++;
        placed = $sformatf("overflow record ahead of %s", all[follower[r]].describe());
        if (follower[r] != r + 1 || follower[r] != first_record)
          fail($sformatf("round %0d: overflow record at word %0d stands ahead of %s, not of the trigger record of the first spaced pulse at %0d",
                         round, all[r].pos, all[follower[r]].describe(), spaced[0]));
        if (all[r].more.size() == 4 && all[r].word0[55:48] > 0) begin
          covered = 0;
          foreach (spaced[k])
            if (spaced[k] >= all[r].more[2][55:0] && spaced[k] <= all[r].more[3][55:0])
              covered++;
          if (covered > 0)
            fail($sformatf("round %0d: overflow record at word %0d counts %0d global triggers lost, %0d of them spaced pulses of %0d to %0d",
                           round, all[r].pos, all[r].word0[55:48], covered, all[r].more[2][55:0], all[r].more[3][55:0]));
        end
      end
      if (overflows > 1)
        fail($sformatf("round %0d: %0d overflow records, expected at most one", round, overflows));

      // Report segment 3 and the round
      segment_written = 0;
      foreach (all[r])
        if (all[r].rtype == REC_SEGMENT && all[r].word0[39:32] == 3 && times[r] >= round_from[round] && times[r] < round_to)
          segment_written = 1;
      if (!segment_written && overflows == 0)
        fail($sformatf("round %0d: segment 3 dropped with no overflow record ahead of a record of the round", round));
      $display("bench: round %0d: %0d of %0d spaced trigger records written, segment 3 %s, %s", round, SPACED_PULSES - lost,
               SPACED_PULSES, segment_written ? "written" : "dropped", placed);
    end
  endtask

  // ---------------------------------------------------------------
  // Configuration packets whose words pass address 0xFFFF

  task automatic traffic_after_config();
    cfg_wait();
    for (int i = 0; i < 4; i++)
      tr.send(tr.link_command(0));
    tr.data_packet(40);
    tr.send(tr.link_command(0));
    settle();
  endtask

  task automatic run_config_address_end();
    bit [31:0] d[$];
    start(RATE_GEN2, 16);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();

    // From 0xFFFF: the word for 0x10000 would leave ENABLE with no class
    $display("bench: packet from 0xFFFF at cycle %0d", cyc);
    d = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0000};
    cfg_packet(4'h0, 16'hFFFF, d);
    traffic_after_config();

    // From 0xFFFE: the word for 0x10000 would disable capture
    $display("bench: packet from 0xFFFE at cycle %0d", cyc);
    d = '{32'h0000_001F, 32'h0000_001F, 32'h0000_0000, 32'h0000_0000};
    cfg_packet(4'h0, 16'hFFFE, d);
    traffic_after_config();

    // From 0xFFF0 on to 0x10030: CTRL, the limits, a rule that fires on every evaluation and SEQ_CTRL
    $display("bench: packet from 0xFFF0 at cycle %0d", cyc);
    d.delete();
    for (int a = 16'hFFF0; a <= 32'h10030; a++)
      case (a)
        32'h10000: d.push_back(32'h0000_0011);
        32'h10020, 32'h10021: d.push_back(rule_word(16'h0, 0, 0, 1));
        32'h10030: d.push_back(32'h0000_0001);
        default: d.push_back(32'h0);
      endcase
    cfg_packet(4'h0, 16'hFFF0, d);
    traffic_after_config();
    finish();
  endtask

  // ---------------------------------------------------------------
  // Own triggers at a steady rate during back-to-back 1 KB payloads

  // Fire and clear counter 0 once it reaches its limit, else count the evaluation
  task automatic stress_setup(int rate, int skew);
    start(rate, skew);
    tx.marker_period = 400;
    tx.skp_period = 90;
    capture_all();
    drain_policy = DRAIN_FULL;
    clear_rules();
    write_rule(0, 0, rule_word(16'h1000, 0, 0, 1, 2'd2));
    write_rule(0, 1, rule_word(16'h0000, 0, 0, 0, 2'd1));
    cfg_wait();
    train();
  endtask

  task automatic payloads_at_limit(int limit);
    $display("bench: fire every %0d evaluations from cycle %0d, %0d fires so far", limit + 1, cyc, own_pulses);
    cfg_write(16'h010, limit);
    cfg_write(16'h030, 1);
    cfg_wait();
    for (int k = 0; k < 10; k++) begin
      tr.data_packet(1024);
      while (tx.pending.size() > 600)
        cycles(8);
    end
    settle();
  endtask

  // Stop firing and send one more record. The overflow record of a drop is written only ahead of a
  // record that follows it, and a run that ended in a drop would leave that drop uncounted.
  task automatic stress_close();
    cfg_write(16'h030, 0);
    cfg_wait();
    $display("bench: sequencer stopped at cycle %0d, closing link command", cyc);
    tr.send(tr.link_command(0));
    finish();
  endtask

  // Every 10 down to every 4 evaluations fits the write rate at Gen 2x2
  task automatic run_stress();
    int limits[$];
    no_overflow_expected = 1;
    stress_setup(RATE_GEN2, 24);
    limits = '{9, 7, 6, 5, 4, 3};
    if ($value$plusargs("stress_limit=%d", limits[0]))
      limits = limits[0:0];
    foreach (limits[i])
      payloads_at_limit(limits[i]);
    stress_close();
  endtask

  // Every 2 evaluations fits the write rate at Gen 1x2
  task automatic run_gen1_trigger_rate();
    no_overflow_expected = 1;
    stress_setup(RATE_GEN1, 0);
    payloads_at_limit(1);
    stress_close();
  endtask

  // Every 3 evaluations at Gen 2x2 exceeds the write rate, so records drop with the banks nearly empty
  task automatic run_gen2_trigger_limit();
    overflow_required = 1;
    stress_setup(RATE_GEN2, 24);
    payloads_at_limit(2);
    stress_close();
  endtask

  // ---------------------------------------------------------------
  // Gen 2 control blocks that open with COM dwords but are not SYNC blocks

  // Header packet whose control block is COM, COM, END, SHP
  function automatic sdw_q_t com_header(int length);
    sdw_t q[$];
    q = tr.header_packet(length, 0);
    q[0] = mk_os(OS_COM);
    q[0].sop = 1;
    q[1] = mk_os(OS_COM);
    return q;
  endfunction

  // Send a stream whose first block falls to the given lane, then check the lane of its first COM dword
  task automatic send_at_turn(sdw_t q[$], int lane);
    int first;
    int found;
    settle(20);
    if (lane == 1)
      tr.idle(4);
    first = tx.log.size();
    tr.send(q);
    settle(20);
    found = -1;
    for (int i = first; i < tx.log.size() && found < 0; i++)
      if (tx.log[i].dw.k == 4'hF && tx.log[i].dw.data == OS_COM && !tx.log[i].marker)
        found = i;
    if (found < 0)
      fail("COM block not found in the stream log");
    else if (tx.log[found].lane != lane)
      fail($sformatf("COM block sent on lane %0d, meant for lane %0d", tx.log[found].lane, lane));
  endtask

  task automatic run_gen2_com();
    sdw_t h[$];
    sdw_t p[$];
    sdw_t q[$];
    no_overflow_expected = 1;
    start(RATE_GEN2, 0);
    tx.marker_period = 60;
    tx.skp_period = 45;
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    for (int i = 0; i < 4; i++)
      tr.random_packet(100);
    for (int n = 0; n < 8; n++) begin
      $display("bench: COM, COM, END, SHP block on lane %0d at cycle %0d", n % 2, cyc);

      // Header packet opened by the block, then normal traffic
      h = com_header($urandom_range(1023));
      com_headers.push_back(h);
      send_at_turn(h, n % 2);
      tr.send(tr.link_command(0));
      tr.random_packet(200);
      tr.data_packet(70);

      // The block inside an open payload, after 48 payload bytes
      h = com_header($urandom_range(1023));
      h[0].sop = 0;
      com_headers.push_back(h);
      p = tr.payload(150, 0, 0);
      com_payloads.push_back(p);
      q = tr.header_packet(150, 0);
      q = {q, p[0:15], h};
      send_at_turn(q, n % 2);
      tr.send(tr.link_command(0));
      tr.random_packet(200);
      tr.send(tr.header_packet(9, 0));
    end
    finish();
  endtask

  // ---------------------------------------------------------------
  // Lane merge, Gen 2 invalid headers and the last dword before a stop of beats

  task automatic link_commands(int n);
    for (int i = 0; i < n; i++)
      tr.send(tr.link_command(0));
  endtask

  // Power-up training of back-to-back SYNC blocks alone, so one lane locks long before the other
  task automatic run_merge_start();
    int skews[$];
    skews = '{40, -40, 41, -41, 52, -52, 53, -53, 79, -79, 80, -80};
    foreach (skews[i]) begin
      if (i > 0)
        clear_bench_state();
      $display("bench: merge start, lane 1 later by %0d bits", skews[i]);
      no_overflow_expected = 1;
      start(RATE_GEN2, skews[i]);
      tx.train_sync_blocks = 160;
      tx.train_markers = 0;
      capture_all();
      drain_policy = DRAIN_FULL;
      train();
      link_commands(10);
      tr.idle(40);
      finish();
    end
  endtask

  // Lane 1 loses lock and relocks on back-to-back SYNC blocks while lane 0 stays locked
  task automatic run_merge_relock();
    no_overflow_expected = 1;
    start(RATE_GEN2, 0);
    tx.train_sync_blocks = 160;
    tx.train_markers = 0;
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    link_commands(10);
    for (int round = 0; round < 4; round++) begin
      tr.idle(16);
      settle(20);
      $display("bench: lane 1 loses lock at cycle %0d", cyc);
      tx.send_item('{kind: TI_LOSS, lane: 1, default: 0});
      tr.idle(40);
      link_commands(10);
      settle();
    end
    finish();
  endtask

  // Training of six COM rows, each followed by two idle rows, some cycles after a reset. The hunt can
  // miss the COM of the earlier lane, which then locks one marker later than the other lane.
  task automatic pairing_training(int delay);
    cycles(delay);
    tx.train_markers = 6;
    tx.train_gap = 2;
    tx.start_training(2'b11, 0);
    settle();
    link_commands(10);
    tr.idle(8);
    settle();
  endtask

  task automatic run_merge_pairing();
    int delays[$];

    // Delays from the release to the training, around the beat in which the hunt starts
    delays = '{6, 8, 10, 12, 14, 16};

    // Receive reset with lane 0 28 bits behind lane 1
    no_overflow_expected = 1;
    start(RATE_GEN1, -28);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    link_commands(10);
    settle();
    foreach (delays[i]) begin
      $display("bench: receive reset, training %0d cycles after it, cycle %0d", delays[i], cyc);
      @(posedge rx_clk);
      #1;
      rx_reset_assert();
      repeat (8) @(posedge rx_clk);
      rx_reset_release();
      pairing_training(delays[i]);
    end
    finish();

    // Core reset in mid-traffic with lane 0 30 bits behind lane 1
    clear_bench_state();
    no_overflow_expected = 1;
    start(RATE_GEN1, -30);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    foreach (delays[i]) begin
      link_commands(30);
      cycles(100);
      $display("bench: core reset, training %0d cycles after it, cycle %0d", delays[i], cyc);
      @(posedge rx_clk);
      #1;
      core_reset_assert();
      cfg_packet(4'h0, 16'h000, '{32'h1F});
      #32;
      core_reset_release();
      pairing_training(delays[i]);
    end
    finish();
  endtask

  // A marker or SKP ordered set broken on one lane puts the stripe off, and the next marker pair must
  // restart it
  task automatic restart_rounds();
    bit gen1;
    string what;
    gen1 = (tx.rate == RATE_GEN1);
    for (int round = 0; round < 4; round++) begin
      what = (round < 2) ? "marker" : "SKP ordered set";
      $display("bench: %s broken on lane %0d at cycle %0d", what, (round < 2) ? 0 : 1, cyc);
      tr.idle(8);
      tx.send_item('{kind: TI_BROKEN, lane: (round < 2) ? 0 : 1, n0: (round >= 2), default: 0});
      tr.idle(8);
      link_commands((round % 2 == 0) ? 4 : 9);
      tr.idle(16);
      tx.send_item('{kind: TI_MARKER, default: 0});

      // Idle past the window of the records not judged
      tr.idle(gen1 ? 32 : 80);
      link_commands(3);
      tr.data_packet(100);
      tx.send_item('{kind: TI_MARKER, default: 0});
      link_commands(2);
      tx.send_item('{kind: TI_MARKER, default: 0});
      link_commands(3);
      settle();
    end
  endtask

  task automatic run_merge_restart();
    for (int rate = RATE_GEN1; rate <= RATE_GEN2; rate++) begin
      if (rate != RATE_GEN1)
        clear_bench_state();
      no_overflow_expected = 1;
      start(rate, 0);
      capture_all();
      drain_policy = DRAIN_FULL;
      train();
      restart_rounds();
      finish();
    end
  endtask

  // Gen 2 control block with a header one bit from 0xC: three COM dwords and an SHP, the header
  // packet's dwords in the next block on the other lane
  task automatic run_invalid_header_com();
    bit [3:0] headers[4];
    bit [31:0] opening;
    sdw_t q[$];
    int lane;
    int first;
    int found;
    headers = '{4'h4, 4'h8, 4'hD, 4'hE};
    no_overflow_expected = 1;
    start(RATE_GEN2, 0);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    for (int n = 0; n < 10; n++) begin
      lane = n % 2;
      opening = (n < 8) ? OS_COM : (n == 8) ? OS_END : OS_EDB;
      $display("bench: header %h block of %08x and SHP on lane %0d at cycle %0d", headers[n % 4], opening, lane, cyc);
      q = tr.header_packet($urandom_range(1023), 0);
      for (int i = 0; i < 3; i++)
        q[i] = mk_os(opening);
      q[0].sop = 1;

      // Start the block at the turn of the lane
      settle(20);
      if (lane == 1)
        tr.idle(4);
      first = tx.log.size();
      tx.send_item('{kind: TI_BADHDR, lane: lane, n0: 1, n1: headers[n % 4], default: 0});
      tr.send(q);
      tr.send(tr.link_command(0));
      tr.data_packet(40);
      settle(20);
      found = 0;
      for (int i = first; i < tx.log.size(); i++)
        if (tx.log[i].invalid_control) begin
          found++;
          if (tx.log[i].lane != lane)
            fail($sformatf("invalid block sent on lane %0d, meant for lane %0d", tx.log[i].lane, lane));
        end
      if (found != 4)
        fail($sformatf("%0d dwords of the invalid block in the stream log, expected 4", found));
    end
    finish();
  endtask

  // Gen 1 at bit offset 0: a link command in the last beat before beats stop for 1,500 cycles
  task automatic run_stop_of_beats();
    no_overflow_expected = 1;
    start(RATE_GEN1, 0);
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    for (int n = 0; n < 8; n++) begin
      settle(20);
      $display("bench: beats stop after a link command at cycle %0d", cyc);
      tr.send(tr.link_command(0));
      stop_cycles = 1500;
      while (stop_cycles > 0)
        cycles(1);

      // Check that the link command ended the last beat on both lanes
      if (tx.lane_q[0].size() != 0 || tx.lane_q[1].size() != 0)
        fail($sformatf("%0d and %0d bits left after the last beat", tx.lane_q[0].size(), tx.lane_q[1].size()));
      while (cyc < stopped_until)
        cycles(1);
    end
    finish();
  endtask

  // Records of the COM blocks found in the trace, apart from the model
  task automatic check_com_records();
    trace_checker reader;
    act_rec recs[$];
    act_rec all[$];
    int found;
    int events[int];
    bit [7:0] b[16];
    reader = new();
    foreach (segments[g]) begin
      reader.parse(segments[g], recs);
      foreach (recs[i])
        all.push_back(recs[i]);
      recs.delete();
    end

    // One header record each, with its 16 bytes and no flags
    foreach (com_headers[n]) begin
      for (int i = 0; i < 16; i++)
        b[i] = com_headers[n][4 + i / 4].data[8 * (i % 4) +: 8];
      found = 0;
      foreach (all[r])
        if (all[r].rtype == REC_HEADER && all[r].data.size() == 2 && all[r].data[0] == {b[7], b[6], b[5], b[4], b[3], b[2], b[1], b[0]}
            && all[r].data[1] == {b[15], b[14], b[13], b[12], b[11], b[10], b[9], b[8]}) begin
          found++;
          if (all[r].word0[59:56] != 0)
            fail($sformatf("header after COM block %0d has flags %b", n, all[r].word0[59:56]));
        end
      if (found != 1)
        fail($sformatf("header after COM block %0d: %0d records, expected 1", n, found));
    end

    // The payload cut by the block ends with one truncated segment of 48 bytes
    foreach (com_payloads[n]) begin
      found = 0;
      foreach (all[r])
        if (all[r].rtype == REC_SEGMENT && all[r].data.size() > 0 && all[r].data[0][31:0] == com_payloads[n][4].data) begin
          found++;
          if (all[r].word0[39:32] != 0 || all[r].word0[6:0] != 48 || all[r].word0[58] != 1)
            fail($sformatf("payload cut by COM block %0d: segment %0d of %0d bytes, flags %b", n, all[r].word0[39:32], all[r].word0[6:0], all[r].word0[59:56]));
        end
      if (found != 1)
        fail($sformatf("payload cut by COM block %0d: %0d segment records, expected 1", n, found));
    end

    // Only the lock events of training
    foreach (all[r])
      if (all[r].rtype == REC_EVENT)
        events[all[r].word0[59:56]]++;
    foreach (events[code])
      if (!((code == EV_LANE0_LOCKED || code == EV_LANE1_LOCKED) && events[code] == 1))
        fail($sformatf("%0d event records of code %0d", events[code], code));
    $display("bench: %0d headers after COM blocks and %0d payloads cut by them found in the trace", com_headers.size(), com_payloads.size());
  endtask

  // ---------------------------------------------------------------
  // Configuration of every register

  // Random matcher on a header that will be sent, at least one byte compared
  task automatic random_matcher(int m, sdw_t hdr[$]);
    bit [31:0] v[4];
    bit [31:0] mk[4];
    int n;
    for (int k = 0; k < 4; k++) begin
      v[k] = hdr[hdr.size() - 4 + k].data;
      mk[k] = 0;
    end
    n = 1 + $urandom_range(3);
    for (int i = 0; i < n; i++)
      mk[$urandom_range(3)][8 * $urandom_range(3) +: 8] = 8'hFF;
    if ($urandom_range(3) == 0)
      v[$urandom_range(3)] ^= 32'h0101_0101;
    program_matcher(m, v, mk, {1'($urandom_range(1)), 1'b1, 1'($urandom_range(1)), 1'($urandom_range(1))});
  endtask

  // Random rule table; a firing rule always needs a matcher flag
  task automatic random_rules();
    bit [31:0] d[$];
    bit [15:0] flags;
    bit mode;
    bit fire;
    for (int i = 0; i < 16; i++) begin
      flags = 0;
      flags[$urandom_range(7)] = 1;
      if ($urandom_range(1))
        flags[12 + $urandom_range(3)] = 1;
      mode = $urandom_range(1);
      fire = ($urandom_range(1) == 0);
      if (fire)
        mode = 0;
      d.push_back(rule_word(flags, mode, $urandom_range(7), fire, $urandom_range(3), $urandom_range(3), $urandom_range(3), $urandom_range(3)));
    end
    cfg_packet(4'h8, 16'h020, d);
    d.delete();
    for (int c = 0; c < 4; c++)
      d.push_back($urandom_range(5));
    cfg_packet(4'h1, 16'h010, d);
  endtask

  // AND rule over a header flag that always holds and the flag under test, in every state and both rule slots;
  // a link command matcher walks the states through the other slot
  task automatic and_rule_sweep();
    sdw_t h[$];
    bit [31:0] v[4];
    bit [31:0] mk[4];
    bit [31:0] d[$];
    bit [31:0] and_rule;
    bit [31:0] walk_rule;
    int partner;
    int walker;
    d = '{32'd1000, 32'd1000, 32'd1000, 32'd1000};
    cfg_packet(4'h8, 16'h010, d);
    for (int b = 0; b < 16; b++) begin
      for (int slot = 0; slot < 2; slot++) begin
        partner = (b == 0) ? 1 : 0;
        walker = (b <= 1) ? 2 : 1;
        v = '{default: 0};
        mk = '{default: 0};
        program_matcher(partner, v, mk, 4'b0101);
        program_matcher(walker, v, mk, 4'b0011);
        h = tr.header_packet(9, 0);
        if (b < 12 && b < matchers) begin
          for (int k = 0; k < 4; k++)
            v[k] = h[h.size() - 4 + k].data;
          mk = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0};
          program_matcher(b, v, mk, 4'b0101);
        end
        d.delete();
        for (int st = 0; st < 8; st++) begin
          and_rule = rule_word((16'h1 << partner) | (16'h1 << b), 0, (st + 1) % 8, 1);
          walk_rule = rule_word(16'h1 << walker, 1, (st + 1) % 8, 0);
          d.push_back((slot == 0) ? and_rule : walk_rule);
          d.push_back((slot == 0) ? walk_rule : and_rule);
        end
        cfg_packet(4'h0, 16'h020, d);
        cfg_write(16'h030, 1);
        cfg_wait();
        for (int i = 0; i < 9; i++) begin
          tr.send(tr.link_command(0));
          tr.send(tr.header_packet(9, 0));
          if (i % 3 == 1)
            tr.send(h);
          tr.send(tr.header_packet(9, 0));
        end
        settle();
        if (b < 12 && b < matchers) begin
          v = '{default: 0};
          mk = '{default: 0};
          program_matcher(b, v, mk, 4'b0000);
        end
      end
    end
    clear_rules();
    cfg_wait();
  endtask

  task automatic run_config();
    int pulses;
    sdw_t hdrs[8][$];
    bit [31:0] v[4];
    bit [31:0] mk[4];
    bit [31:0] d[$];
    bit [31:0] ctrl_values[8];
    start(RATE_GEN2, 40);
    tr.align4 = 1;
    tx.marker_period = 150;
    tx.skp_period = 70;
    rx_gap_random = 9;
    loopback = 1;
    drain_policy = DRAIN_FULL;
    capture_all();
    train();

    // Matchers that exist fire; addresses of absent ones are not mapped
    $display("bench: matcher probe at cycle %0d", cyc);
    v = '{default: 0};
    mk = '{default: 0};
    matchers = 0;
    for (int m = 0; m < 12; m++) begin
      clear_rules();
      program_matcher(m, v, mk, 4'b0010);
      write_rule(0, 0, rule_word(16'h1 << m, 0, 0, 1));
      cfg_write(16'h030, 1);
      cfg_wait();
      pulses = own_pulses;
      tr.send(tr.link_command(0));
      tr.send(tr.header_packet(8, 0));
      settle();
      if (own_pulses != pulses && matchers != m)
        fail($sformatf("matcher %0d fires but matcher %0d does not", m, matchers));
      if (own_pulses != pulses)
        matchers = m + 1;
      program_matcher(m, v, mk, 4'b0000);
    end
    $display("bench: %0d matchers respond", matchers);
    if (matchers < 6)
      fail($sformatf("only %0d matchers respond, at least 6 must", matchers));
    if (matchers != 8)
      $display("bench: note: %0d matchers, the specified default of MATCHERS is 8", matchers);

    // Capture classes, events included; with ENABLE at 0 triggers still fire
    $display("bench: capture classes at cycle %0d", cyc);
    clear_rules();
    program_matcher(1, v, mk, 4'b0010);
    write_rule(0, 0, rule_word(16'h0002, 0, 0, 1));
    cfg_write(16'h030, 1);
    ctrl_values = '{32'h03, 32'h05, 32'h09, 32'h11, 32'h00, 32'h1E, 32'hFFFF_FFE1, 32'h1F};
    foreach (ctrl_values[i]) begin
      cfg_write(16'h000, ctrl_values[i]);
      cfg_wait();
      tr.send(tr.link_command(0));
      tr.data_packet(70);
      tr.send(tr.header_packet(3, 0));
      tr.send(tr.link_command(1));
      tr.idle(4);
      d.delete();
      tx.send_item('{kind: TI_DW, dw: '{data: 32'hFBFBFBFB, k: 4'hF, err: 0, sop: 1}, default: 0});
      tx.send_item('{kind: TI_DW, dw: mk_os(OS_END), default: 0});
      tx.send_item('{kind: TI_DW, dw: mk_os(OS_END), default: 0});
      tx.send_item('{kind: TI_DW, dw: mk_os(OS_END), default: 0});
      tr.send(tr.link_command(0));
      settle();
    end

    // Random matchers, anchors, classes, limits and rule tables
    for (int round = 0; round < 12; round++) begin
      $display("bench: random program %0d at cycle %0d, %0d fires so far", round, cyc, own_pulses);
      for (int m = 0; m < 8; m++) begin
        hdrs[m] = tr.header_packet($urandom_range(40), 0);
        random_matcher(m, hdrs[m]);
      end
      random_rules();
      cfg_write(16'h030, 1);
      cfg_wait();
      for (int i = 0; i < 60; i++) begin
        case ($urandom_range(4))
          0, 3: tr.send(hdrs[$urandom_range(7)]);
          1: tr.send(tr.link_command(0));
          2: tr.data_packet(4 * $urandom_range(20));
          default: tr.random_packet(60);
        endcase
        if (i == 20 && round % 3 == 0) begin
          settle();
          cfg_write(16'h030, 1);
          cfg_wait();
        end
      end
      settle();
    end

    // Walk all eight states: link commands count, headers fire once a count reaches its limit
    $display("bench: state walk at cycle %0d, %0d fires so far", cyc, own_pulses);
    v = '{default: 0};
    mk = '{default: 0};
    for (int m = 0; m < 8; m++)
      program_matcher(m, v, mk, (m == 4) ? 4'b0011 : (m < 4) ? 4'b0101 : 4'b0000);
    d.delete();
    for (int st = 0; st < 8; st++) begin
      d.push_back(rule_word(16'h0001 | (16'h1000 << (st % 4)), 0, (st + 1) % 8, 1,
                            (st % 4 == 0) ? 2'd2 : 2'd0, (st % 4 == 1) ? 2'd2 : 2'd0, (st % 4 == 2) ? 2'd2 : 2'd0, (st % 4 == 3) ? 2'd2 : 2'd0));
      d.push_back(rule_word(16'h0010 | (16'h0002 << (st % 3)), 1, st, 0,
                            (st % 4 == 0) ? 2'd1 : 2'd3, (st % 4 == 1) ? 2'd1 : 2'd0, (st % 4 == 2) ? 2'd1 : 2'd0, (st % 4 == 3) ? 2'd1 : 2'd0));
    end
    cfg_packet(4'h0, 16'h020, d);
    d = '{32'd1, 32'd2, 32'd3, 32'd0};
    cfg_packet(4'h0, 16'h010, d);
    cfg_write(16'h030, 1);
    cfg_wait();
    for (int i = 0; i < 160; i++) begin
      case ($urandom_range(3))
        0, 1: tr.send(tr.link_command(0));
        2: tr.send(tr.header_packet(0, 0));
        default: tr.data_packet(4 * $urandom_range(10));
      endcase
    end
    settle();

    // Sequencer disabled: no steps
    cfg_write(16'h030, 0);
    cfg_wait();
    for (int i = 0; i < 10; i++)
      tr.send(hdrs[i % 8]);
    settle();

    // Two packets to one register take effect in order; a packet over mapped and unmapped addresses
    $display("bench: register map at cycle %0d", cyc);
    clear_rules();
    d = '{32'h11, 32'h22, 32'h3, 32'h0, 32'h1, 32'h5, 32'h6, 32'h7};
    cfg_packet(4'h2, 16'h00E, d);
    cfg_write(16'h011, 32'h9);
    cfg_write(16'h011, 32'h2);
    d = '{32'h0, 32'h1F, 32'h5, 32'h0, 32'hFFFF_FFFF};
    cfg_packet(4'h3, 16'h109, d);
    cfg_packet(4'h4, 16'h180, d);
    cfg_packet(4'h5, 16'h001, d);
    cfg_packet(4'h6, 16'h031, d);
    cfg_packet(4'h7, 16'hFFFC, d);
    d = '{32'h0, 32'h0, 32'h0};
    cfg_packet(4'hF, 16'h000, d);
    cfg_packet(4'hF, 16'h000, '{});
    cfg_packet(4'hF, 16'h030, '{32'h0});

    // Count headers on counter 1 up to its limit of 2, then fire and clear it
    v = '{default: 0};
    mk = '{default: 0};
    program_matcher(2, v, mk, 4'b0101);
    write_rule(0, 0, rule_word(16'h2004, 0, 0, 1, 0, 2));
    write_rule(0, 1, rule_word(16'h0004, 0, 0, 0, 0, 1));
    cfg_write(16'h030, 1);
    cfg_wait();
    for (int i = 0; i < 12; i++) begin
      tr.send(tr.header_packet(5, 0));
      tr.send(tr.link_command(0));
    end
    settle();

    // Writes while link commands flow: header matchers and an unused limit
    $display("bench: writes during traffic at cycle %0d", cyc);
    for (int i = 0; i < 60; i++)
      tr.send(tr.link_command(0));
    cycles(100);
    v = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0};
    mk = '{32'h0000_00FF, 32'h0, 32'h0, 32'h0};
    d = '{v[0], v[1], v[2], v[3], mk[0], mk[1], mk[2], mk[3]};
    cfg_packet(4'h0, 16'h120, d, 1);
    cfg_write(16'h013, 32'h4, 1);
    cfg_write(16'h010, 32'h1, 1);
    settle();
    for (int i = 0; i < 6; i++)
      tr.send(tr.header_packet(6, 0));
    settle();

    // A long gap in time forces a timestamp record
    $display("bench: timestamp jump at cycle %0d", cyc);
    ts_jump = 64'h18000;
    cycles(10);
    tr.send(tr.link_command(0));
    tr.send(tr.header_packet(5, 0));
    settle();
    ts_jump = 64'hFFF0;
    cycles(10);
    tr.send(tr.link_command(0));
    settle();

    // AND rules over every flag bit, in every state and both rule slots
    $display("bench: AND rule sweep at cycle %0d, %0d fires so far", cyc, own_pulses);
    and_rule_sweep();

    // Global trigger pulses of several cycles while traffic flows
    for (int i = 0; i < 3; i++)
      trig_in_schedule.push_back(cyc + 30 + i);
    trig_in_schedule.push_back(cyc + 90);
    for (int i = 0; i < 10; i++)
      tr.random_packet(60);
    finish();
  endtask

  // ---------------------------------------------------------------
  // Resets alone and together, swept over a transfer of the receive FIFO

  // Registers that a stale value would give away after a core reset
  task automatic stale_probe_setup();
    bit [31:0] v[4];
    bit [31:0] mk[4];
    v = '{default: 0};
    mk = '{default: 0};
    cfg_write(16'h000, 32'h1F);
    program_matcher(0, v, mk, 4'b0010);
    cfg_write(16'h010, 32'd1000);
    write_rule(0, 0, rule_word(16'h0001, 0, 0, 1));
    write_rule(1, 0, rule_word(16'h0, 1, 0, 0));
    write_rule(1, 1, rule_word(16'h0, 1, 0, 0));
    cfg_write(16'h030, 1);
    cfg_wait();
  endtask

  // Configuration offered during the reset, taken once it ends
  task automatic after_core_reset(int variant);
    bit [31:0] d[$];
    d = '{32'h1F};
    cfg_packet(4'h0, 16'h000, d);
    case (variant)
      1: cfg_write(16'h030, 1);
      2: begin
        write_rule(0, 0, rule_word(16'h1000, 0, 1, 1));
        write_rule(1, 0, rule_word(16'h0, 1, 0, 0));
        write_rule(1, 1, rule_word(16'h0, 1, 0, 0));
        cfg_write(16'h030, 1);
      end
      3: begin
        write_rule(0, 0, rule_word(16'h0001, 0, 0, 1));
        cfg_write(16'h030, 1);
      end
      default: ;
    endcase
  endtask

  task automatic reset_case(int kind, real phase_ns, int variant, int phase_step);
    int pulses;
    // Dense traffic: a marker pair ahead of every link command
    tx.marker_period = 1;
    for (int i = 0; i < 40; i++)
      tr.send(tr.link_command(0));

    // Global triggers every fourth cycle, which fills the record writer without overflow, so that the
    // loss events of a receive reset wait behind trigger records. Once an own trigger falls in the cycle
    // of a global one, a core reset comes a few cycles later, while their two records are being written.
    both_cyc = -1;
    for (int c = 20; c < 400; c += 4)
      trig_in_schedule.push_back(cyc + c);
    cycles(60 + $urandom_range(40));
    cfg_wait();
    if (kind != 0) begin
      for (int i = 0; i < 300 && both_cyc < 0; i++)
        cycles(1);
      if (both_cyc >= 0)
        cycles(variant + 2 * (phase_step % 3));
    end

    // Assert at the chosen phase of the receive clock, for the minimum length. Step off a core clock edge,
    // where the reset and the edge would race in the bench's own reset checks.
    @(posedge rx_clk);
    #(phase_ns);
    if ($realtime - core_edge_ns < 0.02 || core_edge_ns + period_ns / 2.0 - $realtime < 0.02)
      #0.05;
    trig_in_schedule.delete();
    if (kind != 0) begin
      req_in_reset = 1;
      core_reset_assert();
    end
    if (kind == 0)
      rx_reset_assert();
    else if (kind == 2)
      rx_rst_n = 0;
    tx.marker_period = 0;
    #24;
    if (kind != 0)
      after_core_reset(variant);
    #8;
    if (kind != 0)
      core_reset_release();
    if (kind != 1)
      rx_reset_release();
    req_in_reset = 0;

    // An access in the first cycle after the reset
    if (kind == 0)
      cfg_write(16'h013, $urandom_range(100));
    cycles(12);
    cfg_wait();
    pulses = own_pulses;
    train(4);

    // Length is 0 after a core reset until a header packet arrives
    if (kind != 0)
      tr.send(tr.payload(20, 0, 0));
    for (int i = 0; i < 4; i++)
      tr.random_packet(60);
    settle();

    // Registers at their reset values: only the counter limit probe fires, once
    if (kind != 0) begin
      if (own_pulses - pulses != ((variant == 2) ? 1 : 0))
        fail($sformatf("%0d fires after core reset with probe %0d", own_pulses - pulses, variant));
      stale_probe_setup();
    end
  endtask

  task automatic run_resets();
    int n;
    start(RATE_GEN1, 12);
    drain_policy = DRAIN_RANDOM;
    stale_probe_setup();
    train();
    n = 0;
    for (int k = 0; k < 12; k++)
      for (int kind = 0; kind < 3; kind++) begin
        $display("bench: reset kind %0d at phase %0d/12 of two receive clocks, cycle %0d", kind, k, cyc);
        reset_case(kind, 8.0 * k / 12.0 + 0.05, n % 4, k);
        n++;
      end
    tx.send_item('{kind: TI_RATE, n0: RATE_GEN2, default: 0});
    tr.set_rate(RATE_GEN2);
    settle();
    for (int k = 0; k < 6; k++)
      for (int kind = 0; kind < 3; kind++) begin
        $display("bench: Gen 2 reset kind %0d at phase %0d/6, cycle %0d", kind, k, cyc);
        reset_case(kind, 4.0 * k / 6.0 + 0.2, n % 4, k);
        n++;
      end
    finish();
  endtask

  // ---------------------------------------------------------------
  // Largest lane skew, receive gaps and SKP in both rates

  task automatic run_skew();
    int skew;
    int gaps;
    skew = -80;
    void'($value$plusargs("skew=%d", skew));
    start(RATE_GEN1, skew);
    tx.marker_period = 23;
    tx.skp_period = 9;
    rx_gap_random = 5;
    void'($value$plusargs("gaps=%d", rx_gap_random));
    capture_all();
    drain_policy = DRAIN_RANDOM;
    train();
    for (int i = 0; i < 120; i++) begin
      tr.random_packet(200);
      if (i % 16 == 0)
        tx.send_item('{kind: TI_SKP, n0: 2, n1: 2, default: 0});
      while (tx.pending.size() > 300)
        cycles(8);
    end
    settle();

    // Change the rate back and forth while packets flow, with a pause of rx_valid at the change
    gaps = rx_gap_random;
    rx_gap_random = 0;
    for (int n = 0; n < 4; n++) begin
      switch_gap = 1 + 2 * n;

      // A marker pair right ahead of the change, one lane of it still waiting in the merge
      tr.idle(2);
      tx.send_item('{kind: TI_MARKER, default: 0});
      tx.send_item('{kind: TI_RATE, n0: RATE_GEN2, default: 0});
      tr.set_rate(RATE_GEN2);
      settle();
      for (int i = 0; i < 3 + n % 5; i++)
        tr.random_packet(100);
      tx.send_item('{kind: TI_RATE, n0: RATE_GEN1, default: 0});
      tr.set_rate(RATE_GEN1);
      settle();
      for (int i = 0; i < 10; i++)
        tr.random_packet(100);
    end
    switch_gap = 0;
    rx_gap_random = gaps;
    tx.send_item('{kind: TI_RATE, n0: RATE_GEN2, default: 0});
    tr.set_rate(RATE_GEN2);
    settle();
    tx.skp_period = 31;
    for (int i = 0; i < 120; i++) begin
      tr.random_packet(200);
      while (tx.pending.size() > 300)
        cycles(8);
    end
    finish();
  endtask

  // ---------------------------------------------------------------
  // Trigger times of queue-full drops, and the merge on the first marker pair after a reset

  // Overflow records against the triggers missing from the trace: each record takes the next lost
  // triggers of each kind in time order, and its counts and first and last times must match them exactly
  task automatic check_lost_times();
    trace_checker reader;
    act_rec recs[$];
    act_rec overflows[$];
    int written[longint];
    longint lost[2][$];
    longint key;
    int next[2];
    int count;
    longint first;
    longint last;
    reader = new();
    foreach (segments[g])
      reader.parse(segments[g], recs);
    foreach (recs[i]) begin
      if (recs[i].rtype == REC_TRIGGER) begin
        key = (longint'(recs[i].word0[59:56]) << 56) | recs[i].word0[55:0];
        written[key]++;
      end
      if (recs[i].rtype == REC_OVERFLOW)
        overflows.push_back(recs[i]);
    end

    // Lost triggers of each kind, in time order
    foreach (triggers[t]) begin
      key = (longint'(triggers[t].kind) << 56) | triggers[t].time56;
      if (written.exists(key) && written[key] > 0)
        written[key]--;
      else if (triggers[t].kind == 1 || triggers[t].kind == 2)
        lost[triggers[t].kind - 1].push_back(triggers[t].time56);
    end
    foreach (lost[kind])
      lost[kind].sort();

    next = '{0, 0};
    foreach (overflows[o]) begin
      if (overflows[o].more.size() != 4) begin
        fail($sformatf("overflow record %0d cut short", o));
        continue;
      end
      for (int kind = 0; kind < 2; kind++) begin
        count = (kind == 0) ? overflows[o].word0[47:40] : overflows[o].word0[55:48];
        first = overflows[o].more[2 * kind][55:0];
        last = overflows[o].more[2 * kind + 1][55:0];
        if (overflows[o].more[2 * kind][59:56] != 2 * kind + 1 || overflows[o].more[2 * kind + 1][59:56] != 2 * kind + 2)
          fail($sformatf("overflow record %0d: words %016x and %016x out of place", o, overflows[o].more[2 * kind], overflows[o].more[2 * kind + 1]));
        if (count == 0) begin
          if (first != 0 || last != 0)
            fail($sformatf("overflow record %0d: no trigger of kind %0d lost, times %0d and %0d", o, kind + 1, first, last));
        end else if (next[kind] + count > lost[kind].size()) begin
          fail($sformatf("overflow record %0d: %0d triggers of kind %0d lost, %0d missing from the trace", o, count, kind + 1, lost[kind].size() - next[kind]));
          next[kind] = lost[kind].size();
        end else begin
          if (first != lost[kind][next[kind]])
            fail($sformatf("overflow record %0d: first lost trigger of kind %0d at %0d, record says %0d", o, kind + 1, lost[kind][next[kind]], first));
          if (last != lost[kind][next[kind] + count - 1])
            fail($sformatf("overflow record %0d: last lost trigger of kind %0d at %0d, record says %0d", o, kind + 1, lost[kind][next[kind] + count - 1], last));
          next[kind] += count;
        end
      end
    end
    for (int kind = 0; kind < 2; kind++)
      if (next[kind] != lost[kind].size())
        fail($sformatf("%0d triggers of kind %0d missing from the trace, %0d counted in overflow records", lost[kind].size(), kind + 1, next[kind]));
    $display("bench: %0d overflow records, %0d own and %0d global triggers lost, first and last times checked", overflows.size(), lost[0].size(), lost[1].size());
  endtask

  // Gen 1: own triggers on the header and the first payload dwords, and trig_in pulses in the first segment,
  // overfill the queue of events and triggers. Each round moves the pulses against the evaluations.
  task automatic run_lost_trigger_times();
    sdw_t payload_dwords[$];
    int sid;
    int limit;
    int spacing;
    int pulses;
    overflow_required = 1;
    start(RATE_GEN1, 16);
    capture_all();
    drain_policy = DRAIN_FULL;

    // Fire and count each evaluation until counter 0 reaches its limit, then rest in state 1
    clear_rules();
    write_rule(0, 0, rule_word(16'h1000, 0, 1, 0));
    write_rule(0, 1, rule_word(16'h0000, 0, 0, 1, 2'd1));
    cfg_wait();
    train();
    for (int round = 0; round < 12; round++) begin
      limit = 16 + round % 5;
      spacing = 2 + round % 3;
      pulses = 30 / spacing;
      $display("bench: %0d fires, %0d trig_in pulses %0d cycles apart, cycle %0d", limit, pulses, spacing, cyc);
      cfg_write(16'h010, limit);
      cfg_write(16'h030, 1);
      cfg_wait();

      payload_dwords = tr.payload(200, 0, 0);
      sid = tx.log.size();
      tr.send(tr.header_packet(200, 0));
      tr.send(payload_dwords);
      tr.send(tr.link_command(0));
      wait_sent(sid, payload_dwords[1].data, sid);
      for (int i = 0; i < pulses; i++)
        trig_in_schedule.push_back(cyc + TAKE_IN + round % 4 + spacing * i);
      settle();
    end
    finish();
  endtask

  // Gen 1 with lane 0 60 bits later: one marker pair after each reset, so the merge can start only on it.
  // Lane 1's marker waits at the merge while lane 0 still hunts, and must pair with lane 0's marker.
  task automatic run_merge_first_pair();
    int delays[$];
    string reset_name;
    delays = '{0, 37, 11, 83, 5, 59, 23, 101, 47, 17};
    no_overflow_expected = 1;
    start(RATE_GEN1, -60);
    tx.train_markers = 1;
    capture_all();
    drain_policy = DRAIN_FULL;
    train();
    link_commands(10);
    settle();
    foreach (delays[i]) begin
      reset_name = (i % 2 == 0) ? "receive" : "core";
      $display("bench: %s reset, training %0d cycles after it, cycle %0d", reset_name, delays[i], cyc);
      @(posedge rx_clk);
      #1;
      if (i % 2 == 0) begin
        rx_reset_assert();
        repeat (8) @(posedge rx_clk);
        rx_reset_release();
      end else begin
        core_reset_assert();
        cfg_packet(4'h0, 16'h000, '{32'h1F});
        #32;
        core_reset_release();
      end
      cycles(delays[i]);
      tx.start_training(2'b11, 6);
      link_commands(10);
      settle();
    end
    finish();
  endtask

  // Bench state of one test, cleared ahead of the next test of a run
  task automatic clear_bench_state();
    ts_jump = 0;
    cfg_q.delete();
    enable_now = 0;
    drain_policy = DRAIN_HOLD;
    rows_done = 0;
    rows_requested = 0;
    req_cyc.delete();
    req_last = 0;
    segments.delete();
    seg_cut.delete();
    busy_tracking = 0;
    busy_requests = 0;
    req_in_reset = 0;
    no_overflow_expected = 0;
    overflow_required = 0;
    latency_spread = -1;
    keep_from = -1;
    rb_busy = 0;
    triggers.delete();
    trig_seg.delete();
    own_pulses = 0;
    loopback = 0;
    trig_in_schedule.delete();
    recent_globals.delete();
    rx_gap_random = 0;
    matchers = 6;
    switch_gap = 0;
    switch_gap_left = 0;
    com_headers.delete();
    com_payloads.delete();
    long_segments = 0;
    droppable_segment = -1;
    resume_segment = -1;
    burst_pulses = 0;
    round_from.delete();
    spaced_from.delete();
    stop_cycles = 0;
    stopped_until = 0;

    // Assert the next power-up reset away from a core clock edge, as at time 0
    cycles(8);
    #0.1;
  endtask

  function automatic void split_tests(string list, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Run each listed test in turn, each from its own power-up reset and checked by its own finish
  task automatic run_selected();
    string names[$];
    split_tests(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        clear_bench_state();
      test_name = names[i];
      if (names.size() > 1)
        $display("bench: test %s at cycle %0d", test_name, cyc);
      run_test();
    end
    $display("FIGURE cycles %0d", run_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "gen1": run_gen1();
      "errors": run_errors();
      "flood": run_flood();
      "overflow": run_overflow();
      "config": run_config();
      "resets": run_resets();
      "skew": run_skew();
      "stress": run_stress();
      "gen1_trigger_rate": run_gen1_trigger_rate();
      "gen2_trigger_limit": run_gen2_trigger_limit();
      "gen2_com": run_gen2_com();
      "merge_start": run_merge_start();
      "merge_relock": run_merge_relock();
      "merge_pairing": run_merge_pairing();
      "merge_restart": run_merge_restart();
      "invalid_header_com": run_invalid_header_com();
      "stop_of_beats": run_stop_of_beats();
      "overflow_order": run_overflow_order();
      "queue_drop": run_queue_drop();
      "gen1_queue_drop": run_gen1_queue_drop();
      "queue_drop_triggers": run_queue_drop_triggers();
      "config_address_end": run_config_address_end();
      "lost_trigger_times": run_lost_trigger_times();
      "merge_first_pair": run_merge_first_pair();
      default: fail("unknown test");
    endcase
  endtask

  // ---------------------------------------------------------------
  // Run selection and watchdog

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    test_errors_from = 0;
    test_cycles_from = 0;
    run_cycles = 0;
    watchdog_from = 0;
    cyc = 0;
    ts = 64'hA500_0123_4567_0000 + {$urandom_range(255), 8'h00};
    ts_jump = 0;
    cfg_valid = 0;
    cfg_data = 0;
    cfg_last = 0;
    cfg_accepted = 0;
    core_release_cyc = 0;
    drain_req = 0;
    drain_policy = DRAIN_HOLD;
    rows_done = 0;
    rows_requested = 0;
    req_last = 0;
    last_share_req = 0;
    rb_in = 0;
    rb_in_valid = 0;
    rb_busy = 0;
    rb_checked = 0;
    trig_in = 0;
    loopback = 0;
    own_pulses = 0;
    scan_en = 0;
    scan_in = 0;
    rx_valid = 0;
    rx_lane0 = 0;
    rx_lane1 = 0;
    rx_rate = 0;
    rx_gap_random = 0;
    matchers = 6;
    switch_gap = 0;
    switch_gap_left = 0;
    rx_phase = 0;
    rx_beats = 0;
    stop_cycles = 0;
    stopped_until = 0;
    enable_now = 0;
    busy_tracking = 0;
    busy_requests = 0;
    core_assert_cyc = 0;
    req_in_reset = 0;
    no_overflow_expected = 0;
    overflow_required = 0;
    long_segments = 0;
    burst_pulses = 0;
    $display("bench: run %s, core clock %0.3f ns, seed %0d", test_name, period_ns, seed);

    // Start with the resets released, so that the power-up reset asserts them with an edge. Gate models of
    // flops with an asynchronous clear react to that edge only.
    core_rst_n = 1;
    rx_rst_n = 1;
    #0.1;
    run_selected();
  end

  // Watchdog, restarted by each power-up reset
  initial begin
    forever begin
      #1us;
      if ($realtime - watchdog_from > 400us) begin
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $time);
        $finish;
      end
    end
  end

endmodule
