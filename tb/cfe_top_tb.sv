// Capture front end top testbench

`timescale 1ns/1ps

module cfe_top_tb;

  import cfe_model_pkg::*;
  import cfe_stim_pkg::*;
  import cfe_trace_pkg::*;

  localparam int PARTS = 8;
  localparam int MATCHER_COUNT = 8;
  localparam longint LAT_HI = 96;
  localparam real RX_PERIOD_NS = 4.0;
  localparam real RESET_NS = 32.0;
  localparam real DRIVE_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 29;

  localparam int FEED_NONE = 0;
  localparam int FEED_MIX = 1;
  localparam int FEED_FLOOD = 2;

  // Trigger patterns: the first dword of a header packet
  localparam bit [31:0] MAGIC = 32'hC0DE_0000;
  localparam bit [31:0] MAGIC_ALL = 32'hA11A_5EED;

  // Beats granted while trace_ready was 0 leave in the order they were granted, so the strict
  // rotation is checked only after these many cycles of trace_ready at 1
  localparam int ROTATION_AFTER = 32;

  // Longest time from a trigger to the trace beat that holds its record, in the triggers run
  localparam int TRIGGER_TO_TRACE = 48;

  // ---------------------------------------------------------------
  // One receive link and what the trace returned for it

  class link_ctx;
    int        id;
    int        rate;
    int        skew;
    lane_tx    tx;
    traffic    tr;
    lane_tx    decoy;
    bit        on;
    bit        hold;
    bit        restarting;
    int        restart_wait;
    longint    stop_bit;
    bit        decoy_on;
    bit        odd;
    int        feed;
    int        step;
    bit [31:0] ctrl;
    longint    ctrl_cyc[$];
    bit [31:0] ctrl_val[$];
    bit [63:0] segs[$][$];
    longint    row_cyc[$][$];
    longint    rows;

    function new(int n, int r, int s);
      id = n;
      rate = r;
      skew = s;
      tx = new(r, s);
      tx.marker_period = 300;
      tx.skp_period = 60;
      tx.train_sync_blocks = 138 + (s < 0 ? -s : s);
      tr = new(tx);
      on = 0;
      hold = 0;
      restarting = 0;
      restart_wait = 0;
      stop_bit = 0;
      decoy_on = 0;
      odd = 0;
      feed = FEED_NONE;
      step = 2 * n;
      ctrl = 0;
      rows = 0;
      segs.push_back('{});
      row_cyc.push_back('{});
    endfunction

    // A stream of link commands for beats that a reset must ignore
    function void make_decoy();
      traffic t;
      decoy = new(rate, 0);
      decoy.train_sync_blocks = 4;
      decoy.start_training(2'b11, 0);
      t = new(decoy);
      for (int i = 0; i < 64; i++)
        t.send(t.link_command(0));
    endfunction

    // Gen 2 runs at full rate, Gen 1 in every other cycle
    function bit beat_due();
      if (!on && !decoy_on)
        return 0;
      if (rate == RATE_GEN2)
        return 1;
      odd = !odd;
      return odd;
    endfunction

    // Keep the link busy: a fixed round of link commands, headers and data packets, so that
    // every link fills its banks at nearly the same rate
    function void top_up();
      if (feed == FEED_NONE || tx.pending.size() > 40)
        return;
      if (feed == FEED_FLOOD) begin
        for (int i = 0; i < 8; i++)
          tr.send(tr.link_command(0));
        return;
      end
      case (step % 6)
        0: begin
          for (int i = 0; i < 16; i++)
            tr.send(tr.link_command(0));
        end
        1: begin
          for (int i = 0; i < 4; i++)
            tr.send(tr.header_packet($urandom_range(1023), 0));
        end
        2, 4: tr.data_packet(1024);
        3: tr.data_packet(100 + $urandom_range(60));
        default: tr.data_packet(1024);
      endcase
      step++;
    endfunction

    // Value of CTRL at a bench cycle, as configured
    function bit [31:0] ctrl_at(longint c);
      bit [31:0] v;
      v = 0;
      foreach (ctrl_cyc[i])
        if (ctrl_cyc[i] <= c)
          v = ctrl_val[i];
      return v;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Ports

  real          period_ns;
  string        test;
  logic         core_clk;
  logic         core_rst_n;
  logic         rx_clk [PARTS];
  logic         rx_rst_n [PARTS];
  logic [39:0]  rx_lane0 [PARTS];
  logic [39:0]  rx_lane1 [PARTS];
  logic         rx_valid [PARTS];
  logic         rx_rate [PARTS];
  logic         cfg_valid;
  logic         cfg_ready;
  logic [31:0]  cfg_data;
  logic         cfg_last;
  logic         trace_valid;
  logic         trace_ready;
  logic [255:0] trace_data;
  logic [2:0]   trace_source;
  logic [255:0] rb0_in;
  logic         rb0_in_valid;
  logic [255:0] rb0_out;
  logic         rb0_out_valid;
  logic [255:0] rb1_in;
  logic         rb1_in_valid;
  logic [255:0] rb1_out;
  logic         rb1_out_valid;
  logic         xtrig_out;
  logic         scan_en;
  logic [113:0] scan_in;
  logic [113:0] scan_out;

  cfe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx0_lane0     (rx_lane0[0]),
    .rx0_lane1     (rx_lane1[0]),
    .rx0_valid     (rx_valid[0]),
    .rx0_rate      (rx_rate[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx1_lane0     (rx_lane0[1]),
    .rx1_lane1     (rx_lane1[1]),
    .rx1_valid     (rx_valid[1]),
    .rx1_rate      (rx_rate[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx2_lane0     (rx_lane0[2]),
    .rx2_lane1     (rx_lane1[2]),
    .rx2_valid     (rx_valid[2]),
    .rx2_rate      (rx_rate[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx3_lane0     (rx_lane0[3]),
    .rx3_lane1     (rx_lane1[3]),
    .rx3_valid     (rx_valid[3]),
    .rx3_rate      (rx_rate[3]),
    .rx4_clk       (rx_clk[4]),
    .rx4_rst_n     (rx_rst_n[4]),
    .rx4_lane0     (rx_lane0[4]),
    .rx4_lane1     (rx_lane1[4]),
    .rx4_valid     (rx_valid[4]),
    .rx4_rate      (rx_rate[4]),
    .rx5_clk       (rx_clk[5]),
    .rx5_rst_n     (rx_rst_n[5]),
    .rx5_lane0     (rx_lane0[5]),
    .rx5_lane1     (rx_lane1[5]),
    .rx5_valid     (rx_valid[5]),
    .rx5_rate      (rx_rate[5]),
    .rx6_clk       (rx_clk[6]),
    .rx6_rst_n     (rx_rst_n[6]),
    .rx6_lane0     (rx_lane0[6]),
    .rx6_lane1     (rx_lane1[6]),
    .rx6_valid     (rx_valid[6]),
    .rx6_rate      (rx_rate[6]),
    .rx7_clk       (rx_clk[7]),
    .rx7_rst_n     (rx_rst_n[7]),
    .rx7_lane0     (rx_lane0[7]),
    .rx7_lane1     (rx_lane1[7]),
    .rx7_valid     (rx_valid[7]),
    .rx7_rate      (rx_rate[7]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_data    (trace_data),
    .trace_source  (trace_source),
    .rb0_in        (rb0_in),
    .rb0_in_valid  (rb0_in_valid),
    .rb0_out       (rb0_out),
    .rb0_out_valid (rb0_out_valid),
    .rb1_in        (rb1_in),
    .rb1_in_valid  (rb1_in_valid),
    .rb1_out       (rb1_out),
    .rb1_out_valid (rb1_out_valid),
    .xtrig_out     (xtrig_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench state

  link_ctx      link [PARTS];
  int           errors;
  longint       cyc;
  int           seg;
  longint       release_cyc[$];
  longint       reset_cyc[$];
  longint       xtrig_cyc[$];
  longint       mask_cyc[$];
  bit [7:0]     mask_val[$];

  // Trace handshake
  bit           ready_random;
  int           ready_pct;
  bit           prev_stall;
  logic [255:0] prev_data;
  logic [2:0]   prev_source;
  longint       beats_total;
  longint       busy_from;
  longint       busy_to;
  real          busy_from_ns;
  real          busy_to_ns;
  longint       busy_beats;
  bit           check_rotation;
  bit           check_busy;
  int           last_source;
  longint       rotation_beats;
  bit           ready_toggle;
  bit           check_rate;
  longint       rate_cycles;
  longint       rate_beats;
  int           ready_drops;
  bit [63:0]    trace_sig [PARTS];

  // Scan inputs
  bit           scan_random;
  bit [63:0]    scan_state;

  // Readback
  bit           rb_busy;
  bit           rb_started;
  logic [256:0] rb0_hist[$];
  logic [256:0] rb1_hist[$];
  longint       rb_driven;
  longint       rb_checked;

  // Configuration router model
  bit           router_discard;
  bit           router_open;
  bit [31:0]    router_header;
  bit [31:0]    router_words[$];
  longint       cfg_accepted;
  longint       ready_since;

  // Results
  longint       total_expected;
  longint       total_exact;
  longint       latency_max;
  int           overflow_total;
  bit           check_promptness;
  bit [7:0]     own_from_pulses;
  int           all_fire_cycles;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
  endfunction

  // ---------------------------------------------------------------
  // Clocks

  // The triggers run keeps the receive clocks within a few picoseconds of each other, so that
  // identical streams meet the core clock alike and all eight sequencers can fire in one cycle.
  function automatic real rx_phase(int n);
    if (test == "triggers")
      return 0.3 + 0.001 * n;
    return 0.3 + 0.47 * n;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < PARTS; n++) begin : g_rx
    initial begin
      rx_clk[n] = 0;
      #(0.0);
      #(rx_phase(n));
      forever #(RX_PERIOD_NS / 2.0) rx_clk[n] = ~rx_clk[n];
    end

    // Drive one beat per due cycle, random bits otherwise
    always @(posedge rx_clk[n]) begin
      bit [39:0] b0;
      bit [39:0] b1;
      int r;
      #(DRIVE_NS);
      if (link[n] != null && link[n].restarting) begin
        if (link[n].restart_wait == 0) begin
          link[n].tx.start_training(2'b11, link[n].rate == RATE_GEN1 ? 4 : 0);
          link[n].on = 1;
          link[n].restarting = 0;
        end else begin
          link[n].restart_wait--;
        end
      end
      if (link[n] != null && link[n].beat_due()) begin
        if (link[n].on) begin
          link[n].top_up();
          r = link[n].tx.next_beat(b0, b1, cyc);
          link[n].rate = r;

          // Stop the beats after the one that holds the given bit of lane 0
          if (link[n].stop_bit > 0 && link[n].tx.sent_bits[0] >= link[n].stop_bit) begin
            link[n].on = 0;
            link[n].stop_bit = 0;
          end
        end else begin
          r = link[n].decoy.next_beat(b0, b1, cyc);
        end
        rx_lane0[n] = b0;
        rx_lane1[n] = b1;
        rx_rate[n] = r[0];
        rx_valid[n] = 1'b1;
      end else begin
        rx_lane0[n] = 40'({$urandom, $urandom});
        rx_lane1[n] = 40'({$urandom, $urandom});
        rx_valid[n] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Core side monitors

  function automatic void take_beat(int source, logic [255:0] data);
    for (int b = 0; b < 4; b++)
      link[source].segs[seg].push_back(data[64*b +: 64]);
    link[source].row_cyc[seg].push_back(cyc);
    link[source].rows++;
    beats_total++;
    trace_sig[source] = {trace_sig[source][62:0], trace_sig[source][63]} ^ data[63:0] ^ data[127:64] ^ data[191:128] ^ data[255:192];
  endfunction

  function automatic void router_accept(bit [31:0] word, bit last);
    cfg_accepted++;
    if (router_discard) begin
      if (last)
        router_discard = 0;
      return;
    end
    if (!router_open) begin
      router_header = word;
      router_words.delete();
      router_open = 1;
    end else begin
      router_words.push_back(word);
    end
    if (last) begin
      router_open = 0;
      apply_packet(router_header, router_words);
    end
  endfunction

  // Register writes of one whole packet, as the predictor sees them
  function automatic void apply_packet(bit [31:0] header, bit [31:0] words[$]);
    int target;
    bit [15:0] addr;
    target = int'(header[31:28]);
    foreach (words[k]) begin
      // Addresses past 0xFFFF do not wrap
      if (int'(header[15:0]) + k > 16'hFFFF)
        break;
      addr = header[15:0] + k[15:0];
      if (target < PARTS) begin
        part_write(target, addr, words[k]);
      end else if (target == 8) begin
        for (int n = 0; n < PARTS; n++)
          part_write(n, addr, words[k]);
      end else if (target == 9) begin
        if (addr == 16'h000) begin
          mask_cyc.push_back(cyc);
          mask_val.push_back(words[k][7:0]);
        end
      end
    end
  endfunction

  function automatic void part_write(int n, bit [15:0] addr, bit [31:0] data);
    tl_t t;
    t = '{kind: TL_CFG, addr: addr, data: data, default: 0};
    link[n].tx.timeline.push_back(t);
    if (addr == 16'h000) begin
      link[n].ctrl = data;
      link[n].ctrl_cyc.push_back(cyc);
      link[n].ctrl_val.push_back(data);
    end
  endfunction

  always @(posedge core_clk) begin
    logic [256:0] expect0;
    logic [256:0] expect1;
    bit beat;

    // Reset forces trace_valid and cfg_ready low
    if (!core_rst_n && trace_valid !== 1'b0)
      fail("trace_valid is not 0 during core reset");
    if (!core_rst_n && cfg_ready !== 1'b0)
      fail("cfg_ready is not 0 during core reset");

    // A stalled beat holds until it is taken
    if (prev_stall && core_rst_n) begin
      if (trace_valid !== 1'b1)
        fail("trace_valid fell while its beat was not taken");
      else if (trace_data !== prev_data || trace_source !== prev_source)
        fail($sformatf("stalled beat changed, source %0d to %0d", prev_source, trace_source));
    end
    prev_stall = core_rst_n && trace_valid === 1'b1 && trace_ready !== 1'b1;
    prev_data = trace_data;
    prev_source = trace_source;
    beat = core_rst_n && trace_valid === 1'b1 && trace_ready === 1'b1;
    if (beat)
      take_beat(int'(trace_source), trace_data);
    if (cyc >= busy_from && cyc < busy_to && beat)
      busy_beats++;

    // One beat per cycle, in turn, while every partition has rows
    if (check_busy && !beat)
      fail("no trace beat in a cycle in which every partition has rows and trace_ready is 1");
    if (check_rotation && beat) begin
      if (last_source >= 0 && int'(trace_source) != (last_source + 1) % PARTS)
        fail($sformatf("trace beat from partition %0d follows partition %0d", trace_source, last_source));
      rotation_beats++;
    end
    if (beat)
      last_source = int'(trace_source);

    // Beat rate while trace_ready is 1 and every partition has rows
    if (check_rate && core_rst_n && trace_ready === 1'b1) begin
      rate_cycles++;
      if (beat)
        rate_beats++;
      else
        fail("no trace beat in a cycle with trace_ready at 1 while every partition has rows");
    end

    // Global trigger pulses
    if (core_rst_n && xtrig_out === 1'b1)
      xtrig_cyc.push_back(cyc);

    // Configuration words taken, with ready held outside reset
    if (core_rst_n && cfg_valid && cfg_ready === 1'b1)
      router_accept(cfg_data, cfg_last);
    if (!core_rst_n)
      ready_since = -1;
    else if (cfg_ready === 1'b1 && ready_since < 0)
      ready_since = cyc;
    else if (ready_since >= 0 && cfg_ready !== 1'b1)
      fail("cfg_ready fell outside reset");

    // Readback buses repeat their inputs eight cycles later
    if (rb_driven >= 9) begin
      expect0 = rb0_hist.pop_front();
      expect1 = rb1_hist.pop_front();
      if ({rb0_out_valid, rb0_out} !== expect0)
        fail($sformatf("rb0_out is %0d/%h, expected %0d/%h", rb0_out_valid, rb0_out[31:0], expect0[256], expect0[31:0]));
      if ({rb1_out_valid, rb1_out} !== expect1)
        fail($sformatf("rb1_out is %0d/%h, expected %0d/%h", rb1_out_valid, rb1_out[31:0], expect1[256], expect1[31:0]));
      rb_checked++;
    end
    cyc++;

    // Drive the next cycle's inputs shortly after the edge
    #(DRIVE_NS);
    drive_readback();
    if (ready_random)
      trace_ready = ($urandom_range(99) < ready_pct);
    if (ready_toggle)
      trace_ready = !trace_ready;
    if (scan_random)
      scan_in = 114'({scan_word(), scan_word()});
  end

  // Draw scan inputs from a shift register of their own, since $random with a seed moves the
  // $urandom sequence in Verilator and the stimulus would then differ from the workload run
  function automatic bit [63:0] scan_word();
    scan_state ^= scan_state << 13;
    scan_state ^= scan_state >> 7;
    scan_state ^= scan_state << 17;
    return scan_state;
  endfunction

  // Stalled beats hold valid, data and source into the next cycle
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   trace_valid === 1'b1 && trace_ready !== 1'b1 |=>
                   trace_valid === 1'b1 && trace_data === $past(trace_data) && trace_source === $past(trace_source))
    else fail("trace stream protocol: a beat offered with trace_ready at 0 did not hold into the next cycle");

  task automatic drive_readback();
    logic [255:0] d0;
    logic [255:0] d1;
    logic v0;
    logic v1;
    for (int i = 0; i < 8; i++) begin
      d0[32*i +: 32] = $urandom;
      d1[32*i +: 32] = $urandom;
    end
    v0 = rb_started && (rb_busy || $urandom_range(1) == 1);
    v1 = rb_started && (rb_busy || $urandom_range(1) == 1);
    rb0_in = d0;
    rb1_in = d1;
    rb0_in_valid = v0;
    rb1_in_valid = v1;
    rb0_hist.push_back({v0, d0});
    rb1_hist.push_back({v1, d1});
    rb_driven++;
  endtask

  // ---------------------------------------------------------------
  // Stimulus helpers

  // Step to just after a core clock edge, where the bench drives its inputs
  task automatic tick();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic cycles(int n);
    repeat (n) tick();
  endtask

  // Offer one packet at one word per cycle
  task automatic cfg_send(bit [31:0] words[$]);
    bit taken;
    foreach (words[i]) begin
      cfg_valid = 1'b1;
      cfg_data = words[i];
      cfg_last = (i == words.size() - 1);
      taken = 0;
      while (!taken) begin
        @(posedge core_clk);
        taken = core_rst_n && cfg_ready === 1'b1;
        #(DRIVE_NS);
      end
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  function automatic bit [31:0] cfg_header(int target, bit [15:0] addr);
    return {target[3:0], 12'h000, addr};
  endfunction

  task automatic cfg_write(int target, bit [15:0] addr, bit [31:0] data[$]);
    bit [31:0] w[$];
    w.push_back(cfg_header(target, addr));
    foreach (data[i])
      w.push_back(data[i]);
    cfg_send(w);
  endtask

  task automatic cfg_noop();
    cfg_send('{32'hF000_0000});
  endtask

  // Matcher m sees the value in the first dword of a header packet
  task automatic setup_matcher(int target, int m, bit [31:0] value);
    cfg_write(target, 16'(16'h100 + 16 * m), '{value, 32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h5});
  endtask

  // Rule 0 of state 0 fires on matcher 0 or 1 and stays in state 0
  task automatic setup_trigger(int target, bit [31:0] value);
    setup_matcher(target, 0, value);
    cfg_write(target, 16'h020, '{32'h0011_0003});
    cfg_write(target, 16'h030, '{32'h1});
  endtask

  function automatic sdw_q_t magic_header(link_ctx l, bit [31:0] value);
    bit [7:0] hdr[12];
    foreach (hdr[i])
      hdr[i] = 8'($urandom_range(255));
    hdr[0] = value[7:0];
    hdr[1] = value[15:8];
    hdr[2] = value[23:16];
    hdr[3] = value[31:24];
    hdr[6] = 0;
    hdr[7] = 0;
    return l.tr.pb.header_packet(hdr, make_lcw(11'h155), 0);
  endfunction

  // The same packet on every link
  task automatic send_all(sdw_q_t q);
    for (int n = 0; n < PARTS; n++)
      link[n].tx.send(q);
  endtask

  task automatic idle_all(int dwords);
    for (int n = 0; n < PARTS; n++)
      link[n].tr.idle(dwords);
  endtask

  // A few packets of every class on every link
  task automatic traffic_all(int rounds);
    for (int n = 0; n < PARTS; n++)
      for (int r = 0; r < rounds; r++) begin
        link[n].tr.send(link[n].tr.link_command(0));
        link[n].tr.send(link[n].tr.header_packet(40, 0));
        link[n].tr.data_packet(70 + 8 * r);
        link[n].tr.send(link[n].tr.link_command(0));
      end
  endtask

  task automatic power_up();
    core_rst_n = 0;
    for (int n = 0; n < PARTS; n++)
      rx_rst_n[n] = 0;
    cfg_valid = 0;
    cfg_last = 0;
    cfg_data = 0;
    trace_ready = 0;
    scan_en = 0;
    scan_in = 0;
    router_discard = 1;
    router_open = 0;
    ready_since = -1;
    #(RESET_NS + 8.0);
    for (int n = 0; n < PARTS; n++)
      rx_rst_n[n] = 1;
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1;
    release_cyc.push_back(cyc);
    mask_cyc.push_back(cyc);
    mask_val.push_back(8'hFF);
    cycles(2);
  endtask

  // Train every link that is switched off or idle after a reset
  task automatic start_links();
    for (int n = 0; n < PARTS; n++)
      if (!link[n].on || link[n].hold) begin
        // Lead Gen 1 training with idle units, since a comma with no code group ahead of it never locks
        link[n].tx.start_training(2'b11, link[n].rate == RATE_GEN1 ? 4 : 0);
        link[n].on = 1;
        link[n].hold = 0;
      end
  endtask

  // Wait until every link has sent its training sequence
  task automatic wait_trained();
    bit done;
    done = 0;
    while (!done) begin
      done = 1;
      for (int n = 0; n < PARTS; n++)
        if (link[n].restarting || (link[n].on && !(link[n].tx.locked[0] && link[n].tx.locked[1])))
          done = 0;
      cycles(8);
    end
  endtask

  function automatic bit links_drained();
    for (int n = 0; n < PARTS; n++)
      if (link[n].on && (link[n].feed != FEED_NONE || !link[n].tx.drained()))
        return 0;
    return 1;
  endfunction

  // Wait until the links have sent what they hold and the pipeline has written it
  task automatic quiesce();
    while (!links_drained())
      cycles(8);
    cycles(int'(LAT_HI) + 80);
  endtask

  // Wait until the trace has been quiet for a while
  task automatic settle(int quiet);
    longint last;
    quiesce();
    last = beats_total;
    forever begin
      cycles(quiet);
      if (beats_total == last)
        break;
      last = beats_total;
    end
  endtask

  // Core reset of the given length in core cycles, asserted between edges. Every link offers
  // link commands while the reset is asserted, which must all be ignored.
  task automatic core_reset_pulse(int length, bit with_rx);
    #(0.37);
    core_rst_n = 0;
    if (with_rx)
      for (int n = 0; n < PARTS; n++)
        rx_rst_n[n] = 0;
    note_core_reset(with_rx);
    for (int n = 0; n < PARTS; n++) begin
      link[n].make_decoy();
      link[n].decoy_on = 1;
    end
    #(length * period_ns - RX_PERIOD_NS);
    for (int n = 0; n < PARTS; n++)
      link[n].decoy_on = 0;
    #(RX_PERIOD_NS);
    core_rst_n = 1;
    if (with_rx)
      for (int n = 0; n < PARTS; n++)
        rx_rst_n[n] = 1;
    release_cyc.push_back(cyc);

    // Gen 1 links send idle from the first cycle after the reset and train once configured
    for (int n = 0; n < PARTS; n++)
      if (link[n].rate == RATE_GEN1) begin
        link[n].on = 1;
        link[n].hold = 1;
      end
  endtask

  // Receive reset of one partition at the minimum length, link commands offered inside it
  task automatic rx_reset_pulse(int n);
    @(posedge rx_clk[n]);
    #(0.9);
    rx_rst_n[n] = 0;
    note_rx_reset(n);
    link[n].make_decoy();
    link[n].decoy_on = 1;
    #(RESET_NS - RX_PERIOD_NS);
    link[n].decoy_on = 0;
    #(RX_PERIOD_NS);
    rx_rst_n[n] = 1;
    restart_link(n);
  endtask

  // Gen 1 trains again from the first cycle after the reset. Gen 2 waits a few beats first,
  // because beats dropped while the reset is released would move the block boundary.
  function automatic void restart_link(int n);
    link[n].restart_wait = (link[n].rate == RATE_GEN2) ? 12 : 0;
    link[n].restarting = 1;
  endfunction

  // What a core reset does to the bench's view: a new trace segment, links to retrain
  function automatic void note_core_reset(bit with_rx);
    tl_t t;
    reset_cyc.push_back(cyc);
    seg++;
    router_discard = 1;
    router_open = 0;
    mask_cyc.push_back(cyc);
    mask_val.push_back(8'hFF);
    for (int n = 0; n < PARTS; n++) begin
      link[n].segs.push_back('{});
      link[n].row_cyc.push_back('{});
      t = '{kind: TL_CORE_RESET, default: 0};
      link[n].tx.timeline.push_back(t);
      link[n].ctrl = 0;
      link[n].ctrl_cyc.push_back(cyc);
      link[n].ctrl_val.push_back(0);
      link[n].tx.link_reset();
      link[n].on = 0;
    end
  endfunction

  // Receive reset of one partition: the packet in flight ends, both lanes leave LOCKED
  function automatic void note_rx_reset(int n);
    tl_t t;
    t = '{kind: TL_ZONE_T, t_lo: cyc, t_hi: cyc + 1, default: 0};
    link[n].tx.timeline.push_back(t);
    t = '{kind: TL_STOP, default: 0};
    link[n].tx.timeline.push_back(t);
    for (int l = 0; l < 2; l++) begin
      t = '{kind: TL_LANE_EV, code: (l == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, t_lo: cyc, t_hi: cyc + 64, default: 0};
      link[n].tx.timeline.push_back(t);
    end
    link[n].tx.link_reset();
    link[n].on = 0;
  endfunction

  // ---------------------------------------------------------------
  // Checking

  // Time stamp of a bench cycle: each segment's offset from its first global pulse
  longint ts_offset[$];

  function automatic int seg_of(longint c);
    int g;
    g = 0;
    while (g + 1 < release_cyc.size() && reset_cyc[g] <= c)
      g++;
    return g;
  endfunction

  function automatic longint to_ts(longint c);
    return c + ts_offset[seg_of(c)];
  endfunction

  function automatic longint to_cyc(longint t, int g);
    return t - ts_offset[g];
  endfunction

  function automatic bit in_reset(longint c);
    foreach (reset_cyc[i])
      if (c >= reset_cyc[i] && c <= release_cyc[i + 1] + 8)
        return 1;
    return 0;
  endfunction

  function automatic bit [7:0] mask_at(longint c);
    bit [7:0] v;
    v = 8'hFF;
    foreach (mask_cyc[i])
      if (mask_cyc[i] <= c)
        v = mask_val[i];
    return v;
  endfunction

  // Trigger records of one kind in one segment, with their word positions
  function automatic void trigger_records(int n, int g, int kind, ref longint times[$], ref int pos[$]);
    trace_checker c;
    act_rec recs[$];
    c = new();
    c.parse(link[n].segs[g], recs);
    foreach (recs[i])
      if (recs[i].rtype == REC_TRIGGER && int'(recs[i].word0[59:56]) == kind) begin
        times.push_back(longint'(recs[i].word0[55:0]));
        pos.push_back(recs[i].pos);
      end
  endfunction

  function automatic void calibrate();
    longint times[$];
    int pos[$];
    longint first_rec;
    longint first_pulse;
    longint base;
    bit have_base;
    have_base = 0;
    ts_offset.delete();
    foreach (release_cyc[g]) begin
      first_rec = -1;
      for (int n = 0; n < PARTS; n++) begin
        times.delete();
        trigger_records(n, g, 2, times, pos);
        foreach (times[i])
          if (first_rec < 0 || times[i] < first_rec)
            first_rec = times[i];
      end
      first_pulse = -1;
      foreach (xtrig_cyc[i])
        if (seg_of(xtrig_cyc[i]) == g) begin
          first_pulse = xtrig_cyc[i];
          break;
        end
      if (first_rec >= 0 && first_pulse >= 0) begin
        ts_offset.push_back(first_rec - first_pulse);
        if (!have_base) begin
          base = first_rec - (first_pulse - release_cyc[g]);
          have_base = 1;
          $display("top: time stamp %0d at the release of core reset %0d", base, g);
        end else if (first_rec - (first_pulse - release_cyc[g]) != base) begin
          $display("top: segment %0d starts its time stamp at %0d, segment 0 at %0d", g, first_rec - (first_pulse - release_cyc[g]), base);
        end
      end else begin
        ts_offset.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      end
    end
    if (!have_base) begin
      fail("no global trigger to relate the time stamp to the bench cycle");
      base = 0;
    end
    foreach (release_cyc[g])
      if (ts_offset[g] == 64'h7FFF_FFFF_FFFF_FFFF)
        ts_offset[g] = base - release_cyc[g];
  endfunction

  // A core reset can lose the row that held the end of the last record, so drop that record
  function automatic int whole_records(bit [63:0] words[$]);
    trace_checker c;
    act_rec recs[$];
    act_rec r;
    int need;
    if (words.size() == 0)
      return 0;
    c = new();
    c.parse(words, recs);
    r = recs[recs.size() - 1];
    need = r.data.size();
    if (r.rtype == REC_HEADER)
      need = 2;
    else if (r.rtype == REC_SEGMENT)
      need = (int'(r.word0[6:0]) + 7) / 8;
    if (r.data.size() < need || (r.rtype == REC_OVERFLOW && r.more.size() < 4))
      return r.pos;
    return words.size();
  endfunction

  // Print one partition's records and expectation, for +dump=N
  function automatic void dump_partition(int n, predictor p, trace_checker chk);
    int which;
    act_rec recs[$];
    act_rec acts[$];
    act_rec ovf[$];
    void'($value$plusargs("dump=%d", which));
    if (which != n)
      return;
    foreach (link[n].segs[g]) begin
      recs.delete();
      acts.delete();
      chk.parse(link[n].segs[g], recs);
      chk.check_rules(recs, acts, ovf, g);
      foreach (acts[i])
        $display("dump: segment %0d word %0d time %0d (cycle %0d): %s", g, acts[i].pos, acts[i].abs_time, to_cyc(acts[i].abs_time, g), acts[i].describe());
      foreach (ovf[i])
        $display("dump: segment %0d overflow %s", g, ovf[i].describe());
    end
    foreach (p.slots[i])
      $display("dump: slot %0d kind %0d %s", i, p.slots[i].kind, p.slots[i].kind == SL_FIXED ? p.slots[i].rec.describe() :
               p.slots[i].kind == SL_GROUP ? $sformatf("group of %0d, first %s", p.slots[i].group.size(), p.slots[i].group[0].describe()) : "");
  endfunction

  // Compare every partition's trace with its prediction
  task automatic check_all();
    predictor p;
    trace_checker chk;
    bit cut[$];
    int sb[$];
    int se[$];
    int begin_slot;
    longint own[$];
    int pos[$];
    int own_count;
    int keep;
    calibrate();
    total_expected = 0;
    total_exact = 0;
    overflow_total = 0;
    for (int n = 0; n < PARTS; n++) begin

      // Move bench cycles to time stamps
      foreach (link[n].tx.log[i])
        if (link[n].tx.log[i].sent)
          link[n].tx.log[i].sent_ts = to_ts(link[n].tx.log[i].sent_ts);
      foreach (link[n].tx.timeline[i])
        if (link[n].tx.timeline[i].t_hi != 0) begin
          link[n].tx.timeline[i].t_lo = to_ts(link[n].tx.timeline[i].t_lo);
          link[n].tx.timeline[i].t_hi = to_ts(link[n].tx.timeline[i].t_hi);
        end

      // Predict, and split the expectation at core resets
      p = new(MATCHER_COUNT);
      p.run(link[n].tx.log, link[n].tx.timeline, LAT_HI);
      cut.delete();
      sb.delete();
      se.delete();
      begin_slot = 0;
      foreach (p.slots[i])
        if (p.slots[i].kind == SL_RESET) begin
          sb.push_back(begin_slot);
          se.push_back(i);
          cut.push_back(1);
          begin_slot = i + 1;
        end
      sb.push_back(begin_slot);
      se.push_back(p.slots.size());
      cut.push_back(0);
      if (link[n].segs.size() != sb.size())
        fail($sformatf("partition %0d: %0d trace segments, %0d predicted", n, link[n].segs.size(), sb.size()));

      chk = new();
      chk.lat_hi = LAT_HI;
      chk.log = link[n].tx.log;
      chk.slots = p.slots;
      foreach (cut[g])
        if (cut[g] && g < link[n].segs.size()) begin
          keep = whole_records(link[n].segs[g]);
          while (link[n].segs[g].size() > keep)
            void'(link[n].segs[g].pop_back());
        end

      // Own trigger records are checked against the pulses, global ones come from the pulses
      own_count = 0;
      foreach (link[n].segs[g]) begin
        own.delete();
        trigger_records(n, g, 1, own, pos);
        own_count += own.size();
        if (!own_from_pulses[n])
          foreach (own[i])
            chk.triggers.push_back('{kind: 1, time56: own[i], matched: 0});
      end

      // A partition that fires alone while in XTRIG_MASK fired three cycles before each pulse
      if (own_from_pulses[n]) begin
        own_count = 0;
        foreach (xtrig_cyc[i]) begin
          chk.triggers.push_back('{kind: 1, time56: to_ts(xtrig_cyc[i]) - 3, matched: 0});
          own_count++;
        end
      end
      foreach (xtrig_cyc[i])
        if (link[n].ctrl_at(xtrig_cyc[i])[0] && !in_reset(xtrig_cyc[i]))
          chk.triggers.push_back('{kind: 2, time56: to_ts(xtrig_cyc[i]), matched: 0});
      if (own_count != p.fires)
        fail($sformatf("partition %0d: %0d own trigger records, %0d fires predicted", n, own_count, p.fires));

      if ($test$plusargs("dump"))
        dump_partition(n, p, chk);
      chk.check(link[n].segs, cut, sb, se);
      chk.check_triggers_complete();
      foreach (sb[g])
        chk.count_expected(sb[g], se[g]);
      errors += chk.errors;
      total_expected += chk.expected_symbols;
      total_exact += chk.exact_symbols;
      overflow_total += chk.overflow_records;
      $display("top: partition %0d: %0d rows, %0d records, %0d trigger records, %0d fires, %0d of %0d symbols exact, %0d errors",
               n, link[n].rows, chk.checked_records, chk.trigger_records, p.fires, chk.exact_symbols, chk.expected_symbols, chk.errors);
    end
    check_latency();
    if (check_promptness)
      check_trigger_promptness();
  endtask

  // A global pulse at a time stamp. Its record may be lost in an overflow, which the trace
  // checker then finds counted in the overflow record.
  function automatic bit pulse_at(longint t, int g);
    foreach (xtrig_cyc[i])
      if (seg_of(xtrig_cyc[i]) == g && to_ts(xtrig_cyc[i]) == t)
        return 1;
    return 0;
  endfunction

  // Own record of a partition in XTRIG_MASK to the global record in every partition. The
  // latency is measured on fires with no other fire within eight cycles; fires close together
  // need their global record exactly three cycles later.
  function automatic void check_latency();
    longint own[$];
    longint glob[$];
    longint all_own[$];
    int pos[$];
    longint best;
    longint own_cyc;
    int fired[longint];
    bit found;
    bit isolated;
    bit exact;
    latency_max = 0;
    all_fire_cycles = 0;
    foreach (release_cyc[g]) begin
      fired.delete();
      all_own.delete();
      for (int n = 0; n < PARTS; n++) begin
        own.delete();
        trigger_records(n, g, 1, own, pos);
        foreach (own[i])
          if (mask_at(to_cyc(own[i], g))[n])
            all_own.push_back(own[i]);
      end
      for (int n = 0; n < PARTS; n++) begin
        own.delete();
        trigger_records(n, g, 1, own, pos);
        foreach (own[i]) begin
          fired[own[i]] = fired.exists(own[i]) ? fired[own[i]] + 1 : 1;
          own_cyc = to_cyc(own[i], g);
          if (!mask_at(own_cyc)[n])
            continue;
          isolated = 1;
          foreach (all_own[j])
            if (all_own[j] != own[i] && all_own[j] >= own[i] - 8 && all_own[j] <= own[i] + 8)
              isolated = 0;
          for (int q = 0; q < PARTS; q++) begin
            if (!link[q].ctrl_at(own_cyc)[0])
              continue;
            glob.delete();
            trigger_records(q, g, 2, glob, pos);
            best = -1;
            exact = 0;
            foreach (glob[j]) begin
              if (glob[j] >= own[i] && (best < 0 || glob[j] < best))
                best = glob[j];
              if (glob[j] == own[i] + 3)
                exact = 1;
            end
            if (!isolated) begin
              if (!exact && !pulse_at(own[i] + 3, g))
                fail($sformatf("own trigger of partition %0d at %0d has no global record 3 cycles later in partition %0d", n, own[i], q));
              continue;
            end
            if (best < 0) begin
              fail($sformatf("own trigger of partition %0d at %0d has no global record in partition %0d", n, own[i], q));
              continue;
            end
            if (best - own[i] > latency_max)
              latency_max = best - own[i];
            if (best - own[i] != 3)
              fail($sformatf("own trigger of partition %0d at %0d: global record in partition %0d at %0d, %0d cycles later", n, own[i], q, best, best - own[i]));
          end
        end
      end

      // Every pulse comes from a partition in XTRIG_MASK that fired three cycles before
      foreach (xtrig_cyc[i]) begin
        if (seg_of(xtrig_cyc[i]) != g)
          continue;
        found = 0;
        for (int n = 0; n < PARTS; n++) begin
          own.delete();
          trigger_records(n, g, 1, own, pos);
          foreach (own[j])
            if (own[j] == to_ts(xtrig_cyc[i]) - 3 && mask_at(xtrig_cyc[i] - 3)[n])
              found = 1;
          if (own_from_pulses[n] && mask_at(xtrig_cyc[i] - 3)[n])
            found = 1;
        end
        if (!found)
          fail($sformatf("xtrig_out pulse at time %0d without an own trigger of an enabled partition three cycles before", to_ts(xtrig_cyc[i])));
      end
      foreach (fired[t])
        if (fired[t] == PARTS)
          all_fire_cycles++;
    end
  endfunction

  // Every trigger record reaches the trace soon after its event, even in an idle partition
  function automatic void check_trigger_promptness();
    longint times[$];
    int pos[$];
    longint arrival;
    longint event_cyc;
    longint slowest;
    slowest = 0;
    for (int n = 0; n < PARTS; n++)
      foreach (link[n].segs[g])
        for (int kind = 1; kind <= 2; kind++) begin
          times.delete();
          pos.delete();
          trigger_records(n, g, kind, times, pos);
          foreach (times[i]) begin
            arrival = link[n].row_cyc[g][pos[i] / 4];
            event_cyc = to_cyc(times[i], g);
            if (arrival - event_cyc > slowest)
              slowest = arrival - event_cyc;
            if (arrival - event_cyc > longint'(TRIGGER_TO_TRACE))
              fail($sformatf("partition %0d: trigger record of kind %0d at time %0d reached the trace %0d cycles later", n, kind, times[i], arrival - event_cyc));
          end
        end
    $display("top: every trigger record reached the trace within %0d cycles of its event", slowest);
  endfunction

  // Words stored before a time stamp, from the record times in the trace
  function automatic int words_before(int n, longint t);
    trace_checker c;
    act_rec recs[$];
    act_rec acts[$];
    act_rec ovf[$];
    int last;
    c = new();
    c.parse(link[n].segs[0], recs);
    c.check_rules(recs, acts, ovf, 0);
    last = 0;
    foreach (acts[i])
      if (acts[i].abs_time <= t)
        last = acts[i].pos + 1 + acts[i].data.size();
    return last;
  endfunction

  // ---------------------------------------------------------------
  // Runs

  // Peak load: every link at full Gen 2 rate, the banks filled, then drained every cycle
  task automatic run_workload();
    longint release_at;
    int fill;
    int workload_skew[PARTS] = '{0, 3, -4, 7, -9, 12, 5, -2};
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, workload_skew[n]);
    power_up();
    rb_started = 1;
    rb_busy = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(5, MAGIC | 5);
    start_links();
    wait_trained();
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    $display("top: workload: links fill the banks, trace_ready held at 0");
    cycles(900);
    link[5].tx.send(magic_header(link[5], MAGIC | 5));
    cycles(1300);
    link[5].tx.send(magic_header(link[5], MAGIC | 5));
    cycles(500);
    release_at = cyc;
    $display("top: workload: trace_ready rises at cycle %0d", release_at);
    trace_ready = 1;
    busy_from = cyc + 1;
    busy_to = cyc + 1 + 2000;
    @(posedge core_clk);
    busy_from_ns = $realtime;
    #(DRIVE_NS);
    check_rate = 1;
    cycles(2000);
    check_rate = 0;
    @(posedge core_clk);
    busy_to_ns = $realtime;
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    settle(200);
    check_all();
    report_rate(test);
    for (int n = 0; n < PARTS; n++) begin
      fill = words_before(n, to_ts(release_at));
      $display("top: workload: partition %0d held about %0d of 1024 words when trace_ready rose", n, fill);
      if (fill < 600 || fill > 1000)
        fail($sformatf("partition %0d held %0d words when trace_ready rose, not nearly full", n, fill));
    end
    $display("FIGURE rx_accept_pct %0.3f", total_expected == 0 ? 0.0 : 100.0 * total_exact / total_expected);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    $display("FIGURE drain_busy_start_ns %0.3f", busy_from_ns);
    $display("FIGURE drain_busy_end_ns %0.3f", busy_to_ns);
    $display("FIGURE drain_busy_pct %0.3f", 100.0 * busy_beats / (busy_to - busy_from));
    if (busy_beats != busy_to - busy_from)
      fail($sformatf("drain busy in %0d of %0d cycles of the window", busy_beats, busy_to - busy_from));
    if (total_exact != total_expected)
      fail("symbols lost at full rate");
    if (overflow_total != 0)
      fail("overflow record at full rate");
  endtask


  // Triggers from each partition, from all at once, masked, and on idle partitions
  task automatic run_triggers();
    sdw_q_t all_q;
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, 6);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    check_promptness = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    for (int n = 0; n < PARTS; n++)
      setup_matcher(n, 0, MAGIC | n);
    setup_matcher(8, 1, MAGIC_ALL);
    cfg_write(8, 16'h020, '{32'h0011_0003});
    cfg_write(8, 16'h030, '{32'h1});

    // Queue identical streams: all eight at once twice, then each partition in turn
    $display("top: triggers: all partitions at once, then each in turn");
    start_links();
    all_q = magic_header(link[0], MAGIC_ALL);
    idle_all(48);
    send_all(all_q);
    idle_all(96);
    send_all(all_q);
    idle_all(96);
    for (int n = 0; n < PARTS; n++) begin
      send_all(magic_header(link[0], MAGIC | n));
      idle_all(96);
    end
    quiesce();

    // Mask partition 3, then every partition
    $display("top: triggers: XTRIG_MASK");
    cfg_write(9, 16'h000, '{32'hF7, 32'h0});
    cycles(20);
    send_all(magic_header(link[0], MAGIC | 3));
    idle_all(96);
    send_all(magic_header(link[0], MAGIC | 6));
    idle_all(96);
    quiesce();
    cfg_write(9, 16'h000, '{32'h00});
    cycles(20);
    send_all(all_q);
    quiesce();
    cfg_write(9, 16'h000, '{32'hFF});
    cycles(20);

    // Only one link carries a packet; the others hold their global record alone
    $display("top: triggers: fires while the other partitions are idle");
    link[2].tx.send(magic_header(link[2], MAGIC | 2));
    quiesce();
    link[7].tx.send(magic_header(link[7], MAGIC | 7));
    settle(200);
    check_all();
    $display("top: triggers: %0d global pulses, %0d cycles in which all eight partitions fired", xtrig_cyc.size(), all_fire_cycles);
    if (xtrig_cyc.size() != 13)
      fail($sformatf("%0d pulses on xtrig_out, expected 13", xtrig_cyc.size()));
    if (all_fire_cycles < 2)
      fail("no cycle in which all eight partitions fired together");
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // Configuration router: targets, broadcast, top register, no-op, and packets cut by reset
  task automatic run_config();
    int config_skew[PARTS] = '{2, -3, 9, 0, 5, -7, 1, 11};
    bit [31:0] ctrl_of[PARTS] = '{32'h03, 32'h05, 32'h09, 32'h0F, 32'h1F, 32'h07, 32'h0B, 32'h0D};
    bit [31:0] cut[$];
    bit [31:0] rest[$];
    int target;
    longint taken;
    longint start;
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, n < 4 ? RATE_GEN2 : RATE_GEN1, config_skew[n]);
    power_up();
    rb_started = 1;
    trace_ready = 1;

    // Back to back at one word per cycle: one capture class set and one matcher per partition
    $display("top: config: packets to each partition, to all, to the top, and no-op packets");
    cfg_noop();
    taken = cfg_accepted;
    start = cyc;
    for (int n = 0; n < PARTS; n++)
      cfg_write(n, 16'h000, '{ctrl_of[n]});
    for (int n = 0; n < PARTS; n++)
      cfg_write(n, 16'h0FE, '{32'h1F, 32'h1F, MAGIC | n, 32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h5});
    cfg_write(8, 16'h020, '{32'h0011_0003});
    cfg_write(8, 16'h030, '{32'h1});

    // Matcher addresses from MATCHERS up are not mapped and must not alias matcher 0
    cfg_write(8, 16'(16'h100 + 16 * MATCHER_COUNT), '{32'hDEAD_BEEF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
    if (cyc - start != cfg_accepted - taken)
      fail($sformatf("%0d configuration words took %0d cycles", cfg_accepted - taken, cyc - start));

    // No-op packets whose data would stop capture and the sequencer
    cfg_send('{32'hF000_0000, 32'h0, 32'h0});
    cfg_send('{32'hF000_0030, 32'h0});
    cfg_send('{32'hFABC_0000, 32'h0});

    // XTRIG_MASK without partition 2, and a word to an unmapped top address
    cfg_write(9, 16'h000, '{32'hFB, 32'h0});
    start_links();
    traffic_all(2);
    for (int n = 0; n < PARTS; n++)
      for (int m = 0; m < PARTS; m++) begin
        link[n].tx.send(magic_header(link[n], MAGIC | m));
        link[n].tr.idle(64);
      end
    quiesce();
    cfg_write(9, 16'h000, '{32'hFF});

    // Core reset after each word of a top packet; its words, read as headers, would clear XTRIG_MASK
    for (int variant = 0; variant < 2; variant++)
      for (int k = 0; k < 4; k++) begin
        if (variant == 0)
          $display("top: config: core reset after word %0d of a five-word packet, its rest sent after the reset", k);
        else
          $display("top: config: core reset after word %0d of a five-word packet, its rest dropped", k);
        cut.delete();
        for (int i = 0; i < 5; i++)
          cut.push_back(32'h9000_0000);
        for (int i = 0; i <= k; i++) begin
          cfg_valid = 1'b1;
          cfg_data = cut[i];
          cfg_last = 1'b0;
          tick();
          while (!(cfg_ready === 1'b1))
            tick();
        end
        rest.delete();
        if (variant == 0)
          for (int i = k + 1; i < 5; i++)
            rest.push_back(cut[i]);
        cfg_valid = 1'b0;
        fork
          core_reset_pulse(CORE_RESET_CYCLES, 0);
        join_none
        #(0.0);
        if (rest.size() > 0)
          cfg_send(rest);
        cfg_noop();

        // The first packet after the no-op takes effect whole
        target = (k + 4 * variant) % PARTS;
        setup_trigger(target, MAGIC | target);
        cfg_write(8, 16'h000, '{32'h1F});
        start_links();
        cycles(20);
        traffic_all(1);
        link[target].tx.send(magic_header(link[target], MAGIC | target));
        quiesce();
      end
    settle(200);
    check_all();
    for (int n = 0; n < PARTS; n++)
      if (link[n].rows == 0)
        fail($sformatf("partition %0d wrote no trace", n));
  endtask

  // Resets alone and together, in traffic, with the readback buses busy
  task automatic run_resets();
    int reset_skew[PARTS] = '{4, -6, 0, 10, 3, -2, 8, -5};
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, n < 4 ? RATE_GEN2 : RATE_GEN1, reset_skew[n]);
    power_up();
    rb_started = 1;
    rb_busy = 1;
    trace_ready = 1;
    cfg_noop();
    configure_for_resets();
    start_links();
    traffic_phase();

    // Core reset alone, the no-op offered from the first cycle after it
    $display("top: resets: core reset in traffic");
    cfg_valid = 1'b1;
    fork
      core_reset_pulse(CORE_RESET_CYCLES, 0);
    join_none
    #(0.0);
    cfg_noop();
    configure_for_resets();
    start_links();
    traffic_phase();

    // Each receive reset alone, while the other links carry traffic
    $display("top: resets: each receive reset alone");
    for (int n = 0; n < PARTS; n++) begin
      rx_reset_pulse(n);
      cycles(150);
    end
    traffic_phase();

    // Every reset together
    $display("top: resets: core and receive resets together");
    fork
      core_reset_pulse(CORE_RESET_CYCLES, 1);
    join_none
    #(0.0);
    cfg_noop();
    configure_for_resets();
    start_links();
    traffic_phase();
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    settle(200);
    check_all();
  endtask

  // Traffic on every link once trained, with one trigger to relate time stamps to cycles
  task automatic traffic_phase();
    wait_trained();
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    cycles(400);
    link[1].tx.send(magic_header(link[1], MAGIC | 1));
    cycles(400);
  endtask

  task automatic configure_for_resets();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(1, MAGIC | 1);
  endtask

  // Drain shared by eight link-command floods, then back-pressure and round-robin
  task automatic run_drain();
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, 7 - 2 * n);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(6, MAGIC | 6);
    start_links();
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_FLOOD;
    $display("top: drain: link-command floods on every link");
    cycles(500);
    link[6].tx.send(magic_header(link[6], MAGIC | 6));
    cycles(2000);

    // Random back-pressure
    $display("top: drain: trace_ready toggles at random");
    ready_pct = 35;
    ready_random = 1;
    cycles(1500);

    // Build rows in every partition, then take one beat per cycle in turn
    $display("top: drain: every partition holds rows, trace_ready held at 1");
    ready_random = 0;
    #(0.0);
    trace_ready = 0;
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    cycles(800);
    trace_ready = 1;
    tick();
    check_busy = 1;
    cycles(ROTATION_AFTER);
    check_rotation = 1;
    cycles(8 * 16);
    check_rotation = 0;
    check_busy = 0;
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    settle(200);
    check_all();
    $display("top: drain: %0d beats checked in turn, %0d overflow records", rotation_beats, overflow_total);
    $display("FIGURE rx_accept_pct %0.3f", total_expected == 0 ? 0.0 : 100.0 * total_exact / total_expected);
    if (total_exact != total_expected)
      fail("symbols lost under link-command floods");
    if (overflow_total != 0)
      fail("overflow record under link-command floods");
  endtask

  // Every link at full Gen 1 rate, lanes up to 80 bits apart, with random back-pressure
  task automatic run_gen1();
    int gen1_skew[PARTS] = '{0, 80, -80, 17, -33, 41, -7, 63};
    int skew;
    for (int n = 0; n < PARTS; n++) begin
      skew = gen1_skew[n];
      void'($value$plusargs("skew=%d", skew));
      link[n] = new(n, RATE_GEN1, skew);
      link[n].tx.skp_random = 1;
    end
    power_up();
    rb_started = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(3, MAGIC | 3);
    start_links();
    wait_trained();
    ready_pct = 50;
    ready_random = 1;
    $display("top: gen1: mixed traffic on every link, trace_ready at random");
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    cycles(1200);
    link[3].tx.send(magic_header(link[3], MAGIC | 3));
    cycles(1800);
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    quiesce();
    ready_random = 0;
    #(0.0);
    trace_ready = 1;
    settle(200);
    check_all();
    $display("FIGURE rx_accept_pct %0.3f", total_expected == 0 ? 0.0 : 100.0 * total_exact / total_expected);
    if (total_exact != total_expected)
      fail("symbols lost at full Gen 1 rate");
    if (overflow_total != 0)
      fail("overflow record at full Gen 1 rate");
  endtask

  // Protocol errors, lock loss and a rate change on every link, with a sequencer that counts
  task automatic error_script(link_ctx l);
    sdw_q_t q;
    sdw_t w;
    int rate;
    rate = l.rate;

    // Clean packets at the segment boundaries, and a payload that ends with EDB
    l.tr.data_packet(0);
    l.tr.data_packet(64);
    l.tr.data_packet(65);
    l.tr.send(l.tr.header_packet(40, 0));
    l.tr.send(l.tr.payload(40, 0, 1));
    for (int i = 0; i < 4; i++) begin
      l.tr.send(l.tr.header_packet(24 + 20 * i, 0));
      l.tr.send(l.tr.payload(24 + 20 * i, 0, 1));
    end
    l.tx.send(magic_header(l, MAGIC));

    // CRC faults
    l.tr.send(l.tr.link_command(1));
    l.tr.send(l.tr.link_command(2));
    l.tr.send(l.tr.link_command(3));
    l.tr.send(l.tr.header_packet(16, 1));
    l.tr.send(l.tr.header_packet(16, 2));
    l.tr.send(l.tr.header_packet(100, 0));
    l.tr.send(l.tr.payload(100, 1, 0));
    l.tx.send(magic_header(l, MAGIC));

    // Packets cut short by the next ordered set
    q = l.tr.header_packet(8, 0);
    q = q[0:q.size() - 3];
    l.tr.send(q);
    l.tr.send(l.tr.header_packet(200, 0));
    q = l.tr.payload(200, 0, 0);
    q = q[0:q.size() - 30];
    l.tr.send(q);
    l.tr.send(l.tr.link_command(0));

    // Framing error
    l.tr.idle(4);
    q.delete();
    if (rate == RATE_GEN1) begin
      w = mk_data(32'h00FB0000);
      w.k = 4'b0100;
      w.sop = 1;
      q.push_back(w);
    end else begin
      w = mk_os(32'hFBFBFBFB);
      w.sop = 1;
      q.push_back(w);
      for (int i = 0; i < 3; i++)
        q.push_back(mk_os(OS_END));
    end
    l.tr.send(q);
    l.tr.send(l.tr.link_command(0));

    // Symbol errors outside and inside a packet
    q.delete();
    if (rate == RATE_GEN1) begin
      w = mk_data(32'h0);
      w.err = 4'b0100;
      w.sop = 1;
      q.push_back(w);
      l.tr.send(q);
      l.tr.send(l.tr.header_packet(52, 0));
      q = l.tr.payload(52, 0, 0);
      q[3].err = 4'b0010;
      l.tr.send(q);
    end else begin
      for (int i = 0; i < 4; i++)
        q.push_back(mk_os(OS_END));
      q[1].err = 4'b0001;
      q[0].sop = 1;
      l.tr.send(q);
      l.tr.send(l.tr.header_packet(260, 0));
      q = l.tr.payload(260, 0, 0);
      l.tx.send(q[0:7]);
      l.tx.send_item('{kind: TI_BADHDR, lane: 1, n0: 1, default: 0});
      l.tx.send(q[8:q.size() - 1]);
      l.tx.send_item('{kind: TI_MARKER, default: 0});
    end
    for (int i = 0; i < 6; i++)
      l.tr.random_packet(100);
    l.tx.send(magic_header(l, MAGIC));

    // Each lane loses lock in idle and trains again
    for (int lane = 0; lane < 2; lane++) begin
      l.tr.idle(16);
      l.tx.send_item('{kind: TI_LOSS, lane: lane, default: 0});
      l.tr.idle(16);
      for (int i = 0; i < 4; i++)
        l.tr.random_packet(100);
    end

    // Change the rate, and back
    l.tr.idle(8);
    l.tx.send_item('{kind: TI_RATE, n0: 1 - rate, default: 0});
    l.tr.set_rate(1 - rate);
    for (int i = 0; i < 6; i++)
      l.tr.random_packet(100);
    l.tx.send(magic_header(l, MAGIC));
    l.tr.idle(8);
    l.tx.send_item('{kind: TI_RATE, n0: rate, default: 0});
    l.tr.set_rate(rate);
    for (int i = 0; i < 6; i++)
      l.tr.random_packet(100);
    l.tr.idle(8);
  endtask

  task automatic run_errors();
    int error_skew[PARTS] = '{3, -5, 0, 9, 2, -8, 6, -1};
    bit swap;

    // Upstream partitions take Gen 2 with +swap, so that every partition sees the errors of both rates
    swap = $test$plusargs("swap");
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, ((n < 4) != swap) ? RATE_GEN2 : RATE_GEN1, error_skew[n]);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});

    // Count magic headers, fire after two of them and again on the next link command
    setup_matcher(8, 0, MAGIC);
    cfg_write(8, 16'h110, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h3});
    cfg_write(8, 16'h010, '{32'd2, 32'd1, 32'd0, 32'd7});
    cfg_write(8, 16'h020, '{32'h0020_0001, 32'h00D2_1000, 32'h0211_0003, 32'h0802_4000});
    cfg_write(8, 16'h030, '{32'h1});
    start_links();
    $display("top: errors: CRC, framing and symbol errors, truncation, lock loss and rate change");
    for (int n = 0; n < PARTS; n++)
      error_script(link[n]);
    settle(300);
    check_all();
  endtask

  // Banks overflow while trace_ready is held at 0, then drain. Partition 3 fires once before
  // the banks fill and once after the links have stopped while every partition drops, so that
  // the overflow records count lost triggers. Partition 3 leaves header packets out of capture
  // for its second fire, so that only its trigger records stand behind its overflow record. A
  // trigger record that closes one overflow episode ahead of another would make the trace
  // checker count the first episode's lost words against the second.
  task automatic run_overflow();
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, n - 4);
    power_up();
    rb_started = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(3, MAGIC | 3);
    own_from_pulses = 8'h08;
    start_links();
    wait_trained();
    $display("top: overflow: banks fill with trace_ready at 0");
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    cycles(600);
    link[3].tx.send(magic_header(link[3], MAGIC | 3));
    cycles(3900);
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    quiesce();
    $display("top: overflow: partition 3 fires while every partition drops");
    cfg_write(3, 16'h000, '{32'h1B});
    link[3].tx.send(magic_header(link[3], MAGIC | 3));
    quiesce();
    cfg_write(3, 16'h000, '{32'h1F});

    // Drain, then the next packets bring the overflow records
    $display("top: overflow: trace_ready rises");
    trace_ready = 1;
    cycles(1200);
    for (int n = 0; n < PARTS; n++)
      link[n].tr.data_packet(100);
    cycles(300);
    link[3].tx.send(magic_header(link[3], MAGIC | 3));
    settle(200);
    check_all();
    if (overflow_total < PARTS)
      fail($sformatf("%0d overflow records, expected at least one in every partition", overflow_total));
  endtask

  // ---------------------------------------------------------------
  // Matcher and sequencer programs

  localparam int PROGRAM_MATCHERS = 6;
  localparam int PROGRAM_IDLE = 16;

  // Walk program: state s advances on matcher WALK_ADVANCE[s] and fires in place on matcher
  // WALK_STAY[s]. The four matchers of states s and s xor 4 differ, so that a state that reads
  // the rules of its partner state takes a different step.
  localparam int WALK_ADVANCE[8] = '{0, 1, 2, 3, 4, 5, 0, 1};
  localparam int WALK_STAY[8] = '{2, 0, 1, 0, 3, 2, 3, 2};

  // Capture classes per partition: link commands, headers and payloads are each left out in
  // two partitions, events in one
  localparam bit [31:0] PROGRAM_CTRL[PARTS] = '{32'h1F, 32'h1B, 32'h17, 32'h1D, 32'h0F, 32'h1B, 32'h1D, 32'h17};

  // Anchor and class enables of matcher m in partition n, rotated over the partitions
  function automatic bit [31:0] match_ctrl(int n, int m);
    bit [31:0] v;
    v = 32'h4;
    v[0] = ((n >> 1) + m) % 2;
    v[3] = ((n + m) % 3 != 2);
    v[1] = ((n + m) % 4 == 3);
    return v;
  endfunction

  // Header packet that fills the window with the pattern of matcher m
  function automatic sdw_q_t pattern_header(link_ctx l, int m);
    bit [7:0] hdr[12];
    foreach (hdr[i])
      hdr[i] = 8'(37 * i + 11 * m + 5 * l.id + 1);
    hdr[6] = 0;
    hdr[7] = 0;
    return l.tr.pb.header_packet(hdr, make_lcw(11'(256 + 8 * l.id + m)), 0);
  endfunction

  function automatic void pattern_words(link_ctx l, int m, output bit [31:0] w[4]);
    sdw_q_t q;
    q = pattern_header(l, m);
    for (int d = 0; d < 4; d++)
      w[d] = q[q.size() - 4 + d].data;
  endfunction

  // The pattern with one bit of word k changed. The bit is one that is 0 in word 3 of the
  // pattern, the last word written to the matcher, so that a mask word overwritten by that
  // write would let the changed pattern match.
  function automatic sdw_q_t near_header(link_ctx l, int m, int k);
    sdw_q_t q;
    bit [31:0] w[4];
    int bit_pos;
    pattern_words(l, m, w);
    bit_pos = 0;
    while (bit_pos < 31 && w[3][bit_pos])
      bit_pos++;
    q = pattern_header(l, m);
    q[q.size() - 4 + k].data[bit_pos] = ~q[q.size() - 4 + k].data[bit_pos];
    return q;
  endfunction

  // Data packet whose payload holds the pattern of matcher m from dword offset on
  function automatic void pattern_payload(link_ctx l, int m, int offset);
    bit [31:0] w[4];
    bit [7:0] b[$];
    pattern_words(l, m, w);
    for (int i = 0; i < 4 * offset; i++)
      b.push_back(8'($urandom_range(255)));
    for (int d = 0; d < 4; d++)
      for (int i = 0; i < 4; i++)
        b.push_back(w[d][8 * i +: 8]);
    for (int i = 0; i < 8; i++)
      b.push_back(8'($urandom_range(255)));
    l.tr.send(l.tr.header_packet(b.size(), 0));
    l.tr.send(l.tr.pb.data_payload(b, 0, 0, 0));
  endfunction

  function automatic bit [31:0] rule_word(bit [15:0] flags, bit any, int next, bit fire, int act[4]);
    bit [31:0] r;
    r = {16'h0, flags};
    r[16] = any;
    r[19:17] = 3'(next);
    r[20] = fire;
    for (int c = 0; c < 4; c++)
      r[21 + 2 * c +: 2] = 2'(act[c]);
    return r;
  endfunction

  // Load every matcher of every partition with a full 128-bit pattern. MATCH_CTRL goes between
  // the mask and the value, so that a write to one register that also changed another shows.
  task automatic load_patterns();
    bit [31:0] w[4];
    for (int n = 0; n < PARTS; n++)
      for (int m = 0; m < PROGRAM_MATCHERS; m++) begin
        pattern_words(link[n], m, w);
        cfg_write(n, 16'(16'h104 + 16 * m), '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
        cfg_write(n, 16'(16'h108 + 16 * m), '{match_ctrl(n, m)});
        cfg_write(n, 16'(16'h100 + 16 * m), '{w[0], w[1], w[2], w[3]});
      end
  endtask

  // Sixteen rules of the walk. Each rule holds on one matcher flag, but is written either as
  // all of {matcher, counter 2} (limit 0, always at its limit) or as any of {matcher, counter 1}
  // (limit never reached). States s and s xor 4 use opposite forms, and and_low swaps them, so
  // a rule read with its partner's mode or flags holds always or never. Counter 3 gates the
  // advance of the last state of the AND half: it counts the advance into that state and the
  // stay in it, and must reach its limit of 2.
  task automatic load_walk(bit and_low);
    bit [31:0] rules[$];
    int act[4];
    bit is_and;
    int gate;
    bit [15:0] extra;
    gate = and_low ? 3 : 7;
    for (int s = 0; s < 8; s++) begin
      is_and = (s < 4) == and_low;
      extra = is_and ? 16'h4000 : 16'h2000;
      act = '{0, 0, 0, 0};
      act[s % 4] = 1;
      if ((s + 1) % 8 == gate)
        act[3] = 1;
      if (s == gate) begin
        act[3] = 2;
        extra |= 16'h8000;
      end
      rules.push_back(rule_word(16'(1 << WALK_ADVANCE[s]) | extra, !is_and, (s + 1) % 8, 1, act));
      act = '{0, 0, 0, 0};
      if (s == gate)
        act[3] = 1;
      rules.push_back(rule_word(16'(1 << WALK_STAY[s]) | (is_and ? 16'h4000 : 16'h2000), !is_and, s, 1, act));
    end
    cfg_write(8, 16'h010, '{32'd1, 32'hFFFF_FFFF, 32'd0, 32'd2});
    cfg_write(8, 16'h020, rules);
    cfg_write(8, 16'h030, '{32'h1});
  endtask

  // Exact patterns, patterns changed in one word, and patterns inside payloads at and after
  // the first dword, for every matcher
  task automatic pattern_traffic(link_ctx l);
    for (int m = 0; m < PROGRAM_MATCHERS; m++) begin
      l.tr.send(pattern_header(l, m));
      l.tr.idle(PROGRAM_IDLE);
      for (int k = 0; k < 4; k++) begin
        l.tr.send(near_header(l, m, k));
        l.tr.idle(PROGRAM_IDLE);
      end
      pattern_payload(l, m, 0);
      l.tr.idle(PROGRAM_IDLE);
      pattern_payload(l, m, 2);
      l.tr.idle(PROGRAM_IDLE);
    end
  endtask

  // One lap of the walk: in each state the partner state's matchers come first, then the stay
  task automatic walk_traffic(link_ctx l);
    int order[4];
    for (int s = 0; s < 8; s++) begin
      order = '{WALK_ADVANCE[s ^ 4], WALK_STAY[s ^ 4], WALK_STAY[s], WALK_ADVANCE[s]};
      foreach (order[i]) begin
        l.tr.send(pattern_header(l, order[i]));
        l.tr.idle(PROGRAM_IDLE);
      end
    end
  endtask

  // Matchers with full patterns, anchors and class enables, then a sequencer walk through all
  // eight states with counters, with capture classes left out in turn
  task automatic run_program();
    int program_skew[PARTS] = '{1, -4, 6, 0, -3, 8, 2, -6};
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, (n % 2 == 0) ? RATE_GEN2 : RATE_GEN1, program_skew[n]);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    for (int n = 0; n < PARTS; n++)
      cfg_write(n, 16'h000, '{PROGRAM_CTRL[n]});
    load_patterns();
    cfg_write(8, 16'h020, '{rule_word(16'h003F, 1, 0, 1, '{0, 0, 0, 0})});
    cfg_write(8, 16'h030, '{32'h1});
    start_links();
    wait_trained();

    // One global pulse relates the time stamps to bench cycles. Then XTRIG_MASK is cleared,
    // because hundreds of global records would add nothing but checking time.
    link[0].tr.send(pattern_header(link[0], 0));
    quiesce();
    cfg_write(9, 16'h000, '{32'h00});

    $display("top: program: patterns in headers and payloads, capture classes left out in turn");
    traffic_all(2);
    for (int n = 0; n < PARTS; n++)
      pattern_traffic(link[n]);
    quiesce();

    // Walk twice with the rule forms swapped between the halves
    for (int half = 0; half < 2; half++) begin
      $display("top: program: sequencer walk through all eight states, AND rules in states %0d to %0d", 4 * half, 4 * half + 3);
      load_walk(half == 0);
      for (int n = 0; n < PARTS; n++)
        walk_traffic(link[n]);
      quiesce();
    end
    settle(200);
    check_all();
  endtask

  // Time stamps past 16 bits: the links pause twice for longer than a record's delta can span,
  // so that records after each pause need a time stamp record and carry new high time bits,
  // and every partition fires on both sides of each pause.
  task automatic run_long();
    int long_skew[PARTS] = '{-2, 5, 0, -7, 3, 9, -4, 1};
    int pause;
    pause = 66000;
    void'($value$plusargs("pause=%d", pause));
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, (n % 2 == 1) ? RATE_GEN2 : RATE_GEN1, long_skew[n]);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_matcher(8, 0, MAGIC);
    cfg_write(8, 16'h020, '{32'h0011_0001});
    cfg_write(8, 16'h030, '{32'h1});
    start_links();
    wait_trained();
    $display("top: long: traffic and one fire per partition");
    traffic_all(1);
    for (int n = 0; n < PARTS; n++) begin
      link[n].tr.idle(24 * n);
      link[n].tx.send(magic_header(link[n], MAGIC));
    end
    quiesce();

    // Each pause is followed by a record that waits for its dwords with the new high time
    // bits: a header packet after the first, a payload segment after the second
    for (int p = 0; p < 2; p++) begin
      if (p == 1) begin
        for (int n = 0; n < PARTS; n++)
          link[n].tr.send(link[n].tr.header_packet(60 + 4 * n, 0));
        quiesce();
      end
      $display("top: long: links pause for %0d cycles", pause);
      for (int n = 0; n < PARTS; n++)
        link[n].on = 0;
      cycles(pause);
      for (int n = 0; n < PARTS; n++)
        link[n].on = 1;
      $display("top: long: traffic and fires after the pause, time stamp at %0d", cyc);
      for (int n = 0; n < PARTS; n++)
        if (p == 0)
          link[n].tr.send(link[n].tr.header_packet(40 + n, 0));
        else
          link[n].tr.send(link[n].tr.payload(60 + 4 * n, 0, 0));
      for (int round = 0; round < 2; round++) begin
        traffic_all(1);
        for (int n = 0; n < PARTS; n++) begin
          link[n].tr.idle(24 * ((n + 3 * round) % PARTS));
          link[n].tx.send(magic_header(link[n], MAGIC));
          link[n].tr.send(link[n].tr.link_command(0));
        end
      end
      quiesce();
    end
    settle(200);
    check_all();
  endtask

  // Trigger records faster than the writer: partition 3 fires on every window shift of a short
  // data packet, so that its own and global trigger records overflow the queue ahead of the
  // banks. The packet is short enough for one overflow episode per partition.
  task automatic run_burst(int burst_bytes);
    void'($value$plusargs("burst=%d", burst_bytes));
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, 2 * n - 7);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    cfg_write(3, 16'h020, '{32'h0010_0000});
    cfg_write(3, 16'h030, '{32'h1});
    own_from_pulses = 8'h08;
    start_links();
    wait_trained();
    $display("top: %s: partition 3 fires on every window shift of a %0d-byte data packet", test, burst_bytes);
    link[3].tr.idle(40);
    link[3].tr.data_packet(burst_bytes);
    quiesce();

    // Stop the sequencer, then traffic on every link brings the overflow records
    cfg_write(3, 16'h030, '{32'h0});
    traffic_all(1);
    settle(200);
    check_all();
  endtask

  // Banks filled on every link at full Gen 2 rate with trace_ready at 0, as in the workload run.
  // Partition 5 fires once to relate time stamps to cycles.
  task automatic fill_banks(int fill);
    int fill_skew[PARTS] = '{0, 3, -4, 7, -9, 12, 5, -2};
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, fill_skew[n]);
    power_up();
    rb_started = 1;
    rb_busy = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(5, MAGIC | 5);
    start_links();
    wait_trained();
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_MIX;
    $display("top: %s: links fill the banks for %0d cycles, trace_ready held at 0", test, fill);
    cycles(400);
    link[5].tx.send(magic_header(link[5], MAGIC | 5));
    cycles(fill - 400);
  endtask

  // Hold trace_ready at 0 for exactly one cycle
  task automatic drop_ready();
    trace_ready = 0;
    tick();
    trace_ready = 1;
    ready_drops++;
  endtask

  function automatic void report_rate(string name);
    $display("top: %s: %0d beats in %0d cycles with trace_ready at 1 and rows in every partition (%0.3f%%)",
             name, rate_beats, rate_cycles, rate_cycles == 0 ? 0.0 : 100.0 * rate_beats / rate_cycles);
    if (rate_cycles == 0)
      fail("no cycle measured for the beat rate");
  endfunction

  // Stop the links, drain the trace and compare it with the prediction
  task automatic drain_and_check(string name);
    for (int n = 0; n < PARTS; n++)
      link[n].feed = FEED_NONE;
    settle(200);
    check_all();
    report_rate(name);
    $display("FIGURE rx_accept_pct %0.3f", total_expected == 0 ? 0.0 : 100.0 * total_exact / total_expected);
    if (total_exact != total_expected)
      fail($sformatf("symbols lost in the %s run", name));
    if (overflow_total != 0)
      fail($sformatf("overflow record in the %s run", name));
  endtask

  // Every bank row is one beat, so a beat's position is its place in one turn of the round-robin
  // while every partition has rows. trace_ready falls for one cycle once per turn, at each
  // partition's beat in turn, with three spacings, and then at spacings of 1 to 9 cycles.
  task automatic run_ready_drop();
    int lead[3] = '{PARTS, PARTS + 3, 2 * PARTS + 5};
    fill_banks(2700);
    $display("top: ready_drop: trace_ready rises with the banks full");
    trace_ready = 1;
    cycles(ROTATION_AFTER);
    check_rate = 1;
    foreach (lead[r])
      for (int p = 0; p < PARTS; p++) begin
        cycles(lead[r]);
        while (!(trace_valid === 1'b1 && int'(trace_source) == p))
          tick();
        drop_ready();
      end
    for (int gap = 1; gap <= 9; gap++) begin
      drop_ready();
      cycles(gap);
    end
    cycles(16);
    check_rate = 0;
    $display("top: ready_drop: %0d one-cycle drops", ready_drops);
    drain_and_check("ready_drop");
  endtask

  // trace_ready toggles in every cycle for 2,000 cycles. The banks start a third full, since
  // the links write a little faster than half a beat per cycle.
  task automatic run_ready_toggle();
    fill_banks(1000);
    $display("top: ready_toggle: trace_ready toggles in every cycle");
    trace_ready = 1;
    cycles(ROTATION_AFTER);
    check_rate = 1;
    ready_toggle = 1;
    cycles(2000);
    ready_toggle = 0;
    #(0.0);
    trace_ready = 1;
    check_rate = 0;
    drain_and_check("ready_toggle");
  endtask

  // trace_ready held at 0 for 400, 600 and 700 cycles while the links keep writing, so that rows
  // back up in the banks. The rate is measured after each release, for less time than the
  // backlog lasts.
  task automatic run_ready_stall();
    int stall[3] = '{400, 600, 700};
    fill_banks(600);
    trace_ready = 1;
    check_rate = 1;
    cycles(150);
    foreach (stall[i]) begin
      check_rate = 0;
      $display("top: ready_stall: trace_ready held at 0 for %0d cycles", stall[i]);
      trace_ready = 0;
      cycles(stall[i]);
      trace_ready = 1;
      check_rate = 1;
      cycles(250);
    end
    check_rate = 0;
    drain_and_check("ready_stall");
  endtask


  // ---------------------------------------------------------------
  // Gen 2 control blocks that open with COM dwords but are not SYNC blocks

  sdw_t com_headers[PARTS][$][$];
  sdw_t com_payloads[PARTS][$][$];
  int   com_first[PARTS];

  // Header packet whose control block is COM, COM, END, SHP
  function automatic sdw_q_t com_header(link_ctx l, int length);
    sdw_t q[$];
    q = l.tr.header_packet(length, 0);
    q[0] = mk_os(OS_COM);
    q[0].sop = 1;
    q[1] = mk_os(OS_COM);
    return q;
  endfunction

  // Wait until every link has sent all it holds, so that the next block goes to lane 0
  task automatic wait_sent();
    while (!links_drained())
      cycles(4);
    cycles(8);
  endtask

  // Check the lane that took the first COM dword sent since com_first
  function automatic void check_com_lane(int n, int lane);
    int found;
    found = -1;
    for (int i = com_first[n]; i < link[n].tx.log.size() && found < 0; i++)
      if (link[n].tx.log[i].dw.k == 4'hF && link[n].tx.log[i].dw.data == OS_COM && !link[n].tx.log[i].marker)
        found = i;
    if (found < 0)
      fail($sformatf("partition %0d: COM block not found in the stream log", n));
    else if (link[n].tx.log[found].lane != lane)
      fail($sformatf("partition %0d: COM block sent on lane %0d, meant for lane %0d", n, link[n].tx.log[found].lane, lane));
  endfunction

  // Every link sends a COM, COM, END, SHP block on the given lane: first as the block that
  // opens a header packet, then inside an open payload after 48 payload bytes
  task automatic com_round(int lane);
    sdw_t h[$];
    sdw_t p[$];
    sdw_t q[$];
    wait_sent();
    for (int n = 0; n < PARTS; n++) begin
      com_first[n] = link[n].tx.log.size();
      if (lane == 1)
        link[n].tr.idle(4);
      h = com_header(link[n], $urandom_range(1023));
      com_headers[n].push_back(h);
      link[n].tr.send(h);
    end
    wait_sent();
    for (int n = 0; n < PARTS; n++) begin
      check_com_lane(n, lane);
      link[n].tr.send(link[n].tr.link_command(0));
      link[n].tr.random_packet(200);
      link[n].tr.data_packet(70);
    end
    wait_sent();
    for (int n = 0; n < PARTS; n++) begin
      com_first[n] = link[n].tx.log.size();
      if (lane == 1)
        link[n].tr.idle(4);
      h = com_header(link[n], $urandom_range(1023));
      h[0].sop = 0;
      com_headers[n].push_back(h);
      p = link[n].tr.payload(150, 0, 0);
      com_payloads[n].push_back(p);
      q = link[n].tr.header_packet(150, 0);
      q = {q, p[0:15], h};
      link[n].tr.send(q);
    end
    wait_sent();
    for (int n = 0; n < PARTS; n++) begin
      check_com_lane(n, lane);
      link[n].tr.send(link[n].tr.link_command(0));
      link[n].tr.random_packet(200);
      link[n].tr.send(link[n].tr.header_packet(9, 0));
    end
  endtask

  // Records of the COM blocks in one partition's trace, apart from the prediction
  function automatic void check_com_records(int n);
    trace_checker reader;
    act_rec recs[$];
    act_rec all[$];
    int found;
    bit [7:0] b[16];
    reader = new();
    foreach (link[n].segs[g]) begin
      recs.delete();
      reader.parse(link[n].segs[g], recs);
      foreach (recs[i])
        all.push_back(recs[i]);
    end

    // One header record each, with its 16 bytes and no flags
    for (int k = 0; k < com_headers[n].size(); k++) begin
      for (int i = 0; i < 16; i++)
        b[i] = com_headers[n][k][4 + i / 4].data[8 * (i % 4) +: 8];
      found = 0;
      foreach (all[r])
        if (all[r].rtype == REC_HEADER && all[r].data.size() == 2 && all[r].data[0] == {b[7], b[6], b[5], b[4], b[3], b[2], b[1], b[0]}
            && all[r].data[1] == {b[15], b[14], b[13], b[12], b[11], b[10], b[9], b[8]}) begin
          found++;
          if (all[r].word0[59:56] != 0)
            fail($sformatf("partition %0d: header after COM block %0d has flags %b", n, k, all[r].word0[59:56]));
        end
      if (found != 1)
        fail($sformatf("partition %0d: header after COM block %0d: %0d records, expected 1", n, k, found));
    end

    // The payload cut by the block ends with one truncated segment of 48 bytes
    for (int k = 0; k < com_payloads[n].size(); k++) begin
      found = 0;
      foreach (all[r])
        if (all[r].rtype == REC_SEGMENT && all[r].data.size() > 0 && all[r].data[0][31:0] == com_payloads[n][k][4].data) begin
          found++;
          if (all[r].word0[39:32] != 0 || all[r].word0[6:0] != 48 || all[r].word0[58] != 1)
            fail($sformatf("partition %0d: payload cut by COM block %0d: segment %0d of %0d bytes, flags %b", n, k, all[r].word0[39:32], all[r].word0[6:0], all[r].word0[59:56]));
        end
      if (found != 1)
        fail($sformatf("partition %0d: payload cut by COM block %0d: %0d segment records, expected 1", n, k, found));
    end
    $display("top: gen2_com: partition %0d: %0d headers after COM blocks and %0d payloads cut by them found", n, com_headers[n].size(), com_payloads[n].size());
  endfunction

  // Partial COM blocks on both lanes of every Gen 2 link
  task automatic run_gen2_com();
    for (int n = 0; n < PARTS; n++) begin
      link[n] = new(n, RATE_GEN2, 2 * n - 5);
      com_headers[n].delete();
      com_payloads[n].delete();
    end
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(2, MAGIC | 2);
    start_links();
    wait_trained();
    link[2].tx.send(magic_header(link[2], MAGIC | 2));
    for (int round = 0; round < 4; round++) begin
      $display("top: gen2_com: COM, COM, END, SHP blocks on lane %0d at cycle %0d", round % 2, cyc);
      com_round(round % 2);
    end
    settle(200);
    check_all();
    for (int n = 0; n < PARTS; n++)
      check_com_records(n);
  endtask

  // ---------------------------------------------------------------
  // Empty payloads whose pad lasts longer than the record latency

  // An empty segment takes the time of its payload's SDP, however late its END arrives. Only
  // magic headers and empty payloads are sent, so the n-th SDP in the log belongs to the
  // n-th segment record.
  task automatic run_empty_payload();
    bit [7:0] none[$];
    int pad[3] = '{0, 120, 240};
    trace_checker reader;
    act_rec recs[$];
    act_rec acts[$];
    act_rec ovf[$];
    int sdp[$];
    int k;
    longint lag;
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, (n % 2 == 0) ? RATE_GEN2 : RATE_GEN1, 3 - n);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(4, MAGIC | 4);
    start_links();
    wait_trained();
    link[4].tx.send(magic_header(link[4], MAGIC | 4));
    $display("top: empty_payload: empty payloads with 0, 120 and 240 pad dwords, ending with END and EDB");
    for (int n = 0; n < PARTS; n++)
      foreach (pad[i])
        for (int edb = 0; edb < 2; edb++) begin
          link[n].tr.send(link[n].tr.header_packet(0, 0));
          link[n].tr.send(link[n].tr.pb.data_payload(none, 0, edb, pad[i] + n));
          link[n].tr.idle(8);
        end
    settle(200);
    check_all();

    // Compare each empty segment's time with its SDP's
    for (int n = 0; n < PARTS; n++) begin
      sdp.delete();
      foreach (link[n].tx.log[i])
        if (link[n].tx.log[i].dw.k == 4'hF && link[n].tx.log[i].dw.data == OS_SDP && !link[n].tx.log[i].marker)
          sdp.push_back(i);
      reader = new();
      acts.delete();
      foreach (link[n].segs[g]) begin
        recs.delete();
        reader.parse(link[n].segs[g], recs);
        reader.check_rules(recs, acts, ovf, g);
      end
      k = 0;
      foreach (acts[a])
        if (acts[a].rtype == REC_SEGMENT) begin
          if (acts[a].word0[6:0] != 0)
            fail($sformatf("partition %0d: segment record of %0d bytes from an empty payload", n, acts[a].word0[6:0]));
          else if (k < sdp.size()) begin
            lag = acts[a].abs_time - (link[n].tx.log[sdp[k]].sent_ts & 64'h00FF_FFFF_FFFF_FFFF);
            if (lag < 4 || lag > LAT_HI)
              fail($sformatf("partition %0d: empty segment %0d at time %0d, %0d after its SDP", n, k, acts[a].abs_time, lag));
          end
          k++;
        end
      if (k != sdp.size())
        fail($sformatf("partition %0d: %0d empty segment records for %0d payloads", n, k, sdp.size()));
    end
  endtask

  // Own and global trigger records lost in the queue ahead of the banks: as the burst run, with
  // a packet long enough that own triggers are lost too, so the overflow record carries the
  // first and last time of both kinds
  task automatic run_burst_own();
    run_burst(64);
  endtask

  // ---------------------------------------------------------------
  // Queue-full drops twice in one partition, a relock on a lone marker, and configuration
  // words past 0xFFFF

  // Two runs of trigger records lost in the queue ahead of the banks, in partition 4. A link
  // command after each run brings its overflow record, so the second record must count the
  // lost own and global triggers of its own run alone.
  task automatic run_burst_again();
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, 2 * n - 7);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    cfg_write(4, 16'h020, '{32'h0010_0000});
    cfg_write(4, 16'h030, '{32'h1});
    own_from_pulses = 8'h10;
    start_links();
    wait_trained();
    for (int round = 0; round < 2; round++) begin
      $display("top: burst_again: run %0d of lost trigger records in partition 4", round);
      link[4].tr.idle(40);
      link[4].tr.data_packet(64);
      quiesce();
      link[4].tr.send(link[4].tr.link_command(0));
      quiesce();
    end
    cfg_write(4, 16'h030, '{32'h0});
    traffic_all(1);
    settle(200);
    check_all();
    if (overflow_total < 2)
      fail($sformatf("%0d overflow records, expected two from partition 4", overflow_total));
  endtask

  // Lane 0 of every Gen 2 link loses lock and hunts from the block with its fourth invalid
  // header, so it locks 133 blocks later. The retraining has one marker pair every 32 blocks
  // and the last one falls on that block, so lane 0's lock marker is the only marker that
  // can start the merge before the link commands. Lane 1 is up to 80 bits behind. Periodic
  // SKP ordered sets and markers are off, since one inserted ahead of the training would move
  // the markers by a block.
  localparam int RELOCK_MARKERS = 5;
  localparam int RELOCK_GAP = 31;

  task automatic run_relock();
    int relock_skew[PARTS] = '{0, 80, -80, 49, -49, 75, -60, 70};
    for (int n = 0; n < PARTS; n++) begin
      link[n] = new(n, RATE_GEN2, relock_skew[n]);
      link[n].tx.skp_period = 0;
      link[n].tx.marker_period = 0;
    end
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(7, MAGIC | 7);
    start_links();
    wait_trained();
    link[7].tx.send(magic_header(link[7], MAGIC | 7));
    traffic_all(1);
    quiesce();
    for (int round = 0; round < 2; round++) begin
      $display("top: relock: lane 0 of every link locks again on the last of %0d marker pairs", RELOCK_MARKERS);
      for (int n = 0; n < PARTS; n++) begin
        link[n].tx.train_sync_blocks = 0;
        link[n].tx.train_markers = RELOCK_MARKERS;
        link[n].tx.train_gap = RELOCK_GAP;
        link[n].tr.idle(16);
        link[n].tx.send_item('{kind: TI_LOSS, lane: 0, default: 0});
        for (int i = 0; i < 10; i++)
          link[n].tr.send(link[n].tr.link_command(0));
        link[n].tr.send(link[n].tr.header_packet(40, 0));
      end
      quiesce();
    end
    settle(200);
    check_all();
  endtask

  // A packet to partition 7 from address 0xFFFF whose last word, 0x10001 words on, would
  // reach CTRL if the address counter wrapped at 17 bits. The word would clear CTRL.
  task automatic run_cfg_wide();
    bit [31:0] words[$];
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, n - 3);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(7, MAGIC | 7);
    $display("top: cfg_wide: 65,538 words to partition 7 from address 0xFFFF");
    for (int k = 0; k < 65538; k++)
      words.push_back(32'h0);
    cfg_write(7, 16'hFFFF, words);
    cycles(20);
    start_links();
    wait_trained();
    link[7].tx.send(magic_header(link[7], MAGIC | 7));
    traffic_all(2);
    settle(200);
    check_all();
    if (link[7].rows == 0)
      fail("partition 7 wrote no trace after the packet past 0xFFFF");
  endtask

  // ---------------------------------------------------------------
  // A marker without a partner on lane 1, dropped once lane 0 passes the pairing window

  localparam int LONE_PART = 6;
  localparam int LONE_SKEW = 2;

  // Cycles without beats: 64 idle cycles bring the filler that completes the record's row, and
  // the rest covers the pipeline and the drain
  localparam int LONE_STOP = 300;

  // Bits of lane 0 from the start of the marker pair to the last bit of the SKP ordered set,
  // and to the last bit of the dword after it
  localparam int LONE_SKP_END = 2 * 132 + 4 + 3 * 32;
  localparam int LONE_NEXT_END = 3 * 132;

  // Stream log entries of one block, none for the SKP ordered sets
  function automatic void log_block(lane_tx tx, int lane, sdw_t g[4], output int sids[4]);
    for (int d = 0; d < 4; d++)
      sids[d] = (g[d].k == 4'hF && g[d].data == OS_SKP) ? -1 : tx.log_dword(g[d], lane, 0);
  endfunction

  // After a marker pair, lane 0 sends the control block of a link command while lane 1 sends a
  // SYNC block alone. Lane 1's next block holds the LCW, and lane 0's holds COM, COM, SKP, END,
  // whose SKP is the first dword of lane 0 that ends more than 80 bit times after lane 1's
  // marker. Lane 1's third block repeats lane 0's second, so that the SKP ordered sets stand at
  // the same stripe position, and a marker pair follows. Returns the LCW dword.
  function automatic bit [31:0] put_lone_marker(link_ctx l);
    lane_tx tx;
    sdw_t lc[$];
    sdw_t sync[4];
    sdw_t skip_block[4];
    sdw_t g[4][2][4];
    int sids[4][2][4];
    longint start;
    tx = l.tx;

    // Place the SKP's beat so that it ends before lane 0's next dword does
    while (((tx.pushed[0] + LONE_SKP_END + 39) / 40) * 40 >= tx.pushed[0] + LONE_NEXT_END)
      tx.put_idle_unit();
    start = tx.pushed[0];
    tx.put_marker_unit();

    // Blocks of the three rounds
    lc = l.tr.link_command(0);
    skip_block[0] = mk_os(OS_COM);
    skip_block[1] = mk_os(OS_COM);
    skip_block[2] = mk_os(OS_SKP);
    skip_block[3] = mk_os(OS_END);
    for (int d = 0; d < 4; d++) begin
      sync[d] = mk_os(OS_COM);
      g[1][0][d] = lc[d];
      g[1][1][d] = sync[d];
      g[2][0][d] = skip_block[d];
      g[2][1][d] = lc[4 + d];
      g[3][0][d] = mk_data(32'h0);
      g[3][1][d] = skip_block[d];
      sids[1][1][d] = -1;
    end

    // Log in stream order, the lone marker taking no place
    log_block(tx, 0, g[1][0], sids[1][0]);
    log_block(tx, 1, g[2][1], sids[2][1]);
    log_block(tx, 0, g[2][0], sids[2][0]);
    log_block(tx, 0, g[3][0], sids[3][0]);
    log_block(tx, 1, g[3][1], sids[3][1]);

    // Put the rounds on the lanes in time order
    for (int r = 1; r <= 3; r++)
      for (int lane = 0; lane < 2; lane++)
        tx.put_block2(lane, g[r][lane], sids[r][lane], 0);
    tx.put_marker_unit();
    l.stop_bit = start + LONE_SKP_END;
    return lc[4].data;
  endfunction

  function automatic bit link_record_seen(int n, bit [31:0] lcw);
    trace_checker reader;
    act_rec recs[$];
    reader = new();
    reader.parse(link[n].segs[seg], recs);
    foreach (recs[i])
      if (recs[i].rtype == REC_LINK && recs[i].word0[31:0] == lcw)
        return 1;
    return 0;
  endfunction

  // The link command's dwords have all arrived when the beats stop, so its record must reach the
  // trace during the stop, with no later beat
  task automatic run_lone_marker();
    bit [31:0] lcw;
    for (int n = 0; n < PARTS; n++)
      link[n] = new(n, RATE_GEN2, (n == LONE_PART) ? LONE_SKEW : 0);
    power_up();
    rb_started = 1;
    trace_ready = 1;
    cfg_noop();
    cfg_write(8, 16'h000, '{32'h1F});
    setup_trigger(LONE_PART, MAGIC | LONE_PART);

    // Train partition 6 alone
    link[LONE_PART].tx.start_training(2'b11, 0);
    link[LONE_PART].on = 1;
    wait_trained();
    link[LONE_PART].tx.send(magic_header(link[LONE_PART], MAGIC | LONE_PART));
    link[LONE_PART].tr.send(link[LONE_PART].tr.link_command(0));
    wait_sent();

    lcw = put_lone_marker(link[LONE_PART]);
    $display("top: lone_marker: SYNC block alone on lane 1 of partition %0d ahead of the link command %h", LONE_PART, lcw);
    while (link[LONE_PART].on)
      cycles(1);
    $display("top: lone_marker: beats stop at cycle %0d, after the beat with the SKP ordered set", cyc);
    cycles(LONE_STOP);
    if (link_record_seen(LONE_PART, lcw))
      $display("top: lone_marker: link command record in the trace at cycle %0d, before the beats resume", cyc);
    else
      fail($sformatf("partition %0d: no link command record %h in the trace %0d cycles after its last beat", LONE_PART, lcw, LONE_STOP));

    // Resume and compare the whole trace
    link[LONE_PART].on = 1;
    link[LONE_PART].tr.send(link[LONE_PART].tr.link_command(0));
    link[LONE_PART].tr.send(link[LONE_PART].tr.header_packet(40, 0));
    settle(200);
    check_all();
  endtask

  // ---------------------------------------------------------------
  // Main

  // Per-test state, cleared again when a run lists several tests
  function automatic void clear_test_state();
    seg = 0;
    beats_total = 0;
    release_cyc.delete();
    reset_cyc.delete();
    xtrig_cyc.delete();
    mask_cyc.delete();
    mask_val.delete();
    rotation_beats = 0;
    prev_stall = 0;
    ready_pct = 0;
    latency_max = 0;
    all_fire_cycles = 0;
    overflow_total = 0;
    busy_from_ns = 0.0;
    busy_to_ns = 0.0;
    busy_from = -1;
    busy_to = -1;
    busy_beats = 0;
    ready_random = 0;
    check_rotation = 0;
    check_busy = 0;
    last_source = -1;
    check_promptness = 0;
    own_from_pulses = 0;
    ready_toggle = 0;
    check_rate = 0;
    rate_cycles = 0;
    rate_beats = 0;
    ready_drops = 0;
    foreach (trace_sig[n])
      trace_sig[n] = 0;
    scan_random = 0;
  endfunction

  function automatic void split_tests(string list, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    string names[$];
    errors = 0;
    cyc = 0;
    rb_driven = 0;
    rb_checked = 0;
    cfg_accepted = 0;
    rb_started = 0;
    rb_busy = 0;
    scan_state = 64'h5EED_0F5C_A11B_175F;
    clear_test_state();
    // Start with the resets released, so that the power-up reset asserts them with an edge. Gate models of
    // flops with an asynchronous clear react to that edge only.
    core_rst_n = 1;
    for (int n = 0; n < PARTS; n++) begin
      rx_valid[n] = 0;
      rx_rst_n[n] = 1;
    end
    #(0.1);
    core_rst_n = 0;
    for (int n = 0; n < PARTS; n++)
      rx_rst_n[n] = 0;

    // Run each listed test in turn, each from its own power-up reset
    split_tests(test, names);
    foreach (names[i]) begin
      if (i > 0)
        clear_test_state();
      test = names[i];
      $display("top: test %s, core clock %0.3f ns", test, period_ns);
      case (test)
        "workload": run_workload();
        "triggers": run_triggers();
        "config": run_config();
        "resets": run_resets();
        "drain": run_drain();
        "gen1": run_gen1();
        "errors": run_errors();
        "overflow": run_overflow();
        "program": run_program();
        "long": run_long();
        "burst": run_burst(40);
        "burst_own": run_burst_own();
        "burst_again": run_burst_again();
        "relock": run_relock();
        "cfg_wide": run_cfg_wide();
        "lone_marker": run_lone_marker();
        "gen2_com": run_gen2_com();
        "empty_payload": run_empty_payload();
        "ready_drop": run_ready_drop();
        "ready_toggle": run_ready_toggle();
        "ready_stall": run_ready_stall();
        "scan_func": begin
          scan_random = 1;
          run_workload();
        end
        default: fail($sformatf("unknown test %s", test));
      endcase
      $display("top: %s: %0d trace beats, signature %h", test, beats_total,
               trace_sig[0] ^ trace_sig[1] ^ trace_sig[2] ^ trace_sig[3] ^ trace_sig[4] ^ trace_sig[5] ^ trace_sig[6] ^ trace_sig[7]);
    end
    $display("top: %0d readback cycles checked", rb_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog, 80 us for each listed test
  initial begin
    string list;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if ($test$plusargs("test=long"))
      #(140000.0);
    #(80000.0);
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        #(80000.0);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
