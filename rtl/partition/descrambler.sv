// Lane descrambler

module descrambler (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_lock,
  input  logic        in_loss,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_k,
  input  logic        in_err,
  input  logic        in_first,
  input  logic        in_rate,
  input  logic [10:0] in_tag,
  output logic        out_valid,
  output logic        out_skip,
  output logic        out_marker,
  output logic        out_lock,
  output logic        out_loss,
  output logic [31:0] out_data,
  output logic [3:0]  out_k,
  output logic        out_err,
  output logic        out_rate,
  output logic [10:0] out_tag
);

  localparam int Gen1Width = 16;
  localparam int Gen2Width = 23;
  localparam logic [Gen1Width-1:0] Gen1Taps = 16'h0039;
  localparam logic [Gen1Width-1:0] Gen1Seed = 16'hFFFF;
  localparam logic [Gen2Width-1:0] Gen2Taps = 23'h210125;
  localparam logic [Gen2Width-1:0] Gen2Seed = 23'h1DBFBC;

  localparam logic [31:0] ComWord = 32'hBCBCBCBC;
  localparam logic [31:0] SkpWord = 32'h3C3C3C3C;

  // ---------------------------------------------------------------------------
  // LFSR as linear maps, flattened: row r is the mask of state bits that XOR
  // into bit r, and key bit b is the top state bit after b steps

  localparam int Gen1Map = Gen1Width * Gen1Width;
  localparam int Gen2Map = Gen2Width * Gen2Width;

  function automatic logic [Gen1Map-1:0] gen1_step(input logic [Gen1Map-1:0] rows);
    logic [Gen1Map-1:0] next;
    for (int r = 0; r < Gen1Width; r++) begin
      next[r*Gen1Width +: Gen1Width] = (r > 0 ? rows[(r-1)*Gen1Width +: Gen1Width] : Gen1Width'(0))
                                       ^ (Gen1Taps[r] ? rows[(Gen1Width-1)*Gen1Width +: Gen1Width] : Gen1Width'(0));
    end
    return next;
  endfunction

  function automatic logic [Gen1Map-1:0] gen1_advance(input int steps);
    logic [Gen1Map-1:0] rows;
    rows = '0;
    for (int r = 0; r < Gen1Width; r++) begin
      rows[r*Gen1Width + r] = 1'b1;
    end
    for (int n = 0; n < steps; n++) begin
      rows = gen1_step(rows);
    end
    return rows;
  endfunction

  function automatic logic [32*Gen1Width-1:0] gen1_key();
    logic [32*Gen1Width-1:0] key;
    logic [Gen1Map-1:0]      rows;
    rows = gen1_advance(0);
    for (int b = 0; b < 32; b++) begin
      key[b*Gen1Width +: Gen1Width] = rows[(Gen1Width-1)*Gen1Width +: Gen1Width];
      rows = gen1_step(rows);
    end
    return key;
  endfunction

  function automatic logic [Gen2Map-1:0] gen2_step(input logic [Gen2Map-1:0] rows);
    logic [Gen2Map-1:0] next;
    for (int r = 0; r < Gen2Width; r++) begin
      next[r*Gen2Width +: Gen2Width] = (r > 0 ? rows[(r-1)*Gen2Width +: Gen2Width] : Gen2Width'(0))
                                       ^ (Gen2Taps[r] ? rows[(Gen2Width-1)*Gen2Width +: Gen2Width] : Gen2Width'(0));
    end
    return next;
  endfunction

  function automatic logic [Gen2Map-1:0] gen2_advance(input int steps);
    logic [Gen2Map-1:0] rows;
    rows = '0;
    for (int r = 0; r < Gen2Width; r++) begin
      rows[r*Gen2Width + r] = 1'b1;
    end
    for (int n = 0; n < steps; n++) begin
      rows = gen2_step(rows);
    end
    return rows;
  endfunction

  function automatic logic [32*Gen2Width-1:0] gen2_key();
    logic [32*Gen2Width-1:0] key;
    logic [Gen2Map-1:0]      rows;
    rows = gen2_advance(0);
    for (int b = 0; b < 32; b++) begin
      key[b*Gen2Width +: Gen2Width] = rows[(Gen2Width-1)*Gen2Width +: Gen2Width];
      rows = gen2_step(rows);
    end
    return key;
  endfunction

  localparam logic [Gen1Map-1:0]      Gen1Advance8 = gen1_advance(8);
  localparam logic [Gen1Map-1:0]      Gen1Advance16 = gen1_advance(16);
  localparam logic [Gen1Map-1:0]      Gen1Advance24 = gen1_advance(24);
  localparam logic [Gen1Map-1:0]      Gen1Advance32 = gen1_advance(32);
  localparam logic [32*Gen1Width-1:0] Gen1Key = gen1_key();
  localparam logic [Gen2Map-1:0]      Gen2Advance32 = gen2_advance(32);
  localparam logic [32*Gen2Width-1:0] Gen2Key = gen2_key();

  // ---------------------------------------------------------------------------
  // Stage 1: classify the dword

  logic       com;
  logic       skp;
  logic [3:0] advance;
  logic [2:0] advance_before [5];
  logic [1:0] block_position;
  logic [1:0] position;
  logic       sync_run;

  assign com = (in_k == 4'hF) && (in_data == ComWord);
  assign skp = (in_k == 4'hF) && (in_data == SkpWord) && !in_err;

  // Gen 1: symbols other than COM and SKP advance the LFSR by eight steps
  for (genvar i = 0; i < 4; i++) begin : g_advance
    assign advance[i] = !in_k[i] || !((in_data[8*i +: 8] == 8'hBC) || (in_data[8*i +: 8] == 8'h3C));
  end

  assign advance_before[0] = 3'd0;
  for (genvar i = 0; i < 4; i++) begin : g_advance_before
    assign advance_before[i+1] = advance_before[i] + 3'(advance[i]);
  end

  // Gen 2: find the fourth COM of a SYNC block
  assign position = in_first ? 2'd0 : block_position;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      block_position <= 2'd0;
      sync_run <= 1'b0;
    end else if (in_valid) begin
      block_position <= position + 2'd1;
      sync_run <= com && (in_first || sync_run);
    end
  end

  // Gen 2: hold the leading COM dwords of a block until the block shows
  // whether it is a SYNC block, then release them in place as ordered sets
  logic       com_prefix;
  logic       hold;
  logic [1:0] release_count;

  assign com_prefix = com && (in_first || sync_run);
  assign hold = in_rate && com_prefix && (position != 2'd3);
  assign release_count = (in_rate && !com_prefix && !in_first && sync_run) ? position : 2'd0;

  // Gather the error of the held dwords, which their release carries
  logic held_err;

  logic        s1_valid;
  logic        s1_lock;
  logic        s1_loss;
  logic [31:0] s1_data;
  logic [3:0]  s1_k;
  logic        s1_err;
  logic        s1_rate;
  logic [10:0] s1_tag;
  logic        s1_com;
  logic        s1_skp;
  logic        s1_sync_done;
  logic        s1_hold;
  logic [1:0]  s1_release;
  logic [1:0]  s1_key_select [4];
  logic [2:0]  s1_advance_total;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_lock <= 1'b0;
      s1_loss <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_lock <= in_lock;
      s1_loss <= in_loss;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_data <= in_data;
    s1_k <= in_k;
    s1_err <= in_err;
    s1_rate <= in_rate;
    s1_tag <= in_tag;
    s1_com <= com;
    s1_skp <= skp;
    s1_sync_done <= com && (position == 2'd3) && sync_run;
    s1_hold <= hold;
    s1_release <= release_count;
    for (int i = 0; i < 4; i++) begin
      s1_key_select[i] <= advance_before[i][1:0];
    end
    s1_advance_total <= advance_before[4];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: LFSR and descrambling

  logic [Gen1Width-1:0] gen1_state;
  logic [31:0]          gen1_key_bits;
  logic [Gen1Width-1:0] gen1_after [5];
  logic [31:0]          gen1_data;

  for (genvar b = 0; b < 32; b++) begin : g_gen1_key
    assign gen1_key_bits[b] = ^(Gen1Key[b*Gen1Width +: Gen1Width] & gen1_state);
  end

  for (genvar r = 0; r < Gen1Width; r++) begin : g_gen1_after
    assign gen1_after[0][r] = gen1_state[r];
    assign gen1_after[1][r] = ^(Gen1Advance8[r*Gen1Width +: Gen1Width] & gen1_state);
    assign gen1_after[2][r] = ^(Gen1Advance16[r*Gen1Width +: Gen1Width] & gen1_state);
    assign gen1_after[3][r] = ^(Gen1Advance24[r*Gen1Width +: Gen1Width] & gen1_state);
    assign gen1_after[4][r] = ^(Gen1Advance32[r*Gen1Width +: Gen1Width] & gen1_state);
  end

  // Each data symbol takes the key byte of its own position in the sequence
  for (genvar i = 0; i < 4; i++) begin : g_gen1_symbol
    logic [7:0] key_byte;

    always_comb begin
      case (s1_key_select[i])
        2'd0: key_byte = gen1_key_bits[7:0];
        2'd1: key_byte = gen1_key_bits[15:8];
        2'd2: key_byte = gen1_key_bits[23:16];
        default: key_byte = gen1_key_bits[31:24];
      endcase
    end

    assign gen1_data[8*i +: 8] = s1_k[i] ? s1_data[8*i +: 8] : s1_data[8*i +: 8] ^ key_byte;
  end

  // Gen 2: data blocks advance 32 steps per dword, control blocks none
  logic [Gen2Width-1:0] gen2_state;
  logic [31:0]          gen2_key_bits;
  logic [Gen2Width-1:0] gen2_after;
  logic [31:0]          gen2_data;
  logic                 gen2_scrambled;

  for (genvar b = 0; b < 32; b++) begin : g_gen2_key
    assign gen2_key_bits[b] = ^(Gen2Key[b*Gen2Width +: Gen2Width] & gen2_state);
  end

  for (genvar r = 0; r < Gen2Width; r++) begin : g_gen2_after
    assign gen2_after[r] = ^(Gen2Advance32[r*Gen2Width +: Gen2Width] & gen2_state);
  end

  assign gen2_scrambled = (s1_k == 4'h0);
  assign gen2_data = gen2_scrambled ? s1_data ^ gen2_key_bits : s1_data;

  // Reload the seeds on lock, after a COM (Gen 1) and after a SYNC block (Gen 2)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gen1_state <= Gen1Seed;
      gen2_state <= Gen2Seed;
    end else if (s1_lock) begin
      gen1_state <= Gen1Seed;
      gen2_state <= Gen2Seed;
    end else if (s1_valid && !s1_rate) begin
      if (s1_com) begin
        gen1_state <= Gen1Seed;
      end else begin
        gen1_state <= gen1_after[s1_advance_total];
      end
    end else if (s1_valid && s1_rate) begin
      if (s1_sync_done) begin
        gen2_state <= Gen2Seed;
      end else if (gen2_scrambled) begin
        gen2_state <= gen2_after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output, with SKP ordered sets removed

  // A Gen 2 SYNC block gives one marker, at its last dword. A queue entry
  // carries the count of COM dwords released ahead of it, and each of them
  // takes one output cycle. The cycles in which they were held gave no
  // output, so the queue never holds more than four entries. A removed SKP
  // dword leaves only its tag, as a skip, when it goes out in order.
  localparam int QueueDepth = 4;

  logic        entry_show;
  logic        entry_marker;
  logic [31:0] entry_data;
  logic        entry_push;

  assign entry_show = s1_valid && !s1_skp && !(s1_rate && s1_hold);
  assign entry_marker = s1_rate ? s1_sync_done : s1_com;
  assign entry_data = s1_rate ? gen2_data : gen1_data;
  assign entry_push = s1_lock || s1_loss || entry_show || (s1_valid && (s1_release != 2'd0));

  logic [1:0]  queue_release [QueueDepth];
  logic        queue_release_err [QueueDepth];
  logic        queue_lock [QueueDepth];
  logic        queue_loss [QueueDepth];
  logic        queue_show [QueueDepth];
  logic        queue_marker [QueueDepth];
  logic [31:0] queue_data [QueueDepth];
  logic [3:0]  queue_k [QueueDepth];
  logic        queue_err [QueueDepth];
  logic        queue_rate [QueueDepth];
  logic [10:0] queue_tag [QueueDepth];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic [1:0]  head_release;
  logic        bypass;
  logic        queue_push;
  logic        queue_pop;

  assign queue_empty = (queue_count == 3'd0);
  assign head_release = queue_release[queue_rd];
  assign bypass = queue_empty && (s1_release == 2'd0);
  assign queue_push = entry_push && !bypass;
  assign queue_pop = !queue_empty && (head_release == 2'd0);

  always_ff @(posedge core_clk) begin
    if (s1_valid) begin
      held_err <= s1_hold && (held_err || s1_err);
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_release_err[queue_wr] <= held_err;
      queue_lock[queue_wr] <= s1_lock;
      queue_loss[queue_wr] <= s1_loss;
      queue_show[queue_wr] <= entry_show;
      queue_marker[queue_wr] <= entry_marker;
      queue_data[queue_wr] <= entry_data;
      queue_k[queue_wr] <= s1_k;
      queue_err[queue_wr] <= s1_err;
      queue_rate[queue_wr] <= s1_rate;
      queue_tag[queue_wr] <= s1_tag;
    end
  end

  // Count down the released COM dwords of the head
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QueueDepth; i++) begin
      if (queue_push && (queue_wr == 2'(i))) begin
        queue_release[i] <= s1_release;
      end else if (!queue_empty && (queue_rd == 2'(i)) && (head_release != 2'd0)) begin
        queue_release[i] <= head_release - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Send a released COM dword, the queue head, or the new entry
  logic        send_com;
  logic        send_head;
  logic        send_entry;

  assign send_com = !queue_empty && (head_release != 2'd0);
  assign send_head = !queue_empty && (head_release == 2'd0);
  assign send_entry = entry_push && bypass;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_skip <= 1'b0;
      out_marker <= 1'b0;
      out_lock <= 1'b0;
      out_loss <= 1'b0;
    end else if (send_com) begin
      out_valid <= 1'b1;
      out_skip <= 1'b0;
      out_marker <= 1'b0;
      out_lock <= 1'b0;
      out_loss <= 1'b0;
    end else if (send_head) begin
      out_valid <= queue_show[queue_rd];
      out_skip <= !queue_show[queue_rd] && !queue_lock[queue_rd] && !queue_loss[queue_rd];
      out_marker <= queue_show[queue_rd] && queue_marker[queue_rd];
      out_lock <= queue_lock[queue_rd];
      out_loss <= queue_loss[queue_rd];
    end else begin
      out_valid <= send_entry && entry_show;
      out_skip <= s1_valid && s1_skp && (s1_release == 2'd0);
      out_marker <= send_entry && entry_show && entry_marker;
      out_lock <= send_entry && s1_lock;
      out_loss <= send_entry && s1_loss;
    end
  end

  // A released dword ends 32 bits before the next one of its block
  always_ff @(posedge core_clk) begin
    if (send_com) begin
      out_data <= ComWord;
      out_k <= 4'hF;
      out_err <= queue_release_err[queue_rd];
      out_rate <= 1'b1;
      out_tag <= queue_tag[queue_rd] - {4'd0, head_release, 5'd0};
    end else if (send_head) begin
      out_data <= queue_data[queue_rd];
      out_k <= queue_k[queue_rd];
      out_err <= queue_err[queue_rd];
      out_rate <= queue_rate[queue_rd];
      out_tag <= queue_tag[queue_rd];
    end else begin
      out_data <= entry_data;
      out_k <= s1_k;
      out_err <= s1_err;
      out_rate <= s1_rate;
      out_tag <= s1_tag;
    end
  end

endmodule
