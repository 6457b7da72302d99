// Capture front end partition

module cfe_partition #(
  parameter int MATCHERS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [39:0]  rx_lane0,
  input  logic [39:0]  rx_lane1,
  input  logic         rx_valid,
  input  logic         rx_rate,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_last,
  input  logic         drain_req,
  output logic         drain_row_done,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  input  logic [255:0] rb_in,
  input  logic         rb_in_valid,
  output logic [255:0] rb_out,
  output logic         rb_out_valid,
  output logic         trig_out,
  input  logic         trig_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ts,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  // Cycles from the delineator taking in a dword to its framed output
  localparam int DelineatorLatency = 4;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core reset

  logic rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Receive path

  logic             rx_path_rst_n;
  logic             fifo_valid;
  logic             fifo_ready;
  logic [39:0]      fifo_lane0;
  logic [39:0]      fifo_lane1;
  logic [1:0][39:0] fifo_lanes;
  logic             fifo_beat;
  logic             fifo_rate;
  logic             beat_take;
  logic [1:0]       beat_ready;

  rx_fifo u_rx_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_lane0      (rx_lane0),
    .rx_lane1      (rx_lane1),
    .rx_valid      (rx_valid),
    .rx_rate       (rx_rate),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_path_rst_n (rx_path_rst_n),
    .rd_valid      (fifo_valid),
    .rd_ready      (fifo_ready),
    .rd_lane0      (fifo_lane0),
    .rd_lane1      (fifo_lane1),
    .rd_beat       (fifo_beat),
    .rd_rate       (fifo_rate)
  );

  // Both lanes take each entry together
  assign fifo_ready = &beat_ready;
  assign beat_take = fifo_valid && fifo_ready;
  assign fifo_lanes = {fifo_lane1, fifo_lane0};

  logic [1:0]       aligned_valid;
  logic [1:0]       aligned_lock;
  logic [1:0]       aligned_loss;
  logic [1:0][31:0] aligned_data;
  logic [1:0][3:0]  aligned_k;
  logic [1:0]       aligned_err;
  logic [1:0]       aligned_first;
  logic [1:0]       aligned_rate;
  logic [1:0][10:0] aligned_tag;

  logic [1:0]       lane_valid;
  logic [1:0]       lane_skip;
  logic [1:0]       lane_marker;
  logic [1:0]       lane_lock;
  logic [1:0]       lane_loss;
  logic [1:0][31:0] lane_data;
  logic [1:0][3:0]  lane_k;
  logic [1:0]       lane_err;
  logic [1:0]       lane_rate;
  logic [1:0][10:0] lane_tag;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lane_aligner u_aligner (
      .core_clk   (core_clk),
      .rst_n      (rx_path_rst_n),
      .beat_ready (beat_ready[lane]),
      .beat_take  (beat_take),
      .beat_valid (fifo_beat),
      .beat_rate  (fifo_rate),
      .beat_data  (fifo_lanes[lane]),
      .out_valid  (aligned_valid[lane]),
      .out_lock   (aligned_lock[lane]),
      .out_loss   (aligned_loss[lane]),
      .out_data   (aligned_data[lane]),
      .out_k      (aligned_k[lane]),
      .out_err    (aligned_err[lane]),
      .out_first  (aligned_first[lane]),
      .out_rate   (aligned_rate[lane]),
      .out_tag    (aligned_tag[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .locked     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    descrambler u_descrambler (
      .core_clk   (core_clk),
      .rst_n      (rx_path_rst_n),
      .in_valid   (aligned_valid[lane]),
      .in_lock    (aligned_lock[lane]),
      .in_loss    (aligned_loss[lane]),
      .in_data    (aligned_data[lane]),
      .in_k       (aligned_k[lane]),
      .in_err     (aligned_err[lane]),
      .in_first   (aligned_first[lane]),
      .in_rate    (aligned_rate[lane]),
      .in_tag     (aligned_tag[lane]),
      .out_valid  (lane_valid[lane]),
      .out_skip   (lane_skip[lane]),
      .out_marker (lane_marker[lane]),
      .out_lock   (lane_lock[lane]),
      .out_loss   (lane_loss[lane]),
      .out_data   (lane_data[lane]),
      .out_k      (lane_k[lane]),
      .out_err    (lane_err[lane]),
      .out_rate   (lane_rate[lane]),
      .out_tag    (lane_tag[lane])
    );
  end

  logic        sym_valid;
  logic [31:0] sym_data;
  logic [3:0]  sym_k;
  logic        sym_err;
  logic [1:0]  lane_locked;

  lane_merge u_lane_merge (
    .core_clk     (core_clk),
    .rst_n        (rx_path_rst_n),
    .lane0_valid  (lane_valid[0]),
    .lane0_skip   (lane_skip[0]),
    .lane0_marker (lane_marker[0]),
    .lane0_lock   (lane_lock[0]),
    .lane0_loss   (lane_loss[0]),
    .lane0_data   (lane_data[0]),
    .lane0_k      (lane_k[0]),
    .lane0_err    (lane_err[0]),
    .lane0_rate   (lane_rate[0]),
    .lane0_tag    (lane_tag[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_skip   (lane_skip[1]),
    .lane1_marker (lane_marker[1]),
    .lane1_lock   (lane_lock[1]),
    .lane1_loss   (lane_loss[1]),
    .lane1_data   (lane_data[1]),
    .lane1_k      (lane_k[1]),
    .lane1_err    (lane_err[1]),
    .lane1_rate   (lane_rate[1]),
    .lane1_tag    (lane_tag[1]),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_k        (sym_k),
    .sym_err      (sym_err),
    .lane_locked  (lane_locked)
  );

  // ---------------------------------------------------------------------------
  // Framing

  logic        dl_start;
  logic [1:0]  dl_class;
  logic        dl_valid;
  logic [31:0] dl_data;
  logic [2:0]  dl_bytes;
  logic        dl_first;
  logic        dl_end;
  logic [2:0]  dl_flags;
  logic        dl_event;
  logic [2:0]  dl_event_code;

  delineator u_delineator (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_k         (sym_k),
    .sym_err       (sym_err),
    .lane_locked   (lane_locked),
    .dl_start      (dl_start),
    .dl_class      (dl_class),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_bytes      (dl_bytes),
    .dl_first      (dl_first),
    .dl_end        (dl_end),
    .dl_flags      (dl_flags),
    .dl_event      (dl_event),
    .dl_event_code (dl_event_code)
  );

  // ---------------------------------------------------------------------------
  // Configuration

  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_data;

  cfg_decoder u_cfg_decoder (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_last  (cfg_last),
    .cfg_ready (cfg_ready),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_data  (reg_data)
  );

  // ---------------------------------------------------------------------------
  // Trigger

  logic [127:0]        window;
  logic [1:0]          window_class;
  logic                window_first;
  logic                eval_valid;
  logic [MATCHERS-1:0] match_flags;
  logic                fire;

  header_window u_header_window (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .dl_valid     (dl_valid),
    .dl_data      (dl_data),
    .dl_class     (dl_class),
    .dl_first     (dl_first),
    .window       (window),
    .window_class (window_class),
    .window_first (window_first),
    .eval_valid   (eval_valid)
  );

  for (genvar m = 0; m < MATCHERS; m++) begin : g_matcher
    matcher #(
      .INDEX (m)
    ) u_matcher (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_data     (reg_data),
      .window       (window),
      .window_class (window_class),
      .window_first (window_first),
      .flag         (match_flags[m])
    );
  end

  sequencer #(
    .MATCHERS (MATCHERS)
  ) u_sequencer (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_data    (reg_data),
    .eval_valid  (eval_valid),
    .match_flags (match_flags),
    .fire        (fire)
  );

  // Trigger and timestamp pin registers
  logic        trig_in_q;
  logic [55:0] ts_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
      trig_in_q <= 1'b0;
      ts_q <= '0;
    end else begin
      trig_out <= fire;
      trig_in_q <= trig_in;
      ts_q <= ts[55:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Capture

  logic        capture_enable;
  logic        keep_start;
  logic        keep_valid;
  logic        keep_end;
  logic        keep_event;
  logic [10:0] free_words;
  logic [3:0]  commit_words;
  logic        write_valid;
  logic [63:0] write_data;

  capture_filter u_capture_filter (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .dl_start       (dl_start),
    .dl_class       (dl_class),
    .dl_valid       (dl_valid),
    .dl_end         (dl_end),
    .dl_event       (dl_event),
    .capture_enable (capture_enable),
    .keep_start     (keep_start),
    .keep_valid     (keep_valid),
    .keep_end       (keep_end),
    .keep_event     (keep_event)
  );

  capture_packer #(
    .TIME_DELAY (DelineatorLatency)
  ) u_capture_packer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .capture_enable (capture_enable),
    .keep_start     (keep_start),
    .dl_class       (dl_class),
    .keep_valid     (keep_valid),
    .dl_data        (dl_data),
    .dl_bytes       (dl_bytes),
    .keep_end       (keep_end),
    .dl_flags       (dl_flags),
    .keep_event     (keep_event),
    .dl_event_code  (dl_event_code),
    .fire           (fire),
    .trig_in_q      (trig_in_q),
    .ts_q           (ts_q),
    .free_words     (free_words),
    .commit_words   (commit_words),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  // ---------------------------------------------------------------------------
  // Banks and drain

  logic         row_done;
  logic         read_request;
  logic [7:0]   read_row;
  logic         row_freed;
  logic [255:0] read_data;
  logic [3:0]   read_valid;

  trace_banks u_trace_banks (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .commit_words (commit_words),
    .free_words   (free_words),
    .row_done     (row_done),
    .read_request (read_request),
    .read_row     (read_row),
    .row_freed    (row_freed),
    .read_data    (read_data),
    .read_valid   (read_valid)
  );

  drain_port u_drain_port (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .drain_req      (drain_req),
    .drain_row_done (drain_row_done),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .row_done       (row_done),
    .read_request   (read_request),
    .read_row       (read_row),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .row_freed      (row_freed)
  );

  // ---------------------------------------------------------------------------
  // Readback bus

  readback_stage u_readback_stage (
    .core_clk     (core_clk),
    .rb_in        (rb_in),
    .rb_in_valid  (rb_in_valid),
    .rb_out       (rb_out),
    .rb_out_valid (rb_out_valid)
  );

endmodule
