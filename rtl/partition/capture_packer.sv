// Capture record packer

module capture_packer #(
  parameter int TIME_DELAY = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        capture_enable,
  input  logic        keep_start,
  input  logic [1:0]  dl_class,
  input  logic        keep_valid,
  input  logic [31:0] dl_data,
  input  logic [2:0]  dl_bytes,
  input  logic        keep_end,
  input  logic [2:0]  dl_flags,
  input  logic        keep_event,
  input  logic [2:0]  dl_event_code,
  input  logic        fire,
  input  logic        trig_in_q,
  input  logic [55:0] ts_q,
  input  logic [10:0] free_words,
  output logic [3:0]  commit_words,
  output logic        write_valid,
  output logic [63:0] write_data
);

  localparam int PacketDepth = 8;
  localparam int SingleDepth = 16;
  localparam int DataDepth = 16;
  localparam int HighDepth = 2;

  localparam logic [1:0] KindNone = 2'd0;
  localparam logic [1:0] KindLink = 2'd1;
  localparam logic [1:0] KindHeader = 2'd2;
  localparam logic [1:0] KindPayload = 2'd3;

  localparam logic [3:0] TypeTimestamp = 4'd5;
  localparam logic [3:0] TypeTrigger = 4'd6;
  localparam logic [3:0] TypeOverflow = 4'd7;
  localparam logic [3:0] TypeEvent = 4'd8;

  localparam logic [2:0] PhaseOverflow = 3'd0;
  localparam logic [2:0] PhaseTimestamp = 3'd1;
  localparam logic [2:0] PhaseHead = 3'd2;
  localparam logic [2:0] PhaseData = 3'd3;
  localparam logic [2:0] PhaseFill = 3'd4;

  // ---------------------------------------------------------------------------
  // Event time

  // Delay the time and the triggers by the delineator's latency, so that every
  // event reaches the packer with the pin time of the cycle in which it happened
  logic [55:0] time_line [TIME_DELAY];
  logic [1:0]  trigger_line [TIME_DELAY];
  logic [55:0] event_time;
  logic [39:0] event_high;
  logic        own_trigger;
  logic        global_trigger;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TIME_DELAY; i++) begin
        time_line[i] <= '0;
        trigger_line[i] <= '0;
      end
    end else begin
      time_line[0] <= ts_q;
      trigger_line[0] <= {trig_in_q, fire} & {2{capture_enable}};
      for (int i = 1; i < TIME_DELAY; i++) begin
        time_line[i] <= time_line[i-1];
        trigger_line[i] <= trigger_line[i-1];
      end
    end
  end

  assign event_time = time_line[TIME_DELAY-1];
  assign event_high = event_time[55:16];
  assign own_trigger = trigger_line[TIME_DELAY-1][0];
  assign global_trigger = trigger_line[TIME_DELAY-1][1];

  // ---------------------------------------------------------------------------
  // Queues

  // Records leave the queues in the order in which they were allocated, so an
  // entry keeps the low 16 bits of its time and flags a change of the high bits,
  // whose new value waits in the high queue
  logic [39:0] high_word [HighDepth];
  logic [1:0]  high_write_ptr;
  logic [1:0]  high_read_ptr;
  logic [1:0]  high_count;
  logic [39:0] chain_high;

  // Packet records, reserved when they open and filled in when they close
  logic        packet_complete [PacketDepth];
  logic        packet_void [PacketDepth];
  logic        packet_mark [PacketDepth];
  logic [1:0]  packet_kind [PacketDepth];
  logic [3:0]  packet_flags [PacketDepth];
  logic [15:0] packet_low [PacketDepth];
  logic        packet_long [PacketDepth];
  logic [14:0] packet_aux [PacketDepth];
  logic [3:0]  packet_pops [PacketDepth];
  logic [3:0]  packet_write_ptr;
  logic [3:0]  packet_read_ptr;
  logic [3:0]  packet_count;

  // Events and triggers of one cycle, tagged with the packet records ahead of them.
  // They wait until the open segment closes, so the queue holds the own triggers
  // of a whole 64-byte segment (16 evaluations)
  logic        single_event [SingleDepth];
  logic        single_mark [SingleDepth];
  logic [2:0]  single_code [SingleDepth];
  logic        single_own [SingleDepth];
  logic        single_global [SingleDepth];
  logic [15:0] single_low [SingleDepth];
  logic        single_long [SingleDepth];
  logic [3:0]  single_tag [SingleDepth];
  logic [4:0]  single_write_ptr;
  logic [4:0]  single_read_ptr;
  logic [4:0]  single_count;

  // Link words and the data words of headers and payload segments
  logic [63:0] data_word [DataDepth];
  logic [4:0]  data_write_ptr;
  logic [4:0]  data_read_ptr;
  logic [4:0]  data_count;

  assign high_count = high_write_ptr - high_read_ptr;
  assign packet_count = packet_write_ptr - packet_read_ptr;
  assign single_count = single_write_ptr - single_read_ptr;

  // ---------------------------------------------------------------------------
  // Record assembly

  logic [1:0]  open_kind;
  logic        open_active;
  logic        open_dropped;
  logic        open_void;
  logic        open_mark;
  logic [2:0]  open_slot;
  logic [55:0] open_time;
  logic [15:0] record_low;
  logic        record_long;
  logic [4:0]  open_data_start;
  logic [2:0]  header_count;
  logic [7:0]  segment_number;
  logic [6:0]  segment_bytes;
  logic [3:0]  open_pushed;
  logic        pending_valid;
  logic [31:0] pending_data;
  logic        end_deferred;
  logic [2:0]  deferred_flags;

  logic [31:0] content;
  logic        is_link;
  logic        is_header;
  logic        is_payload;
  logic        link_take;
  logic        header_take;
  logic        segment_first;
  logic        boundary;
  logic        payload_take;
  logic        pair_push;
  logic        defer_now;
  logic        end_now;
  logic        empty_segment;
  logic        close_active;
  logic        fresh_close;
  logic [2:0]  close_flags;
  logic        pending_after_valid;
  logic [31:0] pending_after_data;
  logic        close_push;
  logic        push;
  logic [63:0] push_data;
  logic        target_dropped;
  logic        target_void;
  logic        data_full;
  logic        void_now;
  logic        push_accepted;
  logic [4:0]  data_write_next;
  logic [3:0]  pushed_after;
  logic [6:0]  bytes_after;

  logic        first_want;
  logic        first_long;
  logic        first_high;
  logic        first_ok;
  logic        first_lost;
  logic [39:0] first_time_high;
  logic        start_want;
  logic        start_long;
  logic        start_high;
  logic        start_ok;
  logic        start_lost;
  logic        single_long_now;
  logic        single_high;
  logic        event_same_chain;
  logic        open_same_chain;
  logic        event_same_open;
  logic [1:0]  high_free;
  logic [1:0]  high_pushes;
  logic [3:0]  packet_write_next;

  logic        record_write;
  logic [2:0]  record_slot;
  logic [1:0]  record_kind;
  logic [3:0]  record_flags;
  logic [15:0] record_time_low;
  logic        record_time_long;
  logic [14:0] record_aux;
  logic [3:0]  record_pops;
  logic        record_dropped;
  logic        record_void;
  logic [3:0]  record_words;
  logic        record_lost;

  logic        single_any;
  logic        single_push;
  logic        single_lost;

  logic        loss_open;
  logic        run_parked;
  logic        room_for_all;
  logic        mark_ready;
  logic        drop_all;
  logic        dropped_open;
  logic        park_now;
  logic        mark_first;
  logic        mark_start;
  logic        mark_single;
  logic        record_mark;
  logic        handover;

  logic        chosen_valid;
  logic        staged_valid;
  logic        writer_active;

  // Zero the bytes past the end of the last payload dword
  always_comb begin
    content = dl_data;
    for (int b = 1; b < 4; b++) begin
      if (dl_bytes <= 3'(b)) begin
        content[8*b +: 8] = 8'd0;
      end
    end
  end

  assign is_link = (open_kind == KindLink);
  assign is_header = (open_kind == KindHeader);
  assign is_payload = (open_kind == KindPayload);

  // Take a content dword into the open record
  assign link_take = keep_valid && is_link && (header_count == 3'd0);
  assign header_take = keep_valid && is_header && !header_count[2];
  assign segment_first = keep_valid && is_payload && !open_active;
  assign boundary = keep_valid && is_payload && open_active && (segment_bytes == 7'd64);
  assign payload_take = keep_valid && is_payload && open_active && !boundary;
  assign pair_push = (header_take && header_count[0]) || (payload_take && pending_valid);

  // Close the open record, one cycle late when the same dword opened a new segment
  assign defer_now = keep_end && boundary;
  assign end_now = keep_end && !boundary && (open_kind != KindNone);
  assign empty_segment = end_now && is_payload && !open_active && !segment_first;
  assign close_active = end_deferred || (end_now && (open_active || segment_first));
  assign fresh_close = empty_segment || (end_now && segment_first);
  assign close_flags = end_deferred ? deferred_flags : dl_flags;

  always_comb begin
    pending_after_valid = pending_valid;
    pending_after_data = pending_data;
    if (pair_push) begin
      pending_after_valid = 1'b0;
    end else if (header_take || payload_take || segment_first) begin
      pending_after_valid = 1'b1;
      pending_after_data = content;
    end
  end

  assign close_push = close_active && pending_after_valid;
  assign push = pair_push || link_take || close_push;

  always_comb begin
    if (pair_push) begin
      push_data = {content, pending_data};
    end else if (link_take) begin
      push_data = {32'd0, content};
    end else begin
      push_data = {32'd0, pending_after_data};
    end
  end

  // Void an allocated record whose data finds the queue full, and take its words back.
  // The void record keeps its place in the queue, and the writer drops it there.
  assign target_dropped = segment_first ? !first_ok : open_dropped;
  assign target_void = !segment_first && open_void;
  assign data_full = (data_count == 5'(DataDepth));
  assign void_now = push && !target_dropped && !target_void && data_full;
  assign push_accepted = push && !target_dropped && !target_void && !data_full;

  always_comb begin
    if (void_now) begin
      data_write_next = segment_first ? data_write_ptr : open_data_start;
    end else begin
      data_write_next = data_write_ptr + {4'd0, push_accepted};
    end
  end

  assign pushed_after = (segment_first ? 4'd0 : open_pushed) + {3'd0, push};
  assign bytes_after = (segment_first ? 7'd0 : segment_bytes) + ((payload_take || segment_first) ? {4'd0, dl_bytes} : 7'd0);

  // Allocate packet slots: a segment or an empty payload first, then a new packet
  assign event_same_chain = (event_high == chain_high);
  assign open_same_chain = (open_time[55:16] == chain_high);
  assign event_same_open = (event_high == open_time[55:16]);
  assign high_free = 2'(HighDepth) - high_count;

  assign first_want = segment_first || boundary || empty_segment;
  assign first_long = empty_segment ? !open_same_chain : !event_same_chain;
  assign first_ok = first_want && !drop_all && (packet_count < 4'(PacketDepth)) && (!first_long || (high_free != 2'd0));
  assign first_lost = first_want && !first_ok;
  assign first_high = first_ok && first_long;
  assign first_time_high = empty_segment ? open_time[55:16] : event_high;

  assign start_want = keep_start && (dl_class != KindPayload);
  assign start_long = first_ok ? (empty_segment && !event_same_open) : !event_same_chain;
  assign start_ok = start_want && !drop_all && !first_lost
                    && ((packet_count + {3'd0, first_ok}) < 4'(PacketDepth))
                    && (!start_long || (high_free > {1'b0, first_high}));
  assign start_lost = start_want && !start_ok;
  assign start_high = start_ok && start_long;
  assign packet_write_next = packet_write_ptr + {3'd0, first_ok} + {3'd0, start_ok};

  // Queue the events and triggers of this cycle behind every record opened so far
  assign single_any = keep_event || own_trigger || global_trigger;
  assign single_long_now = start_ok ? 1'b0 : first_ok ? (empty_segment && !event_same_open) : !event_same_chain;
  assign single_push = single_any && !drop_all && !dropped_open && !first_lost && !start_lost && (single_count < 5'(SingleDepth))
                       && (!single_long_now || (high_free > ({1'b0, first_high} + {1'b0, start_high})));
  assign single_lost = single_any && !single_push;
  assign single_high = single_push && single_long_now;
  assign high_pushes = {1'b0, first_high} + {1'b0, start_high} + {1'b0, single_high};

  // Describe the record that closes this cycle
  always_comb begin
    record_write = 1'b0;
    record_slot = open_slot;
    record_kind = open_kind;
    record_flags = {is_payload, close_flags};
    record_time_low = record_low;
    record_time_long = record_long;
    record_aux = {segment_number, bytes_after};
    record_pops = pushed_after;
    record_dropped = open_dropped;
    record_void = open_void || void_now;
    record_mark = open_mark;
    if (boundary) begin
      record_write = 1'b1;
      record_flags = 4'd0;
      record_aux = {segment_number, segment_bytes};
      record_pops = open_pushed;
      record_void = open_void;
    end else if (fresh_close) begin
      record_write = 1'b1;
      record_slot = packet_write_ptr[2:0];
      record_time_low = empty_segment ? open_time[15:0] : event_time[15:0];
      record_time_long = first_long;
      record_dropped = !first_ok;
      record_void = void_now;
      record_mark = mark_first;
    end else if (close_active) begin
      record_write = 1'b1;
    end
  end

  always_comb begin
    case (record_kind)
      KindLink: record_words = 4'd1;
      KindHeader: record_words = 4'd3;
      default: record_words = record_pops + 4'd1;
    endcase
  end

  assign record_lost = record_write && record_dropped;

  // Update the open record
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open_kind <= KindNone;
      open_active <= 1'b0;
      open_dropped <= 1'b0;
      open_void <= 1'b0;
      open_mark <= 1'b0;
      open_slot <= '0;
      open_time <= '0;
      record_low <= '0;
      record_long <= 1'b0;
      open_data_start <= '0;
      header_count <= '0;
      segment_number <= '0;
      segment_bytes <= '0;
      open_pushed <= '0;
      pending_valid <= 1'b0;
      pending_data <= '0;
      end_deferred <= 1'b0;
      deferred_flags <= '0;
    end else begin
      end_deferred <= defer_now;
      deferred_flags <= dl_flags;
      if (keep_start) begin
        open_kind <= dl_class;
        open_active <= start_want;
        open_dropped <= !start_ok;
        open_void <= 1'b0;
        open_mark <= mark_start;
        open_slot <= packet_write_ptr[2:0] + {2'd0, first_ok};
        open_time <= event_time;
        record_low <= event_time[15:0];
        record_long <= start_long;
        open_data_start <= data_write_next;
        header_count <= '0;
        segment_number <= '0;
        segment_bytes <= '0;
        open_pushed <= '0;
        pending_valid <= 1'b0;
      end else if (close_active || empty_segment) begin
        open_kind <= KindNone;
        open_active <= 1'b0;
        pending_valid <= 1'b0;
      end else if (boundary || segment_first) begin
        open_active <= 1'b1;
        open_dropped <= !first_ok;
        open_void <= 1'b0;
        open_mark <= mark_first;
        open_slot <= packet_write_ptr[2:0];
        record_low <= event_time[15:0];
        record_long <= first_long;
        open_data_start <= data_write_next;
        if (boundary) begin
          segment_number <= segment_number + 8'd1;
        end
        segment_bytes <= {4'd0, dl_bytes};
        open_pushed <= '0;
        pending_valid <= 1'b1;
        pending_data <= content;
      end else begin
        open_void <= open_void || void_now;
        header_count <= header_count + {2'd0, header_take || link_take};
        segment_bytes <= bytes_after;
        open_pushed <= pushed_after;
        pending_valid <= pending_after_valid;
        pending_data <= pending_after_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Losses ahead of the queues

  // A record that finds no room in its queue is lost. The first record queued
  // after a run of losses carries a mark, and the run's counts move to the parked
  // set, which the writer adds to its overflow record when it reaches that record.
  // Nothing is queued while a second run waits for the parked set to empty.
  logic [31:0] front_words;
  logic [7:0]  front_own;
  logic [7:0]  front_global;
  logic [55:0] front_own_first;
  logic [55:0] front_own_last;
  logic [55:0] front_global_first;
  logic [55:0] front_global_last;
  logic [3:0]  front_add;
  logic [3:0]  front_add_q;
  logic [32:0] front_words_sum;
  logic        park_copy;
  logic [7:0]  own_base;
  logic [7:0]  global_base;
  logic        own_lost;
  logic        global_lost;

  logic [31:0] parked_words;
  logic [7:0]  parked_own;
  logic [7:0]  parked_global;
  logic [55:0] parked_own_first;
  logic [55:0] parked_own_last;
  logic [55:0] parked_global_first;
  logic [55:0] parked_global_last;

  // Mark a record only in a cycle whose events and triggers are sure to be queued,
  // so that no loss of the same cycle follows the mark
  assign room_for_all = (packet_count <= 4'(PacketDepth - 2)) && (high_count == 2'd0) && (single_count < 5'(SingleDepth));
  assign mark_ready = loss_open && !run_parked && (!single_any || room_for_all);
  assign drop_all = loss_open && !mark_ready;

  // Drop events and triggers while a dropped record is open, as its words are not
  // yet counted, but not in the cycle in which it closes
  assign dropped_open = open_active && open_dropped && !boundary && !keep_end && !end_deferred;

  // Mark the first record queued in the cycle
  assign park_now = mark_ready && (first_ok || start_ok || single_push);
  assign mark_first = park_now && first_ok;
  assign mark_start = park_now && !first_ok && start_ok;
  assign mark_single = park_now && !first_ok && !start_ok;

  assign front_add = (record_lost ? record_words : 4'd0)
                   + (single_lost ? ({3'd0, keep_event} + {3'd0, own_trigger} + {3'd0, global_trigger}) : 4'd0);
  assign front_words_sum = {1'b0, front_words} + {29'd0, front_add_q};

  // Count the next run from zero once the parked set has taken the counts
  assign own_lost = single_lost && own_trigger;
  assign global_lost = single_lost && global_trigger;
  assign own_base = park_copy ? 8'd0 : front_own;
  assign global_base = park_copy ? 8'd0 : front_global;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      loss_open <= 1'b0;
      run_parked <= 1'b0;
      park_copy <= 1'b0;
      front_add_q <= '0;
      front_words <= '0;
      front_own <= '0;
      front_global <= '0;
      front_own_first <= '0;
      front_own_last <= '0;
      front_global_first <= '0;
      front_global_last <= '0;
    end else begin
      loss_open <= first_lost || start_lost || single_lost || (loss_open && !park_now);
      if (park_now) begin
        run_parked <= 1'b1;
      end else if (handover) begin
        run_parked <= 1'b0;
      end
      park_copy <= park_now;
      front_add_q <= front_add;
      if (park_copy) begin
        front_words <= '0;
      end else begin
        front_words <= front_words_sum[32] ? 32'hFFFFFFFF : front_words_sum[31:0];
      end
      if (own_lost) begin
        if (own_base == 8'd0) begin
          front_own_first <= event_time;
        end
        front_own_last <= event_time;
      end
      if (own_lost && (own_base != 8'hFF)) begin
        front_own <= own_base + 8'd1;
      end else begin
        front_own <= own_base;
      end
      if (global_lost) begin
        if (global_base == 8'd0) begin
          front_global_first <= event_time;
        end
        front_global_last <= event_time;
      end
      if (global_lost && (global_base != 8'hFF)) begin
        front_global <= global_base + 8'd1;
      end else begin
        front_global <= global_base;
      end
    end
  end

  // Park the run the cycle after its mark, when its last word count has arrived
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parked_words <= '0;
      parked_own <= '0;
      parked_global <= '0;
      parked_own_first <= '0;
      parked_own_last <= '0;
      parked_global_first <= '0;
      parked_global_last <= '0;
    end else if (park_copy) begin
      parked_words <= front_words_sum[32] ? 32'hFFFFFFFF : front_words_sum[31:0];
      parked_own <= front_own;
      parked_global <= front_global;
      parked_own_first <= front_own_first;
      parked_own_last <= front_own_last;
      parked_global_first <= front_global_first;
      parked_global_last <= front_global_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue writes

  logic        select_packet;
  logic        select_single;
  logic        single_pop;
  logic        high_pop;
  logic        data_pop_issue;
  logic [3:0]  data_pop_drop;

  // Push the high bits of each long entry, at most two in one cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      high_write_ptr <= '0;
      high_read_ptr <= '0;
      chain_high <= '0;
      for (int i = 0; i < HighDepth; i++) begin
        high_word[i] <= '0;
      end
    end else begin
      high_write_ptr <= high_write_ptr + high_pushes;
      if (high_pop) begin
        high_read_ptr <= high_read_ptr + 2'd1;
      end
      if (first_high) begin
        high_word[high_write_ptr[0]] <= first_time_high;
      end
      if (start_high || single_high) begin
        high_word[high_write_ptr[0] ^ first_high] <= event_high;
      end
      if (start_ok || single_push) begin
        chain_high <= event_high;
      end else if (first_ok) begin
        chain_high <= first_time_high;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet_write_ptr <= '0;
      packet_read_ptr <= '0;
      for (int i = 0; i < PacketDepth; i++) begin
        packet_complete[i] <= 1'b0;
        packet_void[i] <= 1'b0;
        packet_mark[i] <= 1'b0;
        packet_kind[i] <= KindNone;
        packet_flags[i] <= '0;
        packet_low[i] <= '0;
        packet_long[i] <= 1'b0;
        packet_aux[i] <= '0;
        packet_pops[i] <= '0;
      end
    end else begin
      packet_write_ptr <= packet_write_next;
      if (select_packet) begin
        packet_read_ptr <= packet_read_ptr + 4'd1;
        packet_complete[packet_read_ptr[2:0]] <= 1'b0;
      end
      if (record_write && !record_dropped) begin
        packet_complete[record_slot] <= 1'b1;
        packet_void[record_slot] <= record_void;
        packet_mark[record_slot] <= record_mark;
        packet_kind[record_slot] <= record_kind;
        packet_flags[record_slot] <= record_flags;
        packet_low[record_slot] <= record_time_low;
        packet_long[record_slot] <= record_time_long;
        packet_aux[record_slot] <= record_aux;
        packet_pops[record_slot] <= record_pops;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      single_write_ptr <= '0;
      single_read_ptr <= '0;
      for (int i = 0; i < SingleDepth; i++) begin
        single_event[i] <= 1'b0;
        single_mark[i] <= 1'b0;
        single_code[i] <= '0;
        single_own[i] <= 1'b0;
        single_global[i] <= 1'b0;
        single_low[i] <= '0;
        single_long[i] <= 1'b0;
        single_tag[i] <= '0;
      end
    end else begin
      if (single_pop) begin
        single_read_ptr <= single_read_ptr + 5'd1;
      end
      if (single_push) begin
        single_write_ptr <= single_write_ptr + 5'd1;
        single_event[single_write_ptr[3:0]] <= keep_event;
        single_mark[single_write_ptr[3:0]] <= mark_single;
        single_code[single_write_ptr[3:0]] <= dl_event_code;
        single_own[single_write_ptr[3:0]] <= own_trigger;
        single_global[single_write_ptr[3:0]] <= global_trigger;
        single_low[single_write_ptr[3:0]] <= event_time[15:0];
        single_long[single_write_ptr[3:0]] <= single_long_now;
        single_tag[single_write_ptr[3:0]] <= packet_write_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_write_ptr <= '0;
      data_read_ptr <= '0;
      data_count <= '0;
      for (int i = 0; i < DataDepth; i++) begin
        data_word[i] <= '0;
      end
    end else begin
      data_write_ptr <= data_write_next;
      data_read_ptr <= data_read_ptr + {4'd0, data_pop_issue} + {1'b0, data_pop_drop};
      data_count <= data_write_next - data_read_ptr - {4'd0, data_pop_issue} - {1'b0, data_pop_drop};
      if (push_accepted) begin
        data_word[data_write_ptr[3:0]] <= push_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record selection

  logic [2:0]  packet_head;
  logic [3:0]  single_head;
  logic        packet_ready;
  logic        single_ready;
  logic        head_event_done;
  logic        head_own_done;
  logic        head_long_done;
  logic        event_pending;
  logic        own_pending;
  logic        pick_event;
  logic        pick_own;
  logic        single_last;
  logic        item_long;
  logic [39:0] item_high;
  logic [39:0] select_high;
  logic        chosen_ready;
  logic        staged_load;
  logic        take;

  logic        chosen_trigger;
  logic [3:0]  chosen_type;
  logic [3:0]  chosen_nibble;
  logic [14:0] chosen_aux;
  logic [3:0]  chosen_pops;
  logic        chosen_head_pop;
  logic [3:0]  chosen_words;
  logic [55:0] chosen_time;
  logic        chosen_void;
  logic        chosen_mark;

  logic [3:0]  select_type;
  logic [3:0]  select_nibble;
  logic [14:0] select_aux;
  logic [3:0]  select_pops;
  logic        select_head_pop;
  logic [3:0]  select_words;
  logic [15:0] select_time_low;
  logic        select_trigger;
  logic        select_void;
  logic        select_mark;

  assign packet_head = packet_read_ptr[2:0];
  assign single_head = single_read_ptr[3:0];
  assign packet_ready = (packet_count != 4'd0) && packet_complete[packet_head];
  assign single_ready = (single_count != 5'd0) && (single_tag[single_head] == packet_read_ptr);

  // Take the event first, then the own trigger, then the global trigger of one cycle
  assign event_pending = single_event[single_head] && !head_event_done;
  assign own_pending = single_own[single_head] && !head_own_done;
  assign pick_event = event_pending;
  assign pick_own = !event_pending && own_pending;
  assign single_last = pick_event ? !(own_pending || single_global[single_head])
                     : pick_own ? !single_global[single_head]
                     : 1'b1;

  assign chosen_ready = !chosen_valid || staged_load;
  assign select_single = single_ready && chosen_ready;
  assign select_packet = !single_ready && packet_ready && chosen_ready;
  assign single_pop = select_single && single_last;

  // Rebuild the high bits of the time in allocation order
  assign item_long = single_ready ? (single_long[single_head] && !head_long_done) : packet_long[packet_head];
  assign item_high = item_long ? high_word[high_read_ptr[0]] : select_high;
  assign high_pop = item_long && (select_single || select_packet);

  // A void record counts its words but pops none, as they were taken back
  always_comb begin
    select_trigger = 1'b0;
    select_void = 1'b0;
    select_mark = 1'b0;
    select_pops = 4'd0;
    select_head_pop = 1'b0;
    select_words = 4'd0;
    select_aux = 15'd0;
    if (single_ready) begin
      select_time_low = single_low[single_head];
      select_mark = single_mark[single_head] && !head_long_done;
      if (pick_event) begin
        select_type = TypeEvent;
        select_nibble = {1'b0, single_code[single_head]};
      end else begin
        select_type = TypeTrigger;
        select_nibble = pick_own ? 4'd1 : 4'd2;
        select_trigger = 1'b1;
      end
    end else begin
      select_time_low = packet_low[packet_head];
      select_type = {2'd0, packet_kind[packet_head]};
      select_nibble = packet_flags[packet_head];
      select_void = packet_void[packet_head];
      select_mark = packet_mark[packet_head];
      select_pops = select_void ? 4'd0 : packet_pops[packet_head];
      case (packet_kind[packet_head])
        KindLink: begin
          select_head_pop = !select_void && (packet_pops[packet_head] != 4'd0);
        end
        KindHeader: begin
          select_words = 4'd2;
        end
        default: begin
          select_words = packet_pops[packet_head];
          select_aux = packet_aux[packet_head];
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_event_done <= 1'b0;
      head_own_done <= 1'b0;
      head_long_done <= 1'b0;
      select_high <= '0;
      chosen_valid <= 1'b0;
      chosen_trigger <= 1'b0;
      chosen_type <= '0;
      chosen_nibble <= '0;
      chosen_aux <= '0;
      chosen_pops <= '0;
      chosen_head_pop <= 1'b0;
      chosen_words <= '0;
      chosen_time <= '0;
      chosen_void <= 1'b0;
      chosen_mark <= 1'b0;
    end else begin
      if (single_pop) begin
        head_event_done <= 1'b0;
        head_own_done <= 1'b0;
        head_long_done <= 1'b0;
      end else if (select_single) begin
        head_event_done <= head_event_done || pick_event;
        head_own_done <= head_own_done || pick_own;
        head_long_done <= 1'b1;
      end
      if (select_single || select_packet) begin
        select_high <= item_high;
      end
      if (select_single || select_packet) begin
        chosen_valid <= 1'b1;
        chosen_trigger <= select_trigger;
        chosen_type <= select_type;
        chosen_nibble <= select_nibble;
        chosen_aux <= select_aux;
        chosen_pops <= select_pops;
        chosen_head_pop <= select_head_pop;
        chosen_words <= select_words;
        chosen_time <= {item_high, select_time_low};
        chosen_void <= select_void;
        chosen_mark <= select_mark;
      end else if (staged_load) begin
        chosen_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Time delta

  // The reference is the time of the last delta record ahead of the chosen one,
  // which is the staged record's own time once it has moved on
  logic [55:0] reference;
  logic [55:0] difference;
  logic        staged_trigger;
  logic        staged_own;
  logic        staged_big;
  logic [63:0] staged_head;
  logic [3:0]  staged_pops;
  logic        staged_head_pop;
  logic [3:0]  staged_words;
  logic [3:0]  staged_length;
  logic        staged_void;
  logic        staged_mark;

  assign difference = chosen_time - reference;
  assign staged_load = chosen_valid && (!staged_valid || take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reference <= '0;
      staged_valid <= 1'b0;
      staged_trigger <= 1'b0;
      staged_own <= 1'b0;
      staged_big <= 1'b0;
      staged_head <= '0;
      staged_pops <= '0;
      staged_head_pop <= 1'b0;
      staged_words <= '0;
      staged_length <= '0;
      staged_void <= 1'b0;
      staged_mark <= 1'b0;
    end else if (staged_load) begin
      if (!chosen_trigger) begin
        reference <= chosen_time;
      end
      staged_valid <= 1'b1;
      staged_trigger <= chosen_trigger;
      staged_own <= chosen_nibble[0];
      staged_big <= |difference[55:16];
      staged_head <= chosen_trigger ? {chosen_type, chosen_nibble, chosen_time} : {chosen_type, chosen_nibble, difference[15:0], chosen_aux[14:7], 25'd0, chosen_aux[6:0]};
      staged_pops <= chosen_pops;
      staged_head_pop <= chosen_head_pop;
      staged_words <= chosen_words;
      staged_length <= chosen_words + 4'd1;
      staged_void <= chosen_void;
      staged_mark <= chosen_mark;
    end else if (take) begin
      staged_valid <= 1'b0;
    end else if (handover) begin
      staged_mark <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Writer

  logic [2:0]  writer_phase;
  logic [2:0]  writer_index;
  logic        writer_timestamp;
  logic [63:0] writer_head;
  logic        writer_head_pop;
  logic [55:0] writer_time;
  logic [3:0]  writer_words;
  logic [3:0]  writer_pops;
  logic [1:0]  writer_fill;
  logic [1:0]  row_committed;
  logic        overflow_pending;
  logic        drop_forced;
  logic        force_timestamp;
  logic [5:0]  idle_count;

  logic [31:0] lost_words;
  logic [7:0]  lost_own;
  logic [7:0]  lost_global;
  logic [55:0] own_first;
  logic [55:0] own_last;
  logic [55:0] global_first;
  logic [55:0] global_last;

  logic        writer_last;
  logic        writer_free;
  logic        timestamp_needed;
  logic [2:0]  trigger_base;
  logic [1:0]  trigger_fill;
  logic [3:0]  need;
  logic [5:0]  room;
  logic        fits;
  logic        write_record;
  logic        drop_record;
  logic        fill_due;
  logic [1:0]  idle_fill;
  logic        overflow_done;
  logic [63:0] issue_word;
  logic [63:0] data_head;
  logic [2:0]  next_phase;
  logic [2:0]  next_index;
  logic [1:0]  next_fill;
  logic        next_active;

  // Find the last word of the record in progress
  always_comb begin
    case (writer_phase)
      PhaseHead: writer_last = (writer_words == 4'd0) && (writer_fill == 2'd0);
      PhaseData: writer_last = (writer_index == 3'(writer_words - 4'd1)) && (writer_fill == 2'd0);
      PhaseFill: writer_last = (writer_fill == 2'd1);
      default: writer_last = 1'b0;
    endcase
  end

  // Hand the parked run to the overflow record ahead of its marked record, one
  // cycle before that record is taken
  assign writer_free = !writer_active || writer_last;
  assign handover = staged_valid && staged_mark && writer_free;
  assign take = staged_valid && writer_free && !staged_mark;

  // Count the words of the next record, with a row of filler after a trigger
  assign timestamp_needed = !staged_trigger && (staged_big || force_timestamp || overflow_pending);
  assign trigger_base = overflow_pending ? 3'd6 : 3'd1;
  assign trigger_fill = 2'd0 - row_committed - trigger_base[1:0];

  always_comb begin
    if (staged_trigger) begin
      need = {1'b0, trigger_base} + {2'd0, trigger_fill};
    end else begin
      need = staged_length + {3'd0, timestamp_needed} + (overflow_pending ? 4'd5 : 4'd0);
    end
  end

  // Subtract the words committed last cycle, which the banks have not yet counted
  assign room = {1'b0, free_words[4:0]} - {2'd0, commit_words};
  assign fits = (free_words[10:5] != 6'd0) || (room >= {2'd0, need});

  // Drop a void record as if it did not fit
  assign drop_forced = staged_void;
  assign write_record = take && fits && !drop_forced;
  assign drop_record = take && (!fits || drop_forced);

  assign idle_fill = 2'd0 - row_committed;
  assign fill_due = !writer_active && !staged_valid && capture_enable && (row_committed != 2'd0) && (idle_count == 6'd63);

  // Pick the word to issue and the step after it
  assign data_head = data_word[data_read_ptr[3:0]];

  always_comb begin
    issue_word = 64'd0;
    next_phase = writer_phase;
    next_index = writer_index + 3'd1;
    next_fill = writer_fill;
    next_active = 1'b1;
    overflow_done = 1'b0;
    data_pop_issue = 1'b0;
    case (writer_phase)
      PhaseOverflow: begin
        case (writer_index)
          3'd0: issue_word = {TypeOverflow, 4'd0, lost_global, lost_own, 8'd0, lost_words};
          3'd1: issue_word = {TypeOverflow, 4'd1, own_first};
          3'd2: issue_word = {TypeOverflow, 4'd2, own_last};
          3'd3: issue_word = {TypeOverflow, 4'd3, global_first};
          default: issue_word = {TypeOverflow, 4'd4, global_last};
        endcase
        if (writer_index == 3'd4) begin
          overflow_done = writer_active;
          next_phase = writer_timestamp ? PhaseTimestamp : PhaseHead;
          next_index = 3'd0;
        end
      end
      PhaseTimestamp: begin
        issue_word = {TypeTimestamp, 4'd0, writer_time};
        next_phase = PhaseHead;
        next_index = 3'd0;
      end
      PhaseHead: begin
        issue_word = writer_head;
        if (writer_head_pop) begin
          issue_word[31:0] = data_head[31:0];
          data_pop_issue = writer_active;
        end
        next_index = 3'd0;
        if (writer_words != 4'd0) begin
          next_phase = PhaseData;
        end else if (writer_fill != 2'd0) begin
          next_phase = PhaseFill;
        end else begin
          next_active = 1'b0;
        end
      end
      PhaseData: begin
        if ({1'b0, writer_index} < writer_pops) begin
          issue_word = data_head;
          data_pop_issue = writer_active;
        end
        if (writer_index == 3'(writer_words - 4'd1)) begin
          next_index = 3'd0;
          if (writer_fill != 2'd0) begin
            next_phase = PhaseFill;
          end else begin
            next_active = 1'b0;
          end
        end
      end
      default: begin
        next_fill = writer_fill - 2'd1;
        if (writer_fill == 2'd1) begin
          next_active = 1'b0;
        end
      end
    endcase
  end

  assign data_pop_drop = drop_record ? staged_pops : 4'd0;

  // Issue one word per cycle, and take the next record with the last word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_phase <= PhaseHead;
      writer_index <= '0;
      writer_timestamp <= 1'b0;
      writer_head <= '0;
      writer_head_pop <= 1'b0;
      writer_time <= '0;
      writer_words <= '0;
      writer_pops <= '0;
      writer_fill <= '0;
      commit_words <= '0;
      row_committed <= '0;
      overflow_pending <= 1'b0;
      force_timestamp <= 1'b1;
      idle_count <= '0;
      write_valid <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= writer_active;
      write_data <= issue_word;
      commit_words <= '0;

      if (writer_active) begin
        idle_count <= '0;
      end else if (idle_count != 6'd63) begin
        idle_count <= idle_count + 6'd1;
      end

      if (writer_active) begin
        writer_active <= next_active;
        writer_phase <= next_phase;
        writer_index <= next_index;
        writer_fill <= next_fill;
      end

      if (write_record) begin
        writer_active <= 1'b1;
        writer_phase <= overflow_pending ? PhaseOverflow : timestamp_needed ? PhaseTimestamp : PhaseHead;
        writer_index <= '0;
        writer_timestamp <= timestamp_needed;
        writer_head <= timestamp_needed ? {staged_head[63:56], 16'd0, staged_head[39:0]} : staged_head;
        writer_head_pop <= staged_head_pop;
        writer_time <= reference;
        writer_words <= staged_words;
        writer_pops <= staged_head_pop ? 4'd0 : staged_pops;
        writer_fill <= staged_trigger ? trigger_fill : 2'd0;
        commit_words <= need;
        row_committed <= row_committed + need[1:0];
        overflow_pending <= 1'b0;
        force_timestamp <= (force_timestamp || overflow_pending) && !timestamp_needed;
      end else if (drop_record) begin
        overflow_pending <= 1'b1;
      end else if (fill_due) begin
        writer_active <= 1'b1;
        writer_phase <= PhaseFill;
        writer_fill <= idle_fill;
        commit_words <= {2'd0, idle_fill};
        row_committed <= 2'd0;
      end

      if (handover) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow counts

  // Take the counts from the parked run at its handover, else from the staged record
  logic        loss_update;
  logic [31:0] words_operand;
  logic [7:0]  own_operand;
  logic [7:0]  global_operand;
  logic [55:0] own_first_operand;
  logic [55:0] own_last_operand;
  logic [55:0] global_first_operand;
  logic [55:0] global_last_operand;
  logic [32:0] words_sum;
  logic [8:0]  own_sum;
  logic [8:0]  global_sum;

  assign loss_update = drop_record || handover;

  always_comb begin
    if (staged_mark) begin
      words_operand = parked_words;
      own_operand = parked_own;
      global_operand = parked_global;
      own_first_operand = parked_own_first;
      own_last_operand = parked_own_last;
      global_first_operand = parked_global_first;
      global_last_operand = parked_global_last;
    end else begin
      words_operand = {28'd0, staged_length};
      own_operand = {7'd0, staged_trigger && staged_own};
      global_operand = {7'd0, staged_trigger && !staged_own};
      own_first_operand = staged_head[55:0];
      own_last_operand = staged_head[55:0];
      global_first_operand = staged_head[55:0];
      global_last_operand = staged_head[55:0];
    end
  end

  assign words_sum = {1'b0, lost_words} + {1'b0, words_operand};
  assign own_sum = {1'b0, lost_own} + {1'b0, own_operand};
  assign global_sum = {1'b0, lost_global} + {1'b0, global_operand};

  always_ff @(posedge core_clk) begin
    if (!rst_n || overflow_done) begin
      lost_words <= '0;
      lost_own <= '0;
      lost_global <= '0;
      own_first <= '0;
      own_last <= '0;
      global_first <= '0;
      global_last <= '0;
    end else if (loss_update) begin
      lost_words <= words_sum[32] ? 32'hFFFFFFFF : words_sum[31:0];
      lost_own <= own_sum[8] ? 8'hFF : own_sum[7:0];
      lost_global <= global_sum[8] ? 8'hFF : global_sum[7:0];
      if (own_operand != 8'd0) begin
        if (lost_own == 8'd0) begin
          own_first <= own_first_operand;
        end
        own_last <= own_last_operand;
      end
      if (global_operand != 8'd0) begin
        if (lost_global == 8'd0) begin
          global_first <= global_first_operand;
        end
        global_last <= global_last_operand;
      end
    end
  end

endmodule
