// Lane deskew and merge

module lane_merge (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane0_valid,
  input  logic        lane0_skip,
  input  logic        lane0_marker,
  input  logic        lane0_lock,
  input  logic        lane0_loss,
  input  logic [31:0] lane0_data,
  input  logic [3:0]  lane0_k,
  input  logic        lane0_err,
  input  logic        lane0_rate,
  input  logic [10:0] lane0_tag,
  input  logic        lane1_valid,
  input  logic        lane1_skip,
  input  logic        lane1_marker,
  input  logic        lane1_lock,
  input  logic        lane1_loss,
  input  logic [31:0] lane1_data,
  input  logic [3:0]  lane1_k,
  input  logic        lane1_err,
  input  logic        lane1_rate,
  input  logic [10:0] lane1_tag,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic [3:0]  sym_k,
  output logic        sym_err,
  output logic [1:0]  lane_locked
);

  localparam int Depth = 11;
  localparam int AddrBits = $clog2(Depth);
  localparam int CountBits = $clog2(Depth + 1);
  localparam int TagBits = 11;
  localparam int ControlBits = TagBits + 2;

  // Bit times. Markers pair within the window, on either side. The marker
  // age must exceed the window plus the 79 bit times by which one lane's
  // dwords can run ahead of the other lane's marker of a lock; 200 leaves
  // one beat to spare.
  localparam int                 Window = 80;
  localparam logic [TagBits-1:0] PairWindow = TagBits'(Window);
  localparam logic [TagBits-1:0] PairWindowBefore = TagBits'((1 << TagBits) - Window);
  localparam logic [TagBits-1:0] MarkerAge = 11'd200;

  localparam logic [1:0] KindData = 2'd0;
  localparam logic [1:0] KindMarker = 2'd1;
  localparam logic [1:0] KindLock = 2'd2;
  localparam logic [1:0] KindLoss = 2'd3;

  function automatic logic [AddrBits-1:0] next_address(input logic [AddrBits-1:0] address);
    return (address == AddrBits'(Depth - 1)) ? '0 : address + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane items: control {kind, tag} and payload {err, k, data}; a lock item
  // carries its rate in bit 0 of the payload

  logic [1:0]             in_any;
  logic [ControlBits-1:0] in_control [2];
  logic [36:0]            in_payload [2];

  assign in_any[0] = lane0_valid || lane0_lock || lane0_loss;
  assign in_any[1] = lane1_valid || lane1_lock || lane1_loss;

  always_comb begin
    in_control[0] = {lane0_loss ? KindLoss : lane0_lock ? KindLock : lane0_marker ? KindMarker : KindData, lane0_tag};
    in_control[1] = {lane1_loss ? KindLoss : lane1_lock ? KindLock : lane1_marker ? KindMarker : KindData, lane1_tag};
    in_payload[0] = {lane0_err, lane0_k, lane0_lock ? {31'd0, lane0_rate} : lane0_data};
    in_payload[1] = {lane1_err, lane1_k, lane1_lock ? {31'd0, lane1_rate} : lane1_data};
  end

  // ---------------------------------------------------------------------------
  // Deskew buffers

  // Every item stays in storage until it is popped. Only a prefetched copy of
  // the head's kind and tag feeds the merge decision, so a pop loads the 14
  // flops of the head and the 11 of the tag after it, and the output reads
  // the payload straight from storage. The stop at Depth - 2 items leaves
  // room for the writes of the following cycles, so the write enable never
  // waits for the pop.
  logic [1:0]             pop;
  logic [1:0]             head_valid;
  logic [ControlBits-1:0] head_control [2];
  logic [36:0]            head_payload [2];
  logic [1:0]             nearly_full;
  logic [1:0]             loss_queued;
  logic [1:0]             marker_queued;
  logic [TagBits-1:0]     next_tag [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [ControlBits-1:0] control [Depth];
    logic [36:0]            payload [Depth];
    logic [AddrBits-1:0]    wr_ptr;
    logic [AddrBits-1:0]    rd_ptr;
    logic [AddrBits-1:0]    rd_ptr_next;
    logic [AddrBits-1:0]    rd_ptr_after;
    logic [TagBits-1:0]     follow_tag;
    logic [CountBits-1:0]   count;
    logic [CountBits-1:0]   remaining;
    logic [CountBits-1:0]   count_next;
    logic                   single;
    logic [CountBits-1:0]   losses;
    logic [CountBits-1:0]   markers;
    logic                   write;
    logic                   loss_in;
    logic                   loss_out;
    logic                   marker_in;
    logic                   marker_out;

    assign write = in_any[lane] && (count != CountBits'(Depth));
    assign rd_ptr_next = next_address(rd_ptr);
    assign rd_ptr_after = next_address(rd_ptr_next);
    assign remaining = count - CountBits'(pop[lane]);
    assign count_next = remaining + CountBits'(write);
    assign nearly_full[lane] = (count >= CountBits'(Depth - 2));
    assign head_payload[lane] = payload[rd_ptr];
    assign loss_in = write && (in_control[lane][ControlBits-1:TagBits] == KindLoss);
    assign loss_out = pop[lane] && (head_control[lane][ControlBits-1:TagBits] == KindLoss);
    assign loss_queued[lane] = (losses != '0);
    assign marker_in = write && (in_control[lane][ControlBits-1:TagBits] == KindMarker);
    assign marker_out = pop[lane] && (head_control[lane][ControlBits-1:TagBits] == KindMarker);
    assign marker_queued[lane] = (markers != '0);

    // Tag of the next head without a pop and with one
    assign next_tag[lane][0] = head_valid[lane] ? head_control[lane][TagBits-1:0] : in_control[lane][TagBits-1:0];
    assign next_tag[lane][1] = single ? in_control[lane][TagBits-1:0] : follow_tag;

    always_ff @(posedge core_clk) begin
      if (write) begin
        control[wr_ptr] <= in_control[lane];
        payload[wr_ptr] <= in_payload[lane];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        count <= '0;
        single <= 1'b0;
        losses <= '0;
        markers <= '0;
        head_valid[lane] <= 1'b0;
      end else begin
        if (write) begin
          wr_ptr <= next_address(wr_ptr);
        end
        if (pop[lane]) begin
          rd_ptr <= rd_ptr_next;
        end
        count <= count_next;
        single <= (count_next == CountBits'(1));
        head_valid[lane] <= (remaining != '0) || write;

        // Count the loss and marker items in storage
        if (loss_in && !loss_out) begin
          losses <= losses + 1'b1;
        end else if (loss_out && !loss_in) begin
          losses <= losses - 1'b1;
        end
        if (marker_in && !marker_out) begin
          markers <= markers + 1'b1;
        end else if (marker_out && !marker_in) begin
          markers <= markers - 1'b1;
        end
      end
    end

    // Prefetch the next head, or take the arriving item into an empty buffer
    always_ff @(posedge core_clk) begin
      if (remaining == '0) begin
        head_control[lane] <= in_control[lane];
      end else if (pop[lane]) begin
        head_control[lane] <= control[rd_ptr_next];
      end
    end

    // Prefetch the tag of the item after the head in the same way
    always_ff @(posedge core_clk) begin
      if (pop[lane] && (count > CountBits'(2))) begin
        follow_tag <= control[rd_ptr_after][TagBits-1:0];
      end else if (pop[lane] || single) begin
        follow_tag <= in_control[lane][TagBits-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head fields

  logic [1:0]         head_kind [2];
  logic [TagBits-1:0] head_tag [2];
  logic [1:0]         is_data;
  logic [1:0]         is_marker;
  logic [1:0]         is_lock;
  logic [1:0]         is_loss;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head_kind[lane] = head_control[lane][ControlBits-1:TagBits];
    assign head_tag[lane] = head_control[lane][TagBits-1:0];
    assign is_data[lane] = head_valid[lane] && (head_kind[lane] == KindData);
    assign is_marker[lane] = head_valid[lane] && (head_kind[lane] == KindMarker);
    assign is_lock[lane] = head_valid[lane] && (head_kind[lane] == KindLock);
    assign is_loss[lane] = head_valid[lane] && (head_kind[lane] == KindLoss);
  end

  // Compare the head tags in bit times, modulo 2048. The tags of the next
  // heads are compared for each choice of pops, and the pops select the
  // result into a register, so no subtractor sits behind the merge decision.
  logic [1:0] lane0_later_by [2];
  logic [1:0] lane1_later_by [2];
  logic       lane0_later;
  logic       lane1_later;
  logic       markers_pair;

  for (genvar pop0 = 0; pop0 < 2; pop0++) begin : g_pop0
    for (genvar pop1 = 0; pop1 < 2; pop1++) begin : g_pop1
      logic [TagBits-1:0] lane0_ahead;

      assign lane0_ahead = next_tag[0][pop0] - next_tag[1][pop1];
      assign lane0_later_by[pop0][pop1] = !lane0_ahead[TagBits-1] && (lane0_ahead > PairWindow);
      assign lane1_later_by[pop0][pop1] = lane0_ahead[TagBits-1] && (lane0_ahead < PairWindowBefore);
    end
  end

  always_ff @(posedge core_clk) begin
    lane0_later <= lane0_later_by[pop[0]][pop[1]];
    lane1_later <= lane1_later_by[pop[0]][pop[1]];
  end

  assign markers_pair = !lane0_later && !lane1_later;

  // Follow the newest dword or skip of each lane since its last lock or loss,
  // and flag a head marker whose partner can no longer come: its own lane has
  // moved on by more than the marker age, or the other lane has passed the
  // pairing window. Both flags are registered and held while the marker
  // stays at the head.
  logic [TagBits-1:0] newest_tag [2];
  logic [1:0]         newest_valid;
  logic [1:0]         marker_aged;
  logic [1:0]         partner_passed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_age
    logic               dword_in;
    logic [TagBits-1:0] own_lead;
    logic [TagBits-1:0] other_lead;

    assign dword_in = (lane == 0) ? (lane0_valid || lane0_skip) : (lane1_valid || lane1_skip);
    assign own_lead = newest_tag[lane] - head_tag[lane];
    assign other_lead = newest_tag[1-lane] - head_tag[lane];

    always_ff @(posedge core_clk) begin
      if (dword_in) begin
        newest_tag[lane] <= (lane == 0) ? lane0_tag : lane1_tag;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        newest_valid[lane] <= 1'b0;
        marker_aged[lane] <= 1'b0;
        partner_passed[lane] <= 1'b0;
      end else begin
        if (dword_in) begin
          newest_valid[lane] <= 1'b1;
        end else if (in_any[lane]) begin
          newest_valid[lane] <= 1'b0;
        end
        marker_aged[lane] <= is_marker[lane] && !pop[lane] && (marker_aged[lane] || (own_lead > MarkerAge));
        partner_passed[lane] <= is_marker[lane] && !pop[lane]
                                && (partner_passed[lane] || (newest_valid[1-lane] && !other_lead[TagBits-1]
                                                             && (other_lead > PairWindow)));
      end
    end
  end

  // A head marker has no partner once the other lane shows a dword beyond
  // the pairing window at its head, or has passed the window and holds no
  // marker, or holds nothing while out of LOCKED and the marker has aged. The
  // marker age covers the latency of a lock, whose marker would be the
  // partner.
  logic [1:0] lone;

  assign lone[0] = (is_data[1] && lane1_later) || (!marker_queued[1] && partner_passed[0])
                   || (!head_valid[1] && marker_aged[0] && !lane_locked[1]);
  assign lone[1] = (is_data[0] && lane0_later) || (!marker_queued[0] && partner_passed[1])
                   || (!head_valid[0] && marker_aged[1] && !lane_locked[0]);

  // Drop a waiting marker once its own lane has lost lock behind it and the
  // other lane is out of LOCKED. No partner can arrive for it, and holding it
  // would keep the loss item, and so lane_locked, back until the other lane
  // relocks.
  logic marker0_stale;
  logic marker1_stale;

  assign marker0_stale = loss_queued[0] && !lane_locked[1];
  assign marker1_stale = loss_queued[1] && !lane_locked[0];

  // ---------------------------------------------------------------------------
  // Merge control

  logic       running;
  logic       turn;
  logic [1:0] position;
  logic       rate;
  logic       group_end;

  logic       running_next;
  logic       turn_next;
  logic [1:0] position_next;
  logic       emit;
  logic [1:0] lock_seen;
  logic [1:0] loss_seen;

  assign group_end = !rate || (position == 2'd3);

  always_comb begin
    pop = 2'b00;
    emit = 1'b0;
    running_next = running;
    turn_next = turn;
    position_next = position;
    lock_seen = is_lock;
    loss_seen = 2'b00;

    // Lock items leave the head at once in every state
    for (int lane = 0; lane < 2; lane++) begin
      if (is_lock[lane]) begin
        pop[lane] = 1'b1;
      end
    end

    if (!running) begin
      // Discard data, pair markers whose last bits arrive within the window
      for (int lane = 0; lane < 2; lane++) begin
        if (is_data[lane] || is_loss[lane]) begin
          pop[lane] = 1'b1;
        end
        if (is_loss[lane]) begin
          loss_seen[lane] = 1'b1;
        end
      end
      if (is_marker[0] && is_marker[1]) begin
        if (markers_pair) begin
          pop = 2'b11;
          running_next = 1'b1;
          turn_next = 1'b0;
          position_next = 2'd0;
        end else if (lane1_later) begin
          pop[0] = 1'b1;
        end else begin
          pop[1] = 1'b1;
        end
      end else if (is_marker[0]) begin
        if (lone[0] || nearly_full[0] || marker0_stale) begin
          pop[0] = 1'b1;
        end
      end else if (is_marker[1]) begin
        if (lone[1] || nearly_full[1] || marker1_stale) begin
          pop[1] = 1'b1;
        end
      end
    end else if (is_loss[turn]) begin
      // Stop at the loss item of the lane whose turn it is
      pop[turn] = 1'b1;
      loss_seen[turn] = 1'b1;
      running_next = 1'b0;
    end else if (|nearly_full) begin
      // Skew beyond the buffer: stop and wait for markers again
      running_next = 1'b0;
    end else if (is_marker[0] && is_marker[1]) begin
      // Restart the stripe at every marker pair
      if (markers_pair) begin
        pop = 2'b11;
        turn_next = 1'b0;
        position_next = 2'd0;
      end else if (lane1_later) begin
        pop[0] = 1'b1;
      end else begin
        pop[1] = 1'b1;
      end
    end else if (is_data[turn]) begin
      pop[turn] = 1'b1;
      emit = 1'b1;
      if (group_end) begin
        turn_next = !turn;
        position_next = 2'd0;
      end else begin
        position_next = position + 2'd1;
      end
    end else if (is_marker[turn]) begin
      // A marker without a partner leaves the stripe as it is, and so does one
      // whose partner could only follow a loss of lock on the other lane. When
      // the other lane holds a marker behind data, that data goes first, one
      // dword for each turn passed to it, so that the pair can restart the
      // stripe.
      if (lone[turn] || is_loss[!turn] || (loss_queued[!turn] && !marker_queued[!turn])) begin
        pop[turn] = 1'b1;
      end else if (is_data[!turn] && marker_queued[!turn]) begin
        turn_next = !turn;
        position_next = 2'd3;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      turn <= 1'b0;
      position <= 2'd0;
      rate <= 1'b0;
      lane_locked <= 2'b00;
      sym_valid <= 1'b0;
    end else begin
      running <= running_next;
      turn <= turn_next;
      position <= position_next;
      // Take the striping width from lane 0
      if (lock_seen[0]) begin
        rate <= head_payload[0][0];
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lock_seen[lane]) begin
          lane_locked[lane] <= 1'b1;
        end else if (loss_seen[lane]) begin
          lane_locked[lane] <= 1'b0;
        end
      end
      sym_valid <= emit;
    end
  end

  // Select the output with its own copy of the turn, which keeps the payload
  // multiplexer's load off the merge decision
  logic output_turn;

  always_ff @(posedge core_clk) begin
    output_turn <= turn_next;
  end

  always_ff @(posedge core_clk) begin
    sym_data <= head_payload[output_turn][31:0];
    sym_k <= head_payload[output_turn][35:32];
    sym_err <= head_payload[output_turn][36];
  end

endmodule
