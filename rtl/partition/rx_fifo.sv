// Receive FIFO

module rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [39:0] rx_lane0,
  input  logic [39:0] rx_lane1,
  input  logic        rx_valid,
  input  logic        rx_rate,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rx_path_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [39:0] rd_lane0,
  output logic [39:0] rd_lane1,
  output logic        rd_beat,
  output logic        rd_rate
);

  localparam int Depth = 8;
  localparam int AddrBits = $clog2(Depth);
  localparam int EntryBits = 82;

  function automatic logic [AddrBits:0] to_gray(input logic [AddrBits:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reset synchronizers, each reset into both domains
  logic rx_own_rst_n;
  logic rx_core_rst_n;
  logic core_own_rst_n;
  logic core_rx_rst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_rx_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_own_rst_n)
  );

  reset_sync u_core_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rx_core_rst_n)
  );

  reset_sync u_core_reset_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_own_rst_n)
  );

  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (core_rx_rst_n)
  );

  assign wr_rst_n = rx_own_rst_n && rx_core_rst_n;
  assign rd_rst_n = core_own_rst_n && core_rx_rst_n;

  // Retime the combined resets for the synchronous logic. The pointer
  // synchronizers take the combined resets directly, as asynchronous clears.
  logic wr_rst_q;
  logic rd_rst_q;

  always_ff @(posedge rx_clk) begin
    wr_rst_q <= wr_rst_n;
  end

  always_ff @(posedge core_clk) begin
    rd_rst_q <= rd_rst_n;
  end

  assign rx_path_rst_n = rd_rst_q;

  // Register the receive pins
  logic [39:0] pin_lane0;
  logic [39:0] pin_lane1;
  logic        pin_valid;
  logic        pin_rate;
  logic        pin_live;

  always_ff @(posedge rx_clk) begin
    pin_lane0 <= rx_lane0;
    pin_lane1 <= rx_lane1;
    pin_valid <= rx_valid;
    pin_rate <= rx_rate;
  end

  // Mark beats sampled while the write side was already out of reset
  always_ff @(posedge rx_clk) begin
    if (!wr_rst_q) begin
      pin_live <= 1'b0;
    end else begin
      pin_live <= 1'b1;
    end
  end

  // Write side
  logic [EntryBits-1:0] storage [Depth];
  logic [AddrBits:0]    wr_ptr;
  logic [AddrBits:0]    wr_ptr_next;
  logic [AddrBits:0]    wr_gray;
  logic [AddrBits:0]    rd_gray_sync;
  logic                 full;
  logic                 write;

  assign full = (wr_gray == {~rd_gray_sync[AddrBits:AddrBits-1], rd_gray_sync[AddrBits-2:0]});
  assign write = pin_live && wr_rst_q && !full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!wr_rst_q) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write) begin
      storage[wr_ptr[AddrBits-1:0]] <= {pin_rate, pin_valid, pin_lane1, pin_lane0};
    end
  end

  // Pointer synchronizers, cleared by either reset
  logic [AddrBits:0] rd_gray;
  logic [AddrBits:0] wr_gray_sync;

  for (genvar i = 0; i <= AddrBits; i++) begin : g_pointer_sync
    sync_bit u_rd_gray_sync (
      .clk   (rx_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );

    sync_bit u_wr_gray_sync (
      .clk   (core_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // Read side
  logic [AddrBits:0]     rd_ptr;
  logic [AddrBits:0]     rd_ptr_next;
  logic [Depth-1:0]      rd_select;
  logic [EntryBits-1:0]  rd_entry;

  assign rd_valid = (rd_gray != wr_gray_sync);
  assign rd_ptr_next = rd_ptr + 1'b1;

  // Keep a one-hot copy of the read address, so each select drives one entry
  always_ff @(posedge core_clk) begin
    if (!rd_rst_q) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_select <= Depth'(1);
    end else if (rd_valid && rd_ready) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
      rd_select <= {rd_select[Depth-2:0], rd_select[Depth-1]};
    end
  end

  always_comb begin
    rd_entry = '0;
    for (int i = 0; i < Depth; i++) begin
      rd_entry = rd_entry | (storage[i] & {EntryBits{rd_select[i]}});
    end
  end

  assign {rd_rate, rd_beat, rd_lane1, rd_lane0} = rd_entry;

endmodule
