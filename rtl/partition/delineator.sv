// Packet delineator

module delineator (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [3:0]  sym_k,
  input  logic        sym_err,
  input  logic [1:0]  lane_locked,
  output logic        dl_start,
  output logic [1:0]  dl_class,
  output logic        dl_valid,
  output logic [31:0] dl_data,
  output logic [2:0]  dl_bytes,
  output logic        dl_first,
  output logic        dl_end,
  output logic [2:0]  dl_flags,
  output logic        dl_event,
  output logic [2:0]  dl_event_code
);

  localparam logic [1:0] ClassNone = 2'd0;
  localparam logic [1:0] ClassLink = 2'd1;
  localparam logic [1:0] ClassHeader = 2'd2;
  localparam logic [1:0] ClassPayload = 2'd3;

  localparam logic [31:0] Crc32Poly = 32'hEDB88320;
  localparam logic [15:0] Crc16Poly = 16'hD008;
  localparam logic [4:0]  Crc5Poly = 5'h14;

  localparam int QueueDepth = 8;

  // Reflected CRC over the low bytes of a dword, bit 0 of byte 0 first
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [31:0] data, input int count);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 8 * count; i++) begin
      feedback = value[0] ^ data[i];
      value = {1'b0, value[31:1]} ^ (feedback ? Crc32Poly : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_dword(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      feedback = value[0] ^ data[i];
      value = {1'b0, value[15:1]} ^ (feedback ? Crc16Poly : 16'd0);
    end
    return value;
  endfunction

  // True when bits [15:11] of a link control word hold the CRC-5 of bits [10:0]
  function automatic logic crc5_good(input logic [15:0] word);
    logic [4:0] value;
    logic       feedback;
    value = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = value[0] ^ word[i];
      value = {1'b0, value[4:1]} ^ (feedback ? Crc5Poly : 5'd0);
    end
    return (value ^ 5'h1F) == word[15:11];
  endfunction

  function automatic logic is_ordered_set(input logic [31:0] data, input logic [7:0] symbol);
    return (data[7:0] == symbol) && (data[15:8] == symbol) && (data[23:16] == symbol) && (data[31:24] == 8'hF7);
  endfunction

  // Classify each dword

  logic        s1_valid;
  logic [31:0] s1_data;
  logic        s1_err;
  logic        s1_plain;
  logic        s1_framing;
  logic [1:0]  s1_start_class;
  logic        s1_end;
  logic        s1_edb;
  logic [1:0]  s1_locked;

  logic        all_k;
  logic        any_k;
  logic        shp;
  logic        sdp;
  logic        slc;
  logic        end_set;
  logic        edb_set;
  logic        marker;

  assign all_k = &sym_k;
  assign any_k = |sym_k;
  assign shp = is_ordered_set(sym_data, 8'hFB);
  assign sdp = is_ordered_set(sym_data, 8'h5C);
  assign slc = is_ordered_set(sym_data, 8'hDC);
  assign end_set = is_ordered_set(sym_data, 8'hFD);
  assign edb_set = is_ordered_set(sym_data, 8'h7C);
  assign marker = (sym_data == 32'hBCBCBCBC) || (sym_data == 32'h3C3C3C3C);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_data <= '0;
      s1_err <= 1'b0;
      s1_plain <= 1'b0;
      s1_framing <= 1'b0;
      s1_start_class <= ClassNone;
      s1_end <= 1'b0;
      s1_edb <= 1'b0;
      s1_locked <= '0;
    end else begin
      s1_valid <= sym_valid;
      s1_data <= sym_data;
      s1_err <= sym_err;
      s1_plain <= !any_k;
      s1_framing <= any_k && !(all_k && (shp || sdp || slc || end_set || edb_set || marker));
      s1_start_class <= !all_k ? ClassNone : slc ? ClassLink : shp ? ClassHeader : sdp ? ClassPayload : ClassNone;
      s1_end <= all_k && end_set;
      s1_edb <= all_k && edb_set;
      s1_locked <= lane_locked;
    end
  end

  // Frame the packets

  logic [1:0]  packet;
  logic [1:0]  header_index;
  logic [15:0] length;
  logic [15:0] remaining;
  logic        crc_pending;
  logic [1:0]  crc_offset;
  logic [31:0] previous_data;
  logic        packet_error;
  logic        content_seen;
  logic        stop_pending;
  logic [1:0]  locked_before;

  logic [1:0]  packet_next;
  logic [1:0]  header_index_next;
  logic [15:0] length_next;
  logic [15:0] remaining_next;
  logic        crc_pending_next;
  logic [1:0]  crc_offset_next;
  logic [31:0] previous_data_next;
  logic        packet_error_next;
  logic        content_seen_next;
  logic        stop_pending_next;

  logic        start;
  logic [1:0]  start_class;
  logic        content;
  logic        first;
  logic [2:0]  bytes;
  logic [31:0] content_data;
  logic        crc_end;
  logic [31:0] crc_received;
  logic        packet_end;
  logic [1:0]  end_class;
  logic        truncated;
  logic        end_error;
  logic        framing_event;
  logic        symbol_event;
  logic        stop;
  logic [1:0]  lock_lost;
  logic [1:0]  lock_gained;
  logic        remaining_above_four;
  logic        remaining_zero;
  logic        foreign;

  assign lock_lost = locked_before & ~s1_locked;
  assign lock_gained = ~locked_before & s1_locked;
  assign stop = |lock_lost;

  assign remaining_above_four = (|remaining[15:3]) || (remaining[2] && (|remaining[1:0]));
  assign remaining_zero = (remaining == 16'd0);

  // Pick the CRC-32 bytes out of the last content dword and the one after it
  always_comb begin
    case (crc_offset)
      2'd1: crc_received = {s1_data[7:0], previous_data[31:8]};
      2'd2: crc_received = {s1_data[15:0], previous_data[31:16]};
      2'd3: crc_received = {s1_data[23:0], previous_data[31:24]};
      default: crc_received = s1_data;
    endcase
  end

  // Follow the packet structure, taking the dword ahead of a stop in the same cycle
  always_comb begin
    packet_next = packet;
    header_index_next = header_index;
    length_next = length;
    remaining_next = remaining;
    crc_pending_next = crc_pending;
    crc_offset_next = crc_offset;
    previous_data_next = previous_data;
    packet_error_next = packet_error;
    content_seen_next = content_seen;
    stop_pending_next = 1'b0;

    start = 1'b0;
    start_class = ClassNone;
    content = 1'b0;
    first = 1'b0;
    bytes = 3'd4;
    content_data = s1_data;
    crc_end = 1'b0;
    packet_end = 1'b0;
    end_class = packet;
    truncated = 1'b0;
    end_error = packet_error;
    framing_event = 1'b0;
    symbol_event = 1'b0;
    foreign = 1'b0;

    if (s1_valid) begin
      if ((packet == ClassLink) && s1_plain) begin
        content = 1'b1;
        first = 1'b1;
        packet_end = 1'b1;
        end_error = packet_error || s1_err;
        packet_next = ClassNone;
      end else if ((packet == ClassHeader) && s1_plain) begin
        content = 1'b1;
        first = (header_index == 2'd0);
        packet_error_next = packet_error || s1_err;
        header_index_next = header_index + 2'd1;
        if (header_index == 2'd1) begin
          length_next = s1_data[31:16];
        end
        if (header_index == 2'd3) begin
          packet_end = 1'b1;
          end_error = packet_error || s1_err;
          packet_next = ClassNone;
        end
      end else if ((packet == ClassPayload) && s1_plain) begin
        packet_error_next = packet_error || s1_err;
        if (!remaining_zero) begin
          content = 1'b1;
          first = !content_seen;
          content_seen_next = 1'b1;
          previous_data_next = s1_data;
          if (remaining_above_four) begin
            remaining_next = remaining - 16'd4;
          end else begin
            bytes = remaining[2:0];
            remaining_next = 16'd0;
            for (int b = 1; b < 4; b++) begin
              if (remaining[2:0] <= 3'(b)) begin
                content_data[8*b +: 8] = 8'd0;
              end
            end
          end
        end else if (crc_pending) begin
          crc_end = 1'b1;
          crc_pending_next = 1'b0;
        end
      end else if ((packet == ClassPayload) && (s1_end || s1_edb)) begin
        packet_end = 1'b1;
        truncated = s1_edb || !remaining_zero || crc_pending;
        end_error = packet_error || s1_err;
        packet_next = ClassNone;
      end else begin
        foreign = 1'b1;
      end

      // End the open packet early and start the next one
      if (foreign) begin
        if (packet != ClassNone) begin
          packet_end = 1'b1;
          truncated = 1'b1;
          packet_next = ClassNone;
        end
        if (s1_start_class != ClassNone) begin
          start = 1'b1;
          start_class = s1_start_class;
          packet_next = s1_start_class;
          packet_error_next = s1_err;
          header_index_next = 2'd0;
          content_seen_next = 1'b0;
          remaining_next = length;
          crc_pending_next = 1'b1;
          crc_offset_next = length[1:0];
        end else begin
          framing_event = s1_framing;
          symbol_event = s1_err && !s1_framing;
        end
      end
    end

    // Truncate on a stop of the merge, one cycle late for a packet that starts now
    if ((stop || stop_pending) && (packet_next != ClassNone)) begin
      if (start) begin
        stop_pending_next = 1'b1;
      end else begin
        packet_end = 1'b1;
        truncated = 1'b1;
        end_class = packet_next;
        end_error = packet_error_next;
        packet_next = ClassNone;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet <= ClassNone;
      header_index <= '0;
      length <= '0;
      remaining <= '0;
      crc_pending <= 1'b0;
      crc_offset <= '0;
      previous_data <= '0;
      packet_error <= 1'b0;
      content_seen <= 1'b0;
      stop_pending <= 1'b0;
      locked_before <= '0;
    end else begin
      packet <= packet_next;
      header_index <= header_index_next;
      length <= length_next;
      remaining <= remaining_next;
      crc_pending <= crc_pending_next;
      crc_offset <= crc_offset_next;
      previous_data <= previous_data_next;
      packet_error <= packet_error_next;
      content_seen <= content_seen_next;
      stop_pending <= stop_pending_next;
      locked_before <= s1_locked;
    end
  end

  logic        s2_start;
  logic [1:0]  s2_class;
  logic        s2_valid;
  logic        s2_first;
  logic [2:0]  s2_bytes;
  logic [31:0] s2_data;
  logic [1:0]  s2_header_index;
  logic        s2_crc_end;
  logic [31:0] s2_crc_received;
  logic        s2_end;
  logic [1:0]  s2_end_class;
  logic        s2_truncated;
  logic        s2_error;
  logic [3:0]  s2_events;
  logic [1:0]  s2_lock_lost;

  // Register the framed dword
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_start <= 1'b0;
      s2_class <= ClassNone;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_bytes <= '0;
      s2_data <= '0;
      s2_header_index <= '0;
      s2_crc_end <= 1'b0;
      s2_crc_received <= '0;
      s2_end <= 1'b0;
      s2_end_class <= ClassNone;
      s2_truncated <= 1'b0;
      s2_error <= 1'b0;
      s2_events <= '0;
      s2_lock_lost <= '0;
    end else begin
      s2_start <= start;
      s2_class <= start ? start_class : packet;
      s2_valid <= content;
      s2_first <= first;
      s2_bytes <= bytes;
      s2_data <= content_data;
      s2_header_index <= header_index;
      s2_crc_end <= crc_end;
      s2_crc_received <= crc_received;
      s2_end <= packet_end;
      s2_end_class <= end_class;
      s2_truncated <= truncated;
      s2_error <= end_error;
      s2_events <= {lock_lost[1] || lock_gained[1], lock_lost[0] || lock_gained[0], symbol_event, framing_event};
      s2_lock_lost <= lock_lost;
    end
  end

  // Compute the data terms of the CRCs

  logic        s3_start;
  logic [1:0]  s3_class;
  logic        s3_valid;
  logic        s3_first;
  logic [2:0]  s3_bytes;
  logic [31:0] s3_data;
  logic [1:0]  s3_header_index;
  logic        s3_crc_end;
  logic [31:0] s3_crc_received;
  logic        s3_end;
  logic [1:0]  s3_end_class;
  logic        s3_truncated;
  logic        s3_error;
  logic [31:0] s3_payload_term;
  logic [15:0] s3_header_term;
  logic        s3_link_bad;
  logic        s3_lcw_bad;
  logic        s3_event;
  logic [2:0]  s3_event_code;

  logic [31:0] payload_term;

  always_comb begin
    case (s2_bytes)
      3'd1: payload_term = crc32_bytes(32'd0, s2_data, 1);
      3'd2: payload_term = crc32_bytes(32'd0, s2_data, 2);
      3'd3: payload_term = crc32_bytes(32'd0, s2_data, 3);
      default: payload_term = crc32_bytes(32'd0, s2_data, 4);
    endcase
  end

  // Queue events in arrival order, the dword's own ahead of lock changes. An
  // event that finds the queue full is dropped. Filling it takes lock changes
  // inside a run of error dwords at one per cycle, which the merge never sends
  // because a lane out of lock stops it.
  logic [2:0] queue [QueueDepth];
  logic [3:0] queue_count;
  logic [2:0] event_code [4];
  logic [3:0] event_slot [4];
  logic [2:0] merged [QueueDepth + 1];
  logic [3:0] merged_count;

  assign event_code[0] = 3'd5;
  assign event_code[1] = 3'd6;
  assign event_code[2] = s2_lock_lost[0] ? 3'd1 : 3'd3;
  assign event_code[3] = s2_lock_lost[1] ? 3'd2 : 3'd4;

  always_comb begin
    event_slot[0] = queue_count;
    for (int i = 1; i < 4; i++) begin
      event_slot[i] = event_slot[i-1] + {3'd0, s2_events[i-1]};
    end
    merged_count = event_slot[3] + {3'd0, s2_events[3]};
    if (merged_count > 4'(QueueDepth + 1)) begin
      merged_count = 4'(QueueDepth + 1);
    end
    for (int j = 0; j <= QueueDepth; j++) begin
      merged[j] = (j < QueueDepth) ? queue[j] : 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (s2_events[i] && (event_slot[i] == 4'(j))) begin
          merged[j] = event_code[i];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int j = 0; j < QueueDepth; j++) begin
        queue[j] <= '0;
      end
      queue_count <= '0;
      s3_event <= 1'b0;
      s3_event_code <= '0;
    end else begin
      for (int j = 0; j < QueueDepth; j++) begin
        queue[j] <= merged[j+1];
      end
      queue_count <= (merged_count == 4'd0) ? 4'd0 : merged_count - 4'd1;
      s3_event <= (merged_count != 4'd0);
      s3_event_code <= merged[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_start <= 1'b0;
      s3_class <= ClassNone;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_bytes <= '0;
      s3_data <= '0;
      s3_header_index <= '0;
      s3_crc_end <= 1'b0;
      s3_crc_received <= '0;
      s3_end <= 1'b0;
      s3_end_class <= ClassNone;
      s3_truncated <= 1'b0;
      s3_error <= 1'b0;
      s3_payload_term <= '0;
      s3_header_term <= '0;
      s3_link_bad <= 1'b0;
      s3_lcw_bad <= 1'b0;
    end else begin
      s3_start <= s2_start;
      s3_class <= s2_class;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_bytes <= s2_bytes;
      s3_data <= s2_data;
      s3_header_index <= s2_header_index;
      s3_crc_end <= s2_crc_end;
      s3_crc_received <= s2_crc_received;
      s3_end <= s2_end;
      s3_end_class <= s2_end_class;
      s3_truncated <= s2_truncated;
      s3_error <= s2_error;
      s3_payload_term <= payload_term;
      s3_header_term <= crc16_dword(16'd0, s2_data);
      s3_link_bad <= !crc5_good(s2_data[15:0]) || !crc5_good(s2_data[31:16]) || (s2_data[15:0] != s2_data[31:16]);
      s3_lcw_bad <= !crc5_good(s2_data[31:16]);
    end
  end

  // Advance the CRC registers and check them

  logic [31:0] crc32;
  logic [15:0] crc16;
  logic        payload_bad;
  logic [31:0] crc32_state_term;
  logic        header_bad;
  logic        crc_error;

  always_comb begin
    case (s3_bytes)
      3'd1: crc32_state_term = crc32_bytes(crc32, 32'd0, 1);
      3'd2: crc32_state_term = crc32_bytes(crc32, 32'd0, 2);
      3'd3: crc32_state_term = crc32_bytes(crc32, 32'd0, 3);
      default: crc32_state_term = crc32_bytes(crc32, 32'd0, 4);
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crc32 <= '1;
      crc16 <= '1;
      payload_bad <= 1'b0;
    end else begin
      if (s3_start) begin
        crc32 <= '1;
        crc16 <= '1;
      end else if (s3_valid && (s3_class == ClassPayload)) begin
        crc32 <= crc32_state_term ^ s3_payload_term;
      end else if (s3_valid && (s3_class == ClassHeader) && (s3_header_index != 2'd3)) begin
        crc16 <= crc16_dword(crc16, 32'd0) ^ s3_header_term;
      end
      if (s3_crc_end) begin
        payload_bad <= ((crc32 ^ 32'hFFFFFFFF) != s3_crc_received);
      end
    end
  end

  assign header_bad = ((crc16 ^ 16'hFFFF) != s3_data[15:0]) || s3_lcw_bad;

  always_comb begin
    case (s3_end_class)
      ClassLink: crc_error = s3_link_bad;
      ClassHeader: crc_error = header_bad;
      default: crc_error = payload_bad;
    endcase
  end

  // Drive the framed stream
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dl_start <= 1'b0;
      dl_class <= ClassNone;
      dl_valid <= 1'b0;
      dl_data <= '0;
      dl_bytes <= '0;
      dl_first <= 1'b0;
      dl_end <= 1'b0;
      dl_flags <= '0;
      dl_event <= 1'b0;
      dl_event_code <= '0;
    end else begin
      dl_start <= s3_start;
      dl_class <= s3_class;
      dl_valid <= s3_valid;
      dl_data <= s3_data;
      dl_bytes <= s3_bytes;
      dl_first <= s3_first;
      dl_end <= s3_end;
      dl_flags <= {s3_truncated, !s3_truncated && crc_error, s3_error};
      dl_event <= s3_event;
      dl_event_code <= s3_event_code;
    end
  end

endmodule
