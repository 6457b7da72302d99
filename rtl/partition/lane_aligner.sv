// Lane aligner and decoder

module lane_aligner (
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        beat_ready,
  input  logic        beat_take,
  input  logic        beat_valid,
  input  logic        beat_rate,
  input  logic [39:0] beat_data,
  output logic        out_valid,
  output logic        out_lock,
  output logic        out_loss,
  output logic [31:0] out_data,
  output logic [3:0]  out_k,
  output logic        out_err,
  output logic        out_first,
  output logic        out_rate,
  output logic [10:0] out_tag,
  output logic        locked
);

  localparam logic [2:0] ItemNone = 3'd0;
  localparam logic [2:0] ItemGen1Word = 3'd1;
  localparam logic [2:0] ItemHeader = 3'd2;
  localparam logic [2:0] ItemGen2Word = 3'd3;
  localparam logic [2:0] ItemCom = 3'd4;
  localparam logic [2:0] ItemLock = 3'd5;
  localparam logic [2:0] ItemLoss = 3'd6;

  localparam logic [31:0] ComWord = 32'hBCBCBCBC;

  function automatic logic control_byte(input logic [7:0] value);
    case (value)
      8'h3C, 8'h5C, 8'h7C, 8'hBC, 8'hDC, 8'hF7, 8'hFB, 8'hFD: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Input register

  // Hold one beat, so the FIFO pop sees a ready straight from flops. The beat
  // enters the window in the cycle after the decision to take it, which keeps
  // the decision logic off the window's load.
  logic        held;
  logic        held_valid;
  logic        held_rate;
  logic [39:0] held_data;
  logic        window_ready;
  logic        consume;
  logic        shift;

  assign beat_ready = !held || shift;
  assign consume = held && !shift && window_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      shift <= 1'b0;
    end else begin
      shift <= consume;
      if (beat_take) begin
        held <= 1'b1;
      end else if (shift) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take) begin
      held_valid <= beat_valid;
      held_rate <= beat_rate;
      held_data <= beat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Window of the last two beats; bit 0 is the oldest

  logic [79:0] window;
  logic [1:0]  fill;
  logic        lane_rate;
  logic [10:0] window_tag;
  logic        valid_take;
  logic        rate_change;

  assign valid_take = shift && held_valid;
  assign rate_change = valid_take && (fill != 2'd0) && (held_rate != lane_rate);

  always_ff @(posedge core_clk) begin
    if (valid_take) begin
      window <= {held_data, window[79:40]};
    end
  end

  // Restart the window with the new beat after a rate change. The window tag
  // counts bit times modulo 2048 at window bit 0, the same on both lanes.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      lane_rate <= 1'b0;
      window_tag <= 11'd0;
    end else if (valid_take) begin
      lane_rate <= held_rate;
      window_tag <= window_tag + 11'd40;
      if (rate_change) begin
        fill <= 2'd1;
      end else if (fill != 2'd2) begin
        fill <= fill + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Comma search over window bits 1 to 40

  // Keep the last code group ahead of the window, so a comma inside a run of
  // comma symbols (COM, SKP) is never taken for symbol 0 of a dword. The
  // search covers bit 1 of the older beat to bit 0 of the newer one, so every
  // dword ends in the newer beat and leaves with it.
  logic [9:0]  history;
  logic        history_valid;
  logic [56:0] search_bits;
  logic [50:0] comma_at;
  logic [39:0] comma_hits;
  logic        comma_found;
  logic [5:0]  comma_offset;
  logic        search_floor;

  always_ff @(posedge core_clk) begin
    if (valid_take) begin
      history <= window[39:30];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else if (valid_take) begin
      history_valid <= !rate_change && (fill == 2'd2);
    end
  end

  assign search_bits = {window[46:0], history};

  for (genvar i = 0; i < 51; i++) begin : g_comma
    assign comma_at[i] = (search_bits[i +: 7] == 7'b1111100) || (search_bits[i +: 7] == 7'b0000011);
  end

  // Hit i stands for window bit i + 1; the floor leaves only bit 40
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 40; i++) begin
      comma_hits[i] <= comma_at[i+11] && !comma_at[i+1] && (history_valid || (i >= 9))
                       && (!search_floor || (i == 39));
    end
  end

  // Pick the earliest hit
  always_ff @(posedge core_clk) begin
    comma_found <= |comma_hits;
    comma_offset <= 6'd0;
    for (int i = 39; i >= 0; i--) begin
      if (comma_hits[i]) begin
        comma_offset <= 6'(i + 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Item issue

  logic       aligned;
  logic       loss_pending;
  logic       gen2;
  logic       window_full;
  logic       pipe_busy;

  // Gen 1 state
  logic [5:0] offset;
  logic       searched;
  logic [1:0] search_wait;
  logic       floor_next;
  logic       extract_pending;
  logic       decide;
  logic       lock_gen1;

  // Gen 2 state
  logic [6:0] pointer;
  logic [2:0] field;
  logic       waiting;
  logic       block_failed;
  logic       failed_now;
  logic [2:0] com_count;
  logic [10:0] block_tag;
  logic       field_header;
  logic       room;
  logic       issue_field;
  logic       resolve;
  logic       lock_gen2;
  logic       slip;
  logic [6:0] pointer_sum;

  // Verdicts from the output stage
  logic [1:0] marked_count;
  logic [1:0] invalid_count;
  logic       hunt_sync;
  logic       loss_pulse;

  // Pipeline kinds, needed for the drain checks
  logic [2:0] s1_kind;
  logic [2:0] s2_kind;
  logic [2:0] s3_kind;
  logic [2:0] words_in_flight;

  assign gen2 = lane_rate;
  assign window_full = (fill == 2'd2);
  assign pipe_busy = (s1_kind != ItemNone) || (s2_kind != ItemNone) || (s3_kind != ItemNone);

  assign decide = !gen2 && !aligned && window_full && !searched && (search_wait == 2'd0);
  assign lock_gen1 = decide && comma_found && !loss_pending;

  assign field_header = (field == 3'd0);
  assign room = field_header ? (pointer <= 7'd76) : (pointer <= 7'd48);
  assign issue_field = gen2 && window_full && !loss_pending && (com_count == 3'd0) && !waiting && room;
  assign resolve = gen2 && window_full && !loss_pending && (com_count == 3'd0) && waiting && !pipe_busy;
  assign lock_gen2 = resolve && hunt_sync;

  // A loss verdict always arrives while its block is still being cut, and
  // that block is the first failed candidate of the hunt, so it slips
  // without waiting for a verdict.
  assign failed_now = block_failed || loss_pulse;
  assign slip = (resolve && !hunt_sync) || (issue_field && (field == 3'd4) && failed_now);

  // Form every pointer step in parallel and let the issue decision select
  logic [6:0] pointer_step;
  logic       pointer_past;

  always_comb begin
    if (issue_field && field_header) begin
      pointer_step = 7'd4;
      pointer_past = (pointer >= 7'd36);
    end else if (issue_field && slip) begin
      pointer_step = 7'd33;
      pointer_past = (pointer >= 7'd7);
    end else if (issue_field) begin
      pointer_step = 7'd32;
      pointer_past = (pointer >= 7'd8);
    end else if (slip) begin
      pointer_step = 7'd1;
      pointer_past = (pointer >= 7'd39);
    end else begin
      pointer_step = 7'd0;
      pointer_past = (pointer >= 7'd40);
    end
  end

  assign pointer_sum = pointer + pointer_step;

  assign words_in_flight = 3'(s1_kind == ItemGen1Word) + 3'(s2_kind == ItemGen1Word)
                           + 3'(s3_kind == ItemGen1Word) + 3'(extract_pending);

  // Hold a beat back while a fourth marked dword could still be in flight, and
  // at a loss, whose hunt may start in this window
  always_comb begin
    if (gen2) begin
      window_ready = !window_full || pointer_past;
    end else if (aligned) begin
      window_ready = ((3'(marked_count) + words_in_flight) <= 3'd3) && !loss_pulse;
    end else begin
      window_ready = !window_full || searched || (decide && !comma_found);
    end
  end

  // Choose the item and the bit position of this cycle
  logic [2:0] issue_kind;
  logic [6:0] issue_position;
  logic [1:0] issue_index;
  logic [1:0] com_index;
  logic [1:0] field_index;

  assign com_index = 2'(3'd4 - com_count);
  assign field_index = 2'(field - 3'd1);
  assign issue_index = (com_count != 3'd0) ? com_index : field_index;
  assign issue_position = gen2 ? pointer : 7'(offset);

  always_comb begin
    issue_kind = ItemNone;
    if (loss_pending) begin
      issue_kind = ItemLoss;
    end else if (!gen2) begin
      if (extract_pending) begin
        issue_kind = ItemGen1Word;
      end else if (lock_gen1) begin
        issue_kind = ItemLock;
      end
    end else if (com_count != 3'd0) begin
      issue_kind = ItemCom;
    end else if (lock_gen2) begin
      issue_kind = ItemLock;
    end else if (issue_field) begin
      issue_kind = field_header ? ItemHeader : ItemGen2Word;
    end
  end

  // Gen 1 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 6'd0;
      searched <= 1'b0;
      search_wait <= 2'd0;
      search_floor <= 1'b0;
      floor_next <= 1'b0;
      extract_pending <= 1'b0;
    end else begin
      extract_pending <= lock_gen1 || (valid_take && !gen2 && aligned && !rate_change && !loss_pulse);
      if (lock_gen1) begin
        offset <= comma_offset;
      end

      // After a loss, hunt again from bit 0 of the beat after the one that
      // holds the start of the lost dword. That bit is bit 40 of this window,
      // or of the next one when the dword started in the newer beat.
      if (loss_pulse && !gen2) begin
        searched <= (offset == 6'd40);
        search_wait <= 2'd2;
        search_floor <= 1'b1;
        floor_next <= (offset == 6'd40);
      end else if (valid_take) begin
        searched <= 1'b0;
        search_wait <= 2'd2;
        search_floor <= floor_next;
        floor_next <= 1'b0;
      end else begin
        if (search_wait != 2'd0) begin
          search_wait <= search_wait - 2'd1;
        end
        if (decide && !comma_found) begin
          searched <= 1'b1;
        end
      end
    end
  end

  // Gen 2 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= 7'd0;
      field <= 3'd0;
      waiting <= 1'b0;
      block_failed <= 1'b0;
      com_count <= 3'd0;
    end else if (rate_change || !gen2) begin
      pointer <= 7'd0;
      field <= 3'd0;
      waiting <= 1'b0;
      block_failed <= 1'b0;
      com_count <= 3'd0;
    end else begin
      if (!window_full) begin
        pointer <= 7'd0;
      end else if (valid_take) begin
        pointer <= pointer_sum - 7'd40;
      end else begin
        pointer <= pointer_sum;
      end

      if (issue_field) begin
        field <= (field == 3'd4) ? 3'd0 : field + 3'd1;
      end

      // Wait for the SYNC verdict at the end of each block of the hunt
      if (issue_field && (field == 3'd4) && !aligned && !failed_now) begin
        waiting <= 1'b1;
      end else if (resolve) begin
        waiting <= 1'b0;
      end

      if (issue_field && (field == 3'd4)) begin
        block_failed <= 1'b0;
      end else if (loss_pulse) begin
        block_failed <= 1'b1;
      end

      if (lock_gen2) begin
        com_count <= 3'd4;
      end else if (com_count != 3'd0) begin
        com_count <= com_count - 3'd1;
      end
    end
  end

  // Lock state and the loss item after a rate change
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      loss_pending <= 1'b0;
    end else begin
      if (rate_change) begin
        aligned <= 1'b0;
      end else if (lock_gen1 || lock_gen2) begin
        aligned <= 1'b1;
      end else if (loss_pulse) begin
        aligned <= 1'b0;
      end
      loss_pending <= rate_change && aligned;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: coarse shift by whole bytes

  logic [166:0] window_padded;
  logic [46:0]  s1_coarse;
  logic [6:0]   s1_position;
  logic [10:0]  s1_window_tag;
  logic         s1_hunt;
  logic [1:0]   s1_index;
  logic         s1_rate;

  assign window_padded = {87'd0, window};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_kind <= ItemNone;
    end else begin
      s1_kind <= issue_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_coarse <= window_padded[{1'b0, issue_position[6:3], 3'd0} +: 47];
    s1_position <= issue_position;
    s1_window_tag <= window_tag;
    s1_hunt <= !aligned;
    s1_index <= issue_index;
    s1_rate <= lane_rate;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: fine shift by bits

  logic [39:0] s2_bits;
  logic        s2_hunt;
  logic [10:0] s2_tag;
  logic [10:0] item_tag;
  logic [1:0]  s2_index;
  logic        s2_rate;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_kind <= ItemNone;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  // Tag each dword with the bit time of its last bit. The markers of a lock
  // take the tag of the SYNC block's last dword.
  assign item_tag = s1_window_tag + 11'(s1_position) + (s1_rate ? 11'd31 : 11'd39);

  always_ff @(posedge core_clk) begin
    if ((s2_kind == ItemGen2Word) && (s2_index == 2'd3)) begin
      block_tag <= s2_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_bits <= s1_coarse[{3'd0, s1_position[2:0]} +: 40];
    s2_hunt <= s1_hunt;
    s2_tag <= (s1_kind == ItemCom) ? block_tag : item_tag;
    s2_index <= s1_index;
    s2_rate <= s1_rate;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: decode

  logic [31:0] gen1_data;
  logic [3:0]  gen1_k;
  logic [3:0]  gen1_err;

  for (genvar i = 0; i < 4; i++) begin : g_decode
    decode_8b10b u_decode (
      .code (s2_bits[10*i +: 10]),
      .data (gen1_data[8*i +: 8]),
      .k    (gen1_k[i]),
      .err  (gen1_err[i])
    );
  end

  // Classify the header and the bytes of a control block
  logic       header_data;
  logic       header_control;
  logic [3:0] header_flips;
  logic       header_near_control;
  logic       block_control;
  logic       block_invalid;
  logic [3:0] byte_control;
  logic       gen2_com;

  assign header_data = (s2_bits[3:0] == 4'h3);
  assign header_control = (s2_bits[3:0] == 4'hC);

  // Take an invalid header one bit from 0xC as control, so a single bit
  // error in a header never puts the descrambler out of step
  assign header_flips = s2_bits[3:0] ^ 4'hC;
  assign header_near_control = (header_flips == 4'b0001) || (header_flips == 4'b0010)
                               || (header_flips == 4'b0100) || (header_flips == 4'b1000);

  for (genvar i = 0; i < 4; i++) begin : g_control_byte
    assign byte_control[i] = control_byte(s2_bits[8*i +: 8]);
  end

  assign gen2_com = block_control && (s2_bits[31:0] == ComWord);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      block_control <= 1'b0;
      block_invalid <= 1'b0;
    end else if (s2_kind == ItemHeader) begin
      block_control <= header_control || header_near_control;
      block_invalid <= !header_data && !header_control;
    end
  end

  logic [31:0] s3_data;
  logic [3:0]  s3_k;
  logic [3:0]  s3_symbol_err;
  logic        s3_err;
  logic        s3_com;
  logic        s3_header_ok;
  logic        s3_header_control;
  logic        s3_hunt;
  logic [10:0] s3_tag;
  logic [1:0]  s3_index;
  logic        s3_rate;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_kind <= ItemNone;
    end else begin
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_hunt <= s2_hunt;
    s3_tag <= s2_tag;
    s3_index <= s2_index;
    s3_rate <= s2_rate;
    s3_header_ok <= header_data || header_control;
    s3_header_control <= header_control;
    case (s2_kind)
      ItemGen1Word: begin
        s3_data <= gen1_data;
        s3_k <= gen1_k;
        s3_symbol_err <= gen1_err;
        s3_com <= 1'b0;
      end
      ItemCom: begin
        s3_data <= ComWord;
        s3_k <= 4'hF;
        s3_symbol_err <= 4'h0;
        s3_com <= 1'b1;
      end
      default: begin
        s3_data <= s2_bits[31:0];
        s3_k <= {4{block_control}};
        s3_symbol_err <= {4{block_invalid}} | ({4{block_control}} & ~byte_control);
        s3_com <= gen2_com;
      end
    endcase
  end

  assign s3_err = |s3_symbol_err;

  // ---------------------------------------------------------------------------
  // Stage 4: lock verdicts and output

  logic sync_run;

  always_ff @(posedge core_clk) begin
    out_data <= s3_data;
    out_k <= s3_k;
    out_err <= s3_err;
    out_first <= (s3_index == 2'd0);
    out_tag <= s3_tag;
    out_rate <= s3_rate;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lock <= 1'b0;
      out_loss <= 1'b0;
      locked <= 1'b0;
      loss_pulse <= 1'b0;
      marked_count <= 2'd0;
      invalid_count <= 2'd0;
      sync_run <= 1'b0;
      hunt_sync <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_lock <= 1'b0;
      out_loss <= 1'b0;
      loss_pulse <= 1'b0;
      case (s3_kind)
        ItemGen1Word: begin
          if (locked && s3_err && (marked_count == 2'd3)) begin
            out_loss <= 1'b1;
            locked <= 1'b0;
            loss_pulse <= 1'b1;
            marked_count <= 2'd0;
          end else if (locked) begin
            out_valid <= 1'b1;
            marked_count <= s3_err ? marked_count + 2'd1 : 2'd0;
          end
        end
        ItemHeader: begin
          sync_run <= s3_header_control;
          if (locked && !s3_hunt) begin
            if (s3_header_ok) begin
              invalid_count <= 2'd0;
            end else if (invalid_count == 2'd3) begin
              out_loss <= 1'b1;
              locked <= 1'b0;
              loss_pulse <= 1'b1;
              invalid_count <= 2'd0;
            end else begin
              invalid_count <= invalid_count + 2'd1;
            end
          end
        end
        ItemGen2Word: begin
          if (s3_hunt) begin
            sync_run <= sync_run && s3_com;
            if (s3_index == 2'd3) begin
              hunt_sync <= sync_run && s3_com;
            end
          end else if (locked) begin
            out_valid <= 1'b1;
          end
        end
        ItemCom: begin
          out_valid <= locked;
        end
        ItemLock: begin
          out_lock <= 1'b1;
          locked <= 1'b1;
          marked_count <= 2'd0;
          invalid_count <= 2'd0;
        end
        ItemLoss: begin
          out_loss <= locked;
          locked <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
