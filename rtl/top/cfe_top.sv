// Capture front end top

module cfe_top (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Receive lanes of partition 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [39:0]  rx0_lane0,
  input  logic [39:0]  rx0_lane1,
  input  logic         rx0_valid,
  input  logic         rx0_rate,

  // Receive lanes of partition 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [39:0]  rx1_lane0,
  input  logic [39:0]  rx1_lane1,
  input  logic         rx1_valid,
  input  logic         rx1_rate,

  // Receive lanes of partition 2
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [39:0]  rx2_lane0,
  input  logic [39:0]  rx2_lane1,
  input  logic         rx2_valid,
  input  logic         rx2_rate,

  // Receive lanes of partition 3
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [39:0]  rx3_lane0,
  input  logic [39:0]  rx3_lane1,
  input  logic         rx3_valid,
  input  logic         rx3_rate,

  // Receive lanes of partition 4
  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [39:0]  rx4_lane0,
  input  logic [39:0]  rx4_lane1,
  input  logic         rx4_valid,
  input  logic         rx4_rate,

  // Receive lanes of partition 5
  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [39:0]  rx5_lane0,
  input  logic [39:0]  rx5_lane1,
  input  logic         rx5_valid,
  input  logic         rx5_rate,

  // Receive lanes of partition 6
  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [39:0]  rx6_lane0,
  input  logic [39:0]  rx6_lane1,
  input  logic         rx6_valid,
  input  logic         rx6_rate,

  // Receive lanes of partition 7
  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [39:0]  rx7_lane0,
  input  logic [39:0]  rx7_lane1,
  input  logic         rx7_valid,
  input  logic         rx7_rate,

  // Configuration
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_last,

  // Trace stream
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [255:0] trace_data,
  output logic [2:0]   trace_source,

  // Readback buses
  input  logic [255:0] rb0_in,
  input  logic         rb0_in_valid,
  output logic [255:0] rb0_out,
  output logic         rb0_out_valid,
  input  logic [255:0] rb1_in,
  input  logic         rb1_in_valid,
  output logic [255:0] rb1_out,
  output logic         rb1_out_valid,

  // Global trigger
  output logic         xtrig_out,

  // Scan
  input  logic         scan_en,
  input  logic [113:0] scan_in,
  output logic [113:0] scan_out
);

  logic rst_n;

  logic [7:0]        partition_cfg_valid;
  logic [7:0]        partition_cfg_ready;
  logic [7:0][31:0]  partition_cfg_data;
  logic [7:0]        partition_cfg_last;
  logic [7:0]        xtrig_mask;

  logic [7:0]        drain_req;
  logic [7:0]        drain_row_done;
  logic [7:0]        drain_valid;
  logic [7:0][255:0] drain_data;

  logic [7:0]        trig_out;
  logic              trig_in;
  logic [7:0][63:0]  ts;

  logic [7:0][255:0] rb_link;
  logic [7:0]        rb_link_valid;

  // Synchronize the core reset for the top's own registers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // Configuration router
  cfg_router u_cfg_router (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .async_rst_n     (core_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .partition_valid (partition_cfg_valid),
    .partition_ready (partition_cfg_ready),
    .partition_data  (partition_cfg_data),
    .partition_last  (partition_cfg_last),
    .xtrig_mask      (xtrig_mask)
  );

  // Global trigger
  xtrig_combiner u_xtrig_combiner (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .trig_out  (trig_out),
    .mask      (xtrig_mask),
    .trig_in   (trig_in),
    .xtrig_out (xtrig_out)
  );

  // Timestamp
  timestamp_counter u_timestamp_counter (
    .clk   (core_clk),
    .rst_n (rst_n),
    .ts    (ts)
  );

  // Drain and trace stream
  drain_arbiter u_drain_arbiter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .async_rst_n    (core_rst_n),
    .scan_en        (scan_en),
    .drain_req      (drain_req),
    .drain_row_done (drain_row_done),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .trace_source   (trace_source)
  );

  // Readback buses, upper row west to east through 0 to 3, lower row through 4 to 7.
  // Each partition holds its own two stages, so the top adds no register.
  assign rb0_out = rb_link[3];
  assign rb0_out_valid = rb_link_valid[3];
  assign rb1_out = rb_link[7];
  assign rb1_out_valid = rb_link_valid[7];

  // Each partition's thirteen chains take their own top ports, partition N on scan_in[13N+12:13N]. The
  // top's own ten chains on scan_in[113:104] and scan_out[113:104] are stitched after placement.
  assign scan_out[113:104] = '0;

  // Partition 0
  cfe_partition u_partition_0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx0_clk),
    .rx_rst_n       (rx0_rst_n),
    .rx_lane0       (rx0_lane0),
    .rx_lane1       (rx0_lane1),
    .rx_valid       (rx0_valid),
    .rx_rate        (rx0_rate),
    .cfg_valid      (partition_cfg_valid[0]),
    .cfg_ready      (partition_cfg_ready[0]),
    .cfg_data       (partition_cfg_data[0]),
    .cfg_last       (partition_cfg_last[0]),
    .drain_req      (drain_req[0]),
    .drain_row_done (drain_row_done[0]),
    .drain_valid    (drain_valid[0]),
    .drain_data     (drain_data[0]),
    .rb_in          (rb0_in),
    .rb_in_valid    (rb0_in_valid),
    .rb_out         (rb_link[0]),
    .rb_out_valid   (rb_link_valid[0]),
    .trig_out       (trig_out[0]),
    .trig_in        (trig_in),
    .ts             (ts[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12:0]),
    .scan_out       (scan_out[12:0])
  );

  // Partition 1
  cfe_partition u_partition_1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx1_clk),
    .rx_rst_n       (rx1_rst_n),
    .rx_lane0       (rx1_lane0),
    .rx_lane1       (rx1_lane1),
    .rx_valid       (rx1_valid),
    .rx_rate        (rx1_rate),
    .cfg_valid      (partition_cfg_valid[1]),
    .cfg_ready      (partition_cfg_ready[1]),
    .cfg_data       (partition_cfg_data[1]),
    .cfg_last       (partition_cfg_last[1]),
    .drain_req      (drain_req[1]),
    .drain_row_done (drain_row_done[1]),
    .drain_valid    (drain_valid[1]),
    .drain_data     (drain_data[1]),
    .rb_in          (rb_link[0]),
    .rb_in_valid    (rb_link_valid[0]),
    .rb_out         (rb_link[1]),
    .rb_out_valid   (rb_link_valid[1]),
    .trig_out       (trig_out[1]),
    .trig_in        (trig_in),
    .ts             (ts[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[25:13]),
    .scan_out       (scan_out[25:13])
  );

  // Partition 2
  cfe_partition u_partition_2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx2_clk),
    .rx_rst_n       (rx2_rst_n),
    .rx_lane0       (rx2_lane0),
    .rx_lane1       (rx2_lane1),
    .rx_valid       (rx2_valid),
    .rx_rate        (rx2_rate),
    .cfg_valid      (partition_cfg_valid[2]),
    .cfg_ready      (partition_cfg_ready[2]),
    .cfg_data       (partition_cfg_data[2]),
    .cfg_last       (partition_cfg_last[2]),
    .drain_req      (drain_req[2]),
    .drain_row_done (drain_row_done[2]),
    .drain_valid    (drain_valid[2]),
    .drain_data     (drain_data[2]),
    .rb_in          (rb_link[1]),
    .rb_in_valid    (rb_link_valid[1]),
    .rb_out         (rb_link[2]),
    .rb_out_valid   (rb_link_valid[2]),
    .trig_out       (trig_out[2]),
    .trig_in        (trig_in),
    .ts             (ts[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[38:26]),
    .scan_out       (scan_out[38:26])
  );

  // Partition 3
  cfe_partition u_partition_3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx3_clk),
    .rx_rst_n       (rx3_rst_n),
    .rx_lane0       (rx3_lane0),
    .rx_lane1       (rx3_lane1),
    .rx_valid       (rx3_valid),
    .rx_rate        (rx3_rate),
    .cfg_valid      (partition_cfg_valid[3]),
    .cfg_ready      (partition_cfg_ready[3]),
    .cfg_data       (partition_cfg_data[3]),
    .cfg_last       (partition_cfg_last[3]),
    .drain_req      (drain_req[3]),
    .drain_row_done (drain_row_done[3]),
    .drain_valid    (drain_valid[3]),
    .drain_data     (drain_data[3]),
    .rb_in          (rb_link[2]),
    .rb_in_valid    (rb_link_valid[2]),
    .rb_out         (rb_link[3]),
    .rb_out_valid   (rb_link_valid[3]),
    .trig_out       (trig_out[3]),
    .trig_in        (trig_in),
    .ts             (ts[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[51:39]),
    .scan_out       (scan_out[51:39])
  );

  // Partition 4
  cfe_partition u_partition_4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx4_clk),
    .rx_rst_n       (rx4_rst_n),
    .rx_lane0       (rx4_lane0),
    .rx_lane1       (rx4_lane1),
    .rx_valid       (rx4_valid),
    .rx_rate        (rx4_rate),
    .cfg_valid      (partition_cfg_valid[4]),
    .cfg_ready      (partition_cfg_ready[4]),
    .cfg_data       (partition_cfg_data[4]),
    .cfg_last       (partition_cfg_last[4]),
    .drain_req      (drain_req[4]),
    .drain_row_done (drain_row_done[4]),
    .drain_valid    (drain_valid[4]),
    .drain_data     (drain_data[4]),
    .rb_in          (rb1_in),
    .rb_in_valid    (rb1_in_valid),
    .rb_out         (rb_link[4]),
    .rb_out_valid   (rb_link_valid[4]),
    .trig_out       (trig_out[4]),
    .trig_in        (trig_in),
    .ts             (ts[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[64:52]),
    .scan_out       (scan_out[64:52])
  );

  // Partition 5
  cfe_partition u_partition_5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx5_clk),
    .rx_rst_n       (rx5_rst_n),
    .rx_lane0       (rx5_lane0),
    .rx_lane1       (rx5_lane1),
    .rx_valid       (rx5_valid),
    .rx_rate        (rx5_rate),
    .cfg_valid      (partition_cfg_valid[5]),
    .cfg_ready      (partition_cfg_ready[5]),
    .cfg_data       (partition_cfg_data[5]),
    .cfg_last       (partition_cfg_last[5]),
    .drain_req      (drain_req[5]),
    .drain_row_done (drain_row_done[5]),
    .drain_valid    (drain_valid[5]),
    .drain_data     (drain_data[5]),
    .rb_in          (rb_link[4]),
    .rb_in_valid    (rb_link_valid[4]),
    .rb_out         (rb_link[5]),
    .rb_out_valid   (rb_link_valid[5]),
    .trig_out       (trig_out[5]),
    .trig_in        (trig_in),
    .ts             (ts[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[77:65]),
    .scan_out       (scan_out[77:65])
  );

  // Partition 6
  cfe_partition u_partition_6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx6_clk),
    .rx_rst_n       (rx6_rst_n),
    .rx_lane0       (rx6_lane0),
    .rx_lane1       (rx6_lane1),
    .rx_valid       (rx6_valid),
    .rx_rate        (rx6_rate),
    .cfg_valid      (partition_cfg_valid[6]),
    .cfg_ready      (partition_cfg_ready[6]),
    .cfg_data       (partition_cfg_data[6]),
    .cfg_last       (partition_cfg_last[6]),
    .drain_req      (drain_req[6]),
    .drain_row_done (drain_row_done[6]),
    .drain_valid    (drain_valid[6]),
    .drain_data     (drain_data[6]),
    .rb_in          (rb_link[5]),
    .rb_in_valid    (rb_link_valid[5]),
    .rb_out         (rb_link[6]),
    .rb_out_valid   (rb_link_valid[6]),
    .trig_out       (trig_out[6]),
    .trig_in        (trig_in),
    .ts             (ts[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[90:78]),
    .scan_out       (scan_out[90:78])
  );

  // Partition 7
  cfe_partition u_partition_7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx7_clk),
    .rx_rst_n       (rx7_rst_n),
    .rx_lane0       (rx7_lane0),
    .rx_lane1       (rx7_lane1),
    .rx_valid       (rx7_valid),
    .rx_rate        (rx7_rate),
    .cfg_valid      (partition_cfg_valid[7]),
    .cfg_ready      (partition_cfg_ready[7]),
    .cfg_data       (partition_cfg_data[7]),
    .cfg_last       (partition_cfg_last[7]),
    .drain_req      (drain_req[7]),
    .drain_row_done (drain_row_done[7]),
    .drain_valid    (drain_valid[7]),
    .drain_data     (drain_data[7]),
    .rb_in          (rb_link[6]),
    .rb_in_valid    (rb_link_valid[6]),
    .rb_out         (rb_link[7]),
    .rb_out_valid   (rb_link_valid[7]),
    .trig_out       (trig_out[7]),
    .trig_in        (trig_in),
    .ts             (ts[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[103:91]),
    .scan_out       (scan_out[103:91])
  );

endmodule
