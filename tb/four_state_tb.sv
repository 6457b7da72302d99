// Four-state reset check of the top

`timescale 1ns/1fs

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RX_PERIOD_NS = 4.0;
  localparam real RESET_NS = 32.0;
  localparam real SAMPLE_NS = 0.02;
  localparam int  CHECK_CYCLES = 400;

  logic         core_clk;
  logic         core_rst_n;
  logic [7:0]   rx_clk;
  logic [7:0]   rx_rst_n;
  logic [39:0]  rx_lane0 [8];
  logic [39:0]  rx_lane1 [8];
  logic [7:0]   rx_valid;
  logic [7:0]   rx_rate;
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

  real    core_hold_ns;
  real    rx_hold_ns;
  bit     free_x;
  bit     idle_data_free;
  bit     in_core_reset;
  bit     checking;
  int     samples;
  int     forced_errors;
  int     control_errors;
  int     data_errors;
  int     data_notes;
  int     core_edges;
  int     rx_edges [8];
  int     rx_fewest;
  string  output_name [10];
  int     seen_count [10];

  // Run the clocks from power-up, the receive clocks unrelated to the core clock
  initial begin
    real phase_ns;
    phase_ns = 0.1;
    void'($value$plusargs("core_phase_ns=%f", phase_ns));
    core_clk = 1'b0;
    #(phase_ns);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_rx_clock
    initial begin
      rx_clk[n] = 1'b0;
      #(0.37 + 0.45 * n);
      forever begin
        rx_clk[n] = 1'b1;
        #(RX_PERIOD_NS / 2.0);
        rx_clk[n] = 1'b0;
        #(RX_PERIOD_NS / 2.0);
      end
    end
  end

  // Count the clock edges that each reset sees
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_edges++;

  for (genvar n = 0; n < 8; n++) begin : g_rx_edges
    always @(posedge rx_clk[n])
      if (rx_rst_n[n] === 1'b0)
        rx_edges[n]++;
  end

  // Record each X or Z once per output, and count every sample that has one
  function automatic void report(int index, string kind, logic [255:0] value);
    if (seen_count[index] == 0)
      $display("four_state: %s %s has X or Z bits at %0.3f ns: %0h", kind, output_name[index], $realtime, value);
    seen_count[index]++;
  endfunction

  task automatic check_control(int index, logic [255:0] value);
    if ($isunknown(value)) begin
      control_errors++;
      report(index, "FAIL control output", value);
    end
  endtask

  task automatic check_data(int index, logic [255:0] value, logic valid);
    if ($isunknown(value)) begin
      if (!idle_data_free || valid !== 1'b0) begin
        data_errors++;
        report(index, "FAIL data output", value);
      end else begin
        data_notes++;
        report(index, "note: data output with its valid at 0", value);
      end
    end
  endtask

  // Check the outputs just after each core clock edge
  always @(core_clk) begin
    #(SAMPLE_NS);
    if (in_core_reset && (cfg_ready !== 1'b0 || trace_valid !== 1'b0)) begin
      forced_errors++;
      if (forced_errors <= 5)
        $display("four_state: FAIL cfg_ready %b, trace_valid %b at %0.3f ns, while core_rst_n is asserted", cfg_ready, trace_valid, $realtime);
    end
    if (checking) begin
      samples++;
      check_control(0, cfg_ready);
      check_control(1, trace_valid);
      check_control(2, rb0_out_valid);
      check_control(3, rb1_out_valid);
      check_control(4, xtrig_out);
      check_data(5, trace_data, trace_valid);
      check_data(6, trace_source, trace_valid);
      check_data(7, rb0_out, 1'b1);
      check_data(8, rb1_out, 1'b1);
      check_data(9, scan_out, 1'b1);
    end
  end

  // Drive the inputs that the specification leaves free while their valid is 0
  task automatic idle_inputs();
    for (int n = 0; n < 8; n++) begin
      rx_lane0[n] = free_x ? 'x : '0;
      rx_lane1[n] = free_x ? 'x : '0;
      rx_rate[n] = free_x ? 1'bx : 1'b0;
    end
    cfg_data = free_x ? 'x : '0;
    cfg_last = free_x ? 1'bx : 1'b0;
  endtask

  // Release each reset after its hold time, counted from power-up
  task automatic release_core_reset();
    #(core_hold_ns);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  task automatic release_rx_resets();
    #(rx_hold_ns);
    rx_rst_n = '1;
  endtask

  // Send the usual first packet, a one-word no-op
  task automatic send_noop();
    int guard;
    guard = 0;
    do begin
      @(posedge core_clk);
      #0.1;
      guard++;
    end while (cfg_ready !== 1'b1 && guard < 100);
    if (cfg_ready !== 1'b1)
      $display("four_state: note: cfg_ready is %b, the no-op packet waits", cfg_ready);
    cfg_valid = 1'b1;
    cfg_data = 32'hF000_0000;
    cfg_last = 1'b1;
    do begin
      @(posedge core_clk);
      #0.1;
      guard++;
    end while (cfg_ready !== 1'b1 && guard < 200);
    cfg_valid = 1'b0;
    idle_inputs();
  endtask

  initial begin
    core_hold_ns = RESET_NS;
    rx_hold_ns = RESET_NS;
    void'($value$plusargs("core_hold_ns=%f", core_hold_ns));
    void'($value$plusargs("rx_hold_ns=%f", rx_hold_ns));
    free_x = !$test$plusargs("free_known");
    idle_data_free = $test$plusargs("idle_data_free");
    output_name = '{"cfg_ready", "trace_valid", "rb0_out_valid", "rb1_out_valid", "xtrig_out",
                    "trace_data", "trace_source", "rb0_out", "rb1_out", "scan_out"};
    foreach (seen_count[i])
      seen_count[i] = 0;
    core_edges = 0;
    foreach (rx_edges[n])
      rx_edges[n] = 0;
    checking = 1'b0;
    samples = 0;
    forced_errors = 0;
    control_errors = 0;
    data_errors = 0;
    data_notes = 0;

    // Power up with every reset asserted and the other inputs at known values
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    in_core_reset = 1'b1;
    rx_valid = '0;
    cfg_valid = 1'b0;
    trace_ready = 1'b1;
    rb0_in = '0;
    rb0_in_valid = 1'b0;
    rb1_in = '0;
    rb1_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
    $display("four_state: core reset held %0.3f ns, receive resets %0.3f ns, free inputs at %s", core_hold_ns, rx_hold_ns, free_x ? "X" : "0");
    if (idle_data_free)
      $display("four_state: trace_data and trace_source may be X while trace_valid is 0");
    if (core_hold_ns < RESET_NS || rx_hold_ns < RESET_NS) begin
      $display("four_state: FAIL a reset is held for less than its minimum of %0.1f ns", RESET_NS);
      $finish;
    end

    // Release the resets, each after its own hold time
    fork
      release_core_reset();
      release_rx_resets();
    join
    checking = 1'b1;
    rx_fewest = rx_edges[0];
    foreach (rx_edges[n])
      if (rx_edges[n] < rx_fewest)
        rx_fewest = rx_edges[n];
    $display("four_state: all resets released at %0.3f ns, after %0d core clock edges and at least %0d receive clock edges in reset",
             $realtime, core_edges, rx_fewest);
    $display("four_state: checking every output after each core clock edge for %0d cycles", CHECK_CYCLES);

    // Wait, send the first configuration packet and wait again
    repeat (CHECK_CYCLES / 2) @(posedge core_clk);
    send_noop();
    $display("four_state: no-op packet sent by %0.3f ns", $realtime);
    repeat (CHECK_CYCLES / 2) @(posedge core_clk);
    #(CORE_PERIOD_NS);
    checking = 1'b0;

    $display("four_state: %0d samples, cfg_ready %b, trace_valid %b, xtrig_out %b, rb0_out_valid %b, rb1_out_valid %b",
             samples, cfg_ready, trace_valid, xtrig_out, rb0_out_valid, rb1_out_valid);
    foreach (seen_count[i])
      if (seen_count[i] > 0)
        $display("four_state: %s unknown in %0d of %0d samples", output_name[i], seen_count[i], samples);
    $display("four_state: %0d control, %0d data, %0d in-reset failures, %0d data notes",
             control_errors, data_errors, forced_errors, data_notes);
    if (control_errors + data_errors + forced_errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $display("FOUR_STATE END");
    $finish;
  end

  initial begin
    #5us;
    $display("four_state: FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
