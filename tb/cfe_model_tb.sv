// Reference model self-check: lanes through the receiver model

`timescale 1ns/1ps

module cfe_model_tb;

  import cfe_model_pkg::*;
  import cfe_trace_pkg::*;
  import cfe_stim_pkg::*;

  // Encode a record the way the partition writes it, with delta 0
  function automatic void encode(exp_rec e, ref bit [63:0] words[$]);
    bit [63:0] w;
    case (e.rtype)
      REC_LINK: words.push_back({4'h1, e.flags, 16'h0, 8'h0, e.bytes[3], e.bytes[2], e.bytes[1], e.bytes[0]});
      REC_HEADER: begin
        words.push_back({4'h2, e.flags, 56'h0});
        for (int d = 0; d < 2; d++) begin
          for (int i = 0; i < 8; i++)
            w[8*i +: 8] = e.bytes[8*d + i];
          words.push_back(w);
        end
      end
      REC_SEGMENT: begin
        words.push_back({4'h3, e.flags, 16'h0, e.seg[7:0], 25'h0, e.count[6:0]});
        for (int d = 0; d < (e.count + 7) / 8; d++) begin
          w = 0;
          for (int i = 0; i < 8; i++)
            if (8*d + i < e.count)
              w[8*i +: 8] = e.bytes[8*d + i];
          words.push_back(w);
        end
      end
      default: words.push_back({4'h8, e.code[3:0], 56'h0});
    endcase
  endfunction

  // Run the lanes through the receiver model
  task automatic feed(lane_tx tx, rx_model rx);
    bit [39:0] b0;
    bit [39:0] b1;
    int beat_rate;
    longint now;
    now = 1000;
    while (!tx.drained()) begin
      beat_rate = tx.next_beat(b0, b1, now);
      rx.beat(b0, b1, beat_rate);
      now += 4;
    end
    for (int i = 0; i < 200; i++) begin
      beat_rate = tx.next_beat(b0, b1, now);
      rx.beat(b0, b1, beat_rate);
      now += 4;
    end
  endtask

  // Lanes through the receiver model, checked against the prediction from the transmit side
  task automatic check_lanes(lane_tx tx, rx_model rx, string label, output int errors);
    predictor expect_p;
    predictor actual_p;
    trace_checker chk;
    bit [63:0] segs[$][$];
    bit [63:0] words[$];
    bit cut[$];
    int sb[$];
    int se[$];
    feed(tx, rx);

    // Predict from the transmit side, replay the receive side
    expect_p = new(8);
    expect_p.run(tx.log, tx.timeline, 96);
    actual_p = new(8);
    actual_p.ctrl = 32'h1F;
    rx.replay(actual_p);
    words.push_back({4'h5, 60'h0});
    foreach (actual_p.slots[i])
      if (actual_p.slots[i].kind == SL_FIXED)
        encode(actual_p.slots[i].rec, words);
      else if (actual_p.slots[i].kind == SL_ALT)
        foreach (actual_p.slots[i].alts[0].recs[j])
          encode(actual_p.slots[i].alts[0].recs[j], words);
    segs.push_back(words);
    cut.push_back(0);
    sb.push_back(0);
    se.push_back(expect_p.slots.size());

    chk = new();
    chk.lat_lo = -(64'd1 << 40);
    chk.lat_hi = 64'd1 << 40;
    chk.log = tx.log;
    chk.slots = expect_p.slots;
    chk.check(segs, cut, sb, se);
    $display("model: %s: %0d stream dwords, %0d expected slots, %0d records checked, %0d errors, ambiguous %0d",
             label, tx.log.size(), expect_p.slots.size(), chk.checked_records, chk.errors, expect_p.ambiguous);
    errors = chk.errors;
    if ($test$plusargs("dump") && errors > 0) begin
      foreach (expect_p.slots[i])
        if (i > expect_p.slots.size() - 30)
          $display("slot %0d kind %0d %s", i, expect_p.slots[i].kind,
                   expect_p.slots[i].kind == SL_FIXED ? expect_p.slots[i].rec.describe() :
                   expect_p.slots[i].kind == SL_ALT ? $sformatf("%0d alternatives, longest %0d", expect_p.slots[i].alts.size(), expect_p.slots[i].alts[expect_p.slots[i].alts.size()-1].recs.size()) :
                   $sformatf("group of %0d", expect_p.slots[i].group.size()));
      foreach (rx.out[i])
        if (i >= 2440 && i <= 2480)
          $display("rx %0d: kind %0d data %08x k %b err %0d code %0d", i, rx.out[i].kind, rx.out[i].data, rx.out[i].k, rx.out[i].err, rx.out[i].code);
      foreach (tx.timeline[i])
        if (tx.timeline[i].kind == TL_DW && (tx.log[tx.timeline[i].sid].dw.k != 0 || tx.log[tx.timeline[i].sid].marker))
          $display("tl %0d: sid %0d lane %0d marker %0d data %08x k %b", i, tx.timeline[i].sid, tx.log[tx.timeline[i].sid].lane, tx.log[tx.timeline[i].sid].marker, tx.log[tx.timeline[i].sid].dw.data, tx.log[tx.timeline[i].sid].dw.k);
        else if (tx.timeline[i].kind != TL_DW)
          $display("tl %0d: kind %0d", i, tx.timeline[i].kind);
    end
  endtask

  task automatic run_rate(int rate, int skew, output int errors);
    lane_tx tx;
    traffic tr;
    rx_model rx;
    sdw_t q[$];
    sdw_t w;
    titem_t it;
    int n;

    tx = new(rate, skew);
    tx.marker_period = 40;
    tx.skp_period = 23;
    tx.skp_random = 1;
    tr = new(tx);
    rx = new();
    rx.debug = $test$plusargs("dump");
    rx.lanes[0].debug = 0;
    rx.lanes[1].debug = rx.lanes[0].debug;

    // Capture everything from the start
    tx.timeline.push_back('{kind: TL_CFG, addr: 16'h000, data: 32'h1F, default: 0});
    tx.start_training(2'b11, 4);

    // Clean traffic of every kind
    for (int i = 0; i < 40; i++)
      tr.random_packet(300);
    tr.data_packet(0);
    tr.data_packet(64);
    tr.data_packet(65);
    tr.data_packet(1024);
    tr.send(tr.header_packet(40, 0));
    tr.send(tr.payload(40, 0, 1));

    // CRC faults
    tr.send(tr.link_command(1));
    tr.send(tr.link_command(2));
    tr.send(tr.link_command(3));
    tr.send(tr.header_packet(16, 1));
    tr.send(tr.header_packet(16, 2));
    tr.send(tr.header_packet(100, 0));
    tr.send(tr.payload(100, 1, 0));

    // Truncation by an ordered set
    q = tr.header_packet(8, 0);
    q = q[0:q.size() - 3];
    tr.send(q);
    tr.send(tr.header_packet(200, 0));
    q = tr.payload(200, 0, 0);
    q = q[0:q.size() - 30];
    tr.send(q);
    tr.send(tr.link_command(0));

    // Framing errors
    tr.idle(4);
    q.delete();
    if (rate == RATE_GEN1) begin
      w = mk_data(32'h00FB0000);
      w.k = 4'b0100;
      w.sop = 1;
      q.push_back(w);
    end else begin
      w = mk_os(32'hFBFBFBFB);
      w.sop = 1;
      q.push_back(w);
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
    end
    tr.send(q);
    tr.send(tr.link_command(0));

    // Symbol errors outside and inside packets
    if (rate == RATE_GEN1) begin
      q.delete();
      w = mk_data(32'h0);
      w.err = 4'b0100;
      w.sop = 1;
      q.push_back(w);
      tr.send(q);
      tr.send(tr.header_packet(52, 0));
      q = tr.payload(52, 0, 0);
      q[3].err = 4'b0010;
      tr.send(q);
    end else begin
      q.delete();
      for (int i = 0; i < 3; i++)
        q.push_back(mk_os(OS_END));
      q.push_back(mk_os(OS_END));
      q[1].err = 4'b0001;
      q[0].sop = 1;
      tr.send(q);
      tr.send(tr.header_packet(260, 0));
      q = tr.payload(260, 0, 0);
      it = '{kind: TI_BADHDR, lane: 0, n0: 1, n1: 4'h0, default: 0};
      tx.send(q[0:7]);
      tx.send_item(it);
      tx.send(q[8:q.size() - 1]);
      tx.send_item('{kind: TI_MARKER, default: 0});
    end
    for (int i = 0; i < 10; i++)
      tr.random_packet(100);

    // Lock loss of each lane in idle, then relock
    for (int l = 0; l < 2; l++) begin
      tr.idle(16);
      tx.send_item('{kind: TI_LOSS, lane: l, default: 0});
      tr.idle(16);
      for (int i = 0; i < 6; i++)
        tr.random_packet(100);
    end

    // Rate change
    tr.idle(8);
    tx.send_item('{kind: TI_RATE, n0: 1 - rate, default: 0});
    tr.set_rate(1 - rate);
    for (int i = 0; i < 10; i++)
      tr.random_packet(100);
    tr.idle(8);

    check_lanes(tx, rx, $sformatf("rate %0d skew %0d", rate, skew), errors);

    // The block with an invalid header went out, outside a loss of lock
    if (rate == RATE_GEN2) begin
      n = 0;
      foreach (tx.log[i])
        if (tx.log[i].bad_block && !tx.log[i].marked)
          n++;
      if (n != 4) begin
        $display("model: %0d dwords of blocks with an invalid header in the stream log, expected 4", n);
        errors++;
      end
    end
  endtask

  // The dwords after a marker pair, in the order of the transmit log, found in the merged stream
  function automatic bit stream_follows(lane_tx tx, rx_model rx, int sid, int n);
    rx_out_t sent[$];
    rx_out_t merged[$];
    int k;
    for (int i = sid + 1; i < tx.log.size() && sent.size() < n; i++)
      if (!tx.log[i].marker && tx.log[i].sent)
        sent.push_back('{kind: RX_DW, data: tx.log[i].dw.data, k: tx.log[i].dw.k, default: 0});
    if (sent.size() < n)
      return 0;
    foreach (rx.out[i])
      if (rx.out[i].kind == RX_DW)
        merged.push_back(rx.out[i]);
    for (int j = 0; j + n <= merged.size(); j++) begin
      k = 0;
      while (k < n && merged[j + k].data == sent[k].data && merged[j + k].k == sent[k].k)
        k++;
      if (k == n)
        return 1;
    end
    return 0;
  endfunction

  // Stimuli of the directed lane tests, through the receiver model
  task automatic run_lane_cases(output int errors);
    lane_tx tx;
    traffic tr;
    rx_model rx;
    sdw_t q[$];
    bit [3:0] headers[4];
    int skews[2];
    int restarts;
    int e;
    errors = 0;

    // Training of back-to-back SYNC blocks alone, one lane locking long before the other
    skews = '{40, -80};
    foreach (skews[i]) begin
      tx = new(RATE_GEN2, skews[i]);
      tx.train_sync_blocks = 160;
      tx.train_markers = 0;
      tr = new(tx);
      rx = new();
      tx.timeline.push_back('{kind: TL_CFG, addr: 16'h000, data: 32'h1F, default: 0});
      tx.start_training(2'b11, 6);
      for (int n = 0; n < 10; n++)
        tr.send(tr.link_command(0));
      tr.idle(40);
      check_lanes(tx, rx, $sformatf("SYNC training alone, skew %0d", skews[i]), e);
      errors += e;
    end

    // The hunt starts at lane 1's first COM, so lane 1 locks one marker later than lane 0, 28 bits behind
    tx = new(RATE_GEN1, -28);
    tx.train_markers = 6;
    tx.train_gap = 2;
    tr = new(tx);
    rx = new();
    tx.timeline.push_back('{kind: TL_CFG, addr: 16'h000, data: 32'h1F, default: 0});
    tx.start_training(2'b11, 0);
    for (int n = 0; n < 10; n++)
      tr.send(tr.link_command(0));
    tr.idle(8);
    check_lanes(tx, rx, "COM rows three dwords apart, lane 1 locked one marker later", e);
    errors += e;
    if (rx.unpaired != 1) begin
      $display("model: %0d markers without a partner, expected lane 0's first", rx.unpaired);
      errors++;
    end

    // Control blocks with headers one bit from 0xC: COM dwords, then SHP
    headers = '{4'h4, 4'h8, 4'hD, 4'hE};
    tx = new(RATE_GEN2, 0);
    tr = new(tx);
    rx = new();
    tx.timeline.push_back('{kind: TL_CFG, addr: 16'h000, data: 32'h1F, default: 0});
    tx.start_training(2'b11, 4);
    for (int n = 0; n < 8; n++) begin
      q = tr.header_packet(100, 0);
      for (int i = 0; i < 3; i++)
        q[i] = mk_os(OS_COM);
      q[0].sop = 1;
      if (n % 2 == 1)
        tr.idle(4);
      tx.send_item('{kind: TI_BADHDR, lane: n % 2, n0: 1, n1: headers[n % 4], default: 0});
      tr.send(q);
      if (n % 2 == 1)
        tr.idle(4);
      tr.send(tr.link_command(0));
      tr.idle(8);
    end
    check_lanes(tx, rx, "headers one bit from 0xC", e);
    errors += e;

    // Markers and SKP ordered sets broken on one lane: the stream is in order after the next marker pair
    for (int rate = RATE_GEN1; rate <= RATE_GEN2; rate++) begin
      tx = new(rate, 0);
      tr = new(tx);
      rx = new();
      tx.start_training(2'b11, 4);
      for (int round = 0; round < 4; round++) begin
        tx.send_item('{kind: TI_BROKEN, lane: round % 2, n0: round / 2, default: 0});
        for (int n = 0; n < 6; n++)
          tr.send(tr.link_command(0));
        tr.idle(16);
        tx.send_item('{kind: TI_MARKER, default: 0});
        tr.idle(8);
        for (int n = 0; n < 5; n++)
          tr.send(tr.link_command(0));
        tr.data_packet(60);
        tr.idle(8);
      end
      feed(tx, rx);
      restarts = 0;
      foreach (tx.timeline[i])
        if (tx.timeline[i].kind == TL_SKIP) begin
          if (stream_follows(tx, rx, tx.timeline[i].sid_hi, 40))
            restarts++;
          else
            $display("model: rate %0d: stream not restored by the marker pair at dword %0d", rate, tx.timeline[i].sid_hi);
        end
      $display("model: rate %0d: %0d of 4 broken markers and SKP ordered sets followed by a restored stream", rate, restarts);
      if (restarts != 4)
        errors++;
    end
  endtask

  function automatic int self_check_coding();
    bit [7:0] b[$];
    bit bits[$];
    int bad;
    bad = 0;

    // Check values of the standard CRCs
    b = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(b) != 32'hCBF43926) begin
      $display("model: CRC-32 check value %08x", crc32(b));
      bad++;
    end
    foreach (b[j])
      for (int i = 0; i < 8; i++)
        bits.push_back(b[j][i]);
    if (crc_bits(5, 32'h14, 32'h1F, bits) != 32'h19) begin
      $display("model: CRC-5 check value %02x", crc_bits(5, 32'h14, 32'h1F, bits));
      bad++;
    end
    if (decode_table::lookup(CODE_INVALID) != 0) begin
      $display("model: invalid code group decodes");
      bad++;
    end
    return bad;
  endfunction

  initial begin
    int errors;
    int total;
    total = self_check_coding();
    run_rate(RATE_GEN1, 0, errors);
    total += errors;
    run_rate(RATE_GEN1, 37, errors);
    total += errors;
    run_rate(RATE_GEN2, 0, errors);
    total += errors;
    run_rate(RATE_GEN2, -45, errors);
    total += errors;
    run_lane_cases(errors);
    total += errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL model self-check: %0d errors", total);
    $finish;
  end

endmodule
