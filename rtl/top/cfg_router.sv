// Configuration router

module cfg_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             async_rst_n,
  input  logic             scan_en,

  // Configuration port
  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_last,

  // Partition configuration ports
  output logic [7:0]       partition_valid,
  input  logic [7:0]       partition_ready,
  output logic [7:0][31:0] partition_data,
  output logic [7:0]       partition_last,

  // Top registers
  output logic [7:0]       xtrig_mask
);

  localparam logic [3:0] TARGET_ALL = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd9;

  logic        pin_word_clk;
  logic        pin_skid_clk;
  logic        pin_ready_q;
  logic        pin_valid_q;
  logic [32:0] pin_word_q;
  logic        pin_skid_valid_q;
  logic [32:0] pin_skid_q;
  logic        pin_accept;
  logic        pin_take;
  logic        pin_free;

  logic        discard_q;
  logic        header_q;
  logic [3:0]  target_q;
  logic        address_zero_q;
  logic [7:0]  xtrig_mask_q;
  logic [3:0]  target;
  logic [7:0]  route;
  logic        forward;
  logic        top_write;

  logic        centre_word_clk;
  logic        centre_skid_clk;
  logic        centre_ready_q;
  logic        centre_valid_q;
  logic [40:0] centre_word_q;
  logic        centre_skid_valid_q;
  logic [40:0] centre_skid_q;
  logic        centre_accept;
  logic        centre_take;
  logic        centre_free;
  logic [7:0]  centre_route;
  logic [7:0]  sent_q;
  logic [7:0]  offer;
  logic [7:0]  taken;

  logic [7:0]       stage_ready_q;
  logic [7:0]       stage_valid_q;
  logic [7:0]       stage_skid_valid_q;
  logic [7:0]       stage_free;

  // Pin registers with a skid entry, so that cfg_ready comes from a register
  assign pin_accept = cfg_valid & pin_ready_q;
  assign pin_free = !pin_valid_q | pin_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_skid_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else if (pin_free) begin
      pin_valid_q <= pin_skid_valid_q | pin_accept;
      pin_skid_valid_q <= 1'b0;
      pin_ready_q <= 1'b1;
    end else begin
      pin_skid_valid_q <= pin_skid_valid_q | pin_accept;
      pin_ready_q <= !(pin_skid_valid_q | pin_accept);
    end
  end

  clock_gate u_pin_word_gate (
    .clk       (clk),
    .enable    (pin_free & (pin_skid_valid_q | pin_accept)),
    .scan_en   (scan_en),
    .gated_clk (pin_word_clk)
  );

  clock_gate u_pin_skid_gate (
    .clk       (clk),
    .enable    (pin_accept),
    .scan_en   (scan_en),
    .gated_clk (pin_skid_clk)
  );

  always_ff @(posedge pin_word_clk) begin
    pin_word_q <= pin_skid_valid_q ? pin_skid_q : {cfg_last, cfg_data};
  end

  always_ff @(posedge pin_skid_clk) begin
    pin_skid_q <= {cfg_last, cfg_data};
  end

  assign cfg_ready = pin_ready_q & async_rst_n;

  // Decode the target from the header or from the packet's state
  assign target = header_q ? pin_word_q[31:28] : target_q;

  always_comb begin
    route = '0;
    if (!discard_q) begin
      if (target == TARGET_ALL) begin
        route = '1;
      end else if (!target[3]) begin
        route[target[2:0]] = 1'b1;
      end
    end
  end

  assign forward = |route;
  assign pin_take = pin_valid_q & (!forward | centre_ready_q);

  // Track packet boundaries and drop every word up to the first cfg_last after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b1;
      header_q <= 1'b1;
    end else if (pin_take) begin
      discard_q <= discard_q & !pin_word_q[32];
      header_q <= pin_word_q[32];
    end
  end

  // Data word k of a packet goes to address first + k, so only the first data word can
  // reach address 0x000.
  always_ff @(posedge clk) begin
    if (pin_take) begin
      if (header_q) begin
        target_q <= pin_word_q[31:28];
      end
      address_zero_q <= header_q & (pin_word_q[15:0] == 16'h0000);
    end
  end

  // Write XTRIG_MASK
  assign top_write = pin_take & !discard_q & !header_q & (target_q == TARGET_TOP) & address_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtrig_mask_q <= 8'hFF;
    end else if (top_write) begin
      xtrig_mask_q <= pin_word_q[7:0];
    end
  end

  assign xtrig_mask = xtrig_mask_q;

  // Centre stage with a skid entry
  assign centre_accept = pin_take & forward;
  assign centre_free = !centre_valid_q | centre_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
      centre_skid_valid_q <= 1'b0;
      centre_ready_q <= 1'b0;
    end else if (centre_free) begin
      centre_valid_q <= centre_skid_valid_q | centre_accept;
      centre_skid_valid_q <= 1'b0;
      centre_ready_q <= 1'b1;
    end else begin
      centre_skid_valid_q <= centre_skid_valid_q | centre_accept;
      centre_ready_q <= !(centre_skid_valid_q | centre_accept);
    end
  end

  clock_gate u_centre_word_gate (
    .clk       (clk),
    .enable    (centre_free & (centre_skid_valid_q | centre_accept)),
    .scan_en   (scan_en),
    .gated_clk (centre_word_clk)
  );

  clock_gate u_centre_skid_gate (
    .clk       (clk),
    .enable    (centre_accept),
    .scan_en   (scan_en),
    .gated_clk (centre_skid_clk)
  );

  always_ff @(posedge centre_word_clk) begin
    centre_word_q <= centre_skid_valid_q ? centre_skid_q : {route, pin_word_q};
  end

  always_ff @(posedge centre_skid_clk) begin
    centre_skid_q <= {route, pin_word_q};
  end

  // Offer the word to each routed partition stage until all have taken it
  assign centre_route = centre_word_q[40:33];
  assign offer = {8{centre_valid_q}} & centre_route & ~sent_q;
  assign taken = offer & stage_ready_q;
  assign centre_take = centre_valid_q & ((offer & ~stage_ready_q) == 8'h00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (centre_take) begin
      sent_q <= '0;
    end else begin
      sent_q <= sent_q | taken;
    end
  end

  // Partition stages beside each partition, with a skid entry
  assign stage_free = ~stage_valid_q | partition_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_skid_valid_q <= '0;
      stage_ready_q <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (stage_free[n]) begin
          stage_valid_q[n] <= stage_skid_valid_q[n] | taken[n];
          stage_skid_valid_q[n] <= 1'b0;
          stage_ready_q[n] <= 1'b1;
        end else begin
          stage_skid_valid_q[n] <= stage_skid_valid_q[n] | taken[n];
          stage_ready_q[n] <= !(stage_skid_valid_q[n] | taken[n]);
        end
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_stage
    logic        word_clk;
    logic        skid_clk;
    logic [32:0] word_q;
    logic [32:0] skid_q;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (stage_free[n] & (stage_skid_valid_q[n] | taken[n])),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (taken[n]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= stage_skid_valid_q[n] ? skid_q : centre_word_q[32:0];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= centre_word_q[32:0];
    end

    assign partition_valid[n] = stage_valid_q[n];
    assign partition_last[n] = word_q[32];
    assign partition_data[n] = word_q[31:0];
  end

endmodule
