// Capture front end reference model

package cfe_model_pkg;

  // K symbols
  localparam bit [7:0] K_SKP = 8'h3C;
  localparam bit [7:0] K_SDP = 8'h5C;
  localparam bit [7:0] K_EDB = 8'h7C;
  localparam bit [7:0] K_COM = 8'hBC;
  localparam bit [7:0] K_SLC = 8'hDC;
  localparam bit [7:0] K_EPF = 8'hF7;
  localparam bit [7:0] K_SHP = 8'hFB;
  localparam bit [7:0] K_END = 8'hFD;

  // Ordered sets, byte 0 in bits [7:0]
  localparam bit [31:0] OS_COM = 32'hBCBCBCBC;
  localparam bit [31:0] OS_SKP = 32'h3C3C3C3C;
  localparam bit [31:0] OS_SHP = 32'hF7FBFBFB;
  localparam bit [31:0] OS_SDP = 32'hF75C5C5C;
  localparam bit [31:0] OS_SLC = 32'hF7DCDCDC;
  localparam bit [31:0] OS_END = 32'hF7FDFDFD;
  localparam bit [31:0] OS_EDB = 32'hF77C7C7C;

  localparam int RATE_GEN1 = 0;
  localparam int RATE_GEN2 = 1;

  // Packet classes
  localparam int CLASS_LINK = 1;
  localparam int CLASS_HEADER = 2;
  localparam int CLASS_PAYLOAD = 3;

  // Record types
  localparam int REC_FILLER = 0;
  localparam int REC_LINK = 1;
  localparam int REC_HEADER = 2;
  localparam int REC_SEGMENT = 3;
  localparam int REC_TIMESTAMP = 5;
  localparam int REC_TRIGGER = 6;
  localparam int REC_OVERFLOW = 7;
  localparam int REC_EVENT = 8;

  // Event codes
  localparam int EV_LANE0_LOST = 1;
  localparam int EV_LANE1_LOST = 2;
  localparam int EV_LANE0_LOCKED = 3;
  localparam int EV_LANE1_LOCKED = 4;
  localparam int EV_FRAMING = 5;
  localparam int EV_SYMBOL = 6;

  // Flags
  localparam int FLAG_SYMBOL = 0;
  localparam int FLAG_CRC = 1;
  localparam int FLAG_TRUNC = 2;
  localparam int FLAG_LAST = 3;

  // Invalid 8b/10b code group, bit a first: abcdei 010000 fghj 1101, no run above four
  localparam bit [9:0] CODE_INVALID = 10'b1011000010;

  // Stream dword
  typedef struct {
    bit [31:0] data;
    bit [3:0]  k;
    bit [3:0]  err;
    bit [1:0]  sop;
  } sdw_t;

  function automatic sdw_t mk_data(bit [31:0] d);
    sdw_t w;
    w.data = d;
    w.k = 4'h0;
    w.err = 4'h0;
    w.sop = 1'b0;
    return w;
  endfunction

  function automatic sdw_t mk_os(bit [31:0] d);
    sdw_t w;
    w.data = d;
    w.k = 4'hF;
    w.err = 4'h0;
    w.sop = 1'b0;
    return w;
  endfunction

  // ---------------------------------------------------------------
  // CRCs

  // Run the reflected bit-serial CRC over the bits of a queue
  function automatic bit [31:0] crc_bits(int width, bit [31:0] poly, bit [31:0] init, bit bits[$]);
    bit [31:0] crc;
    bit [31:0] all_ones;
    all_ones = (width == 32) ? 32'hFFFFFFFF : ((32'h1 << width) - 1);
    crc = init;
    foreach (bits[i]) begin
      crc[0] = crc[0] ^ bits[i];
      if (crc[0])
        crc = (crc >> 1) ^ poly;
      else
        crc = crc >> 1;
    end
    return (crc ^ all_ones) & all_ones;
  endfunction

  function automatic bit [4:0] crc5(bit [10:0] value);
    bit bits[$];
    for (int i = 0; i < 11; i++)
      bits.push_back(value[i]);
    return crc_bits(5, 32'h14, 32'h1F, bits);
  endfunction

  function automatic bit [15:0] crc16(bit [7:0] bytes[$]);
    bit bits[$];
    foreach (bytes[j])
      for (int i = 0; i < 8; i++)
        bits.push_back(bytes[j][i]);
    return crc_bits(16, 32'hD008, 32'hFFFF, bits);
  endfunction

  function automatic bit [31:0] crc32(bit [7:0] bytes[$]);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[j]) begin
      for (int i = 0; i < 8; i++) begin
        crc[0] = crc[0] ^ bytes[j][i];
        if (crc[0])
          crc = (crc >> 1) ^ 32'hEDB88320;
        else
          crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Append the CRC-5 to an 11-bit link control word
  function automatic bit [15:0] make_lcw(bit [10:0] value);
    return {crc5(value), value};
  endfunction

  function automatic bit lcw_ok(bit [15:0] lcw);
    return crc5(lcw[10:0]) == lcw[15:11];
  endfunction

  // ---------------------------------------------------------------
  // Scramblers

  function automatic bit [7:0] scramble1(ref bit [15:0] lfsr, input bit [7:0] d);
    bit [7:0] out;
    for (int i = 0; i < 8; i++) begin
      out[i] = d[i] ^ lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
    return out;
  endfunction

  function automatic bit [7:0] scramble2(ref bit [22:0] lfsr, input bit [7:0] d);
    bit [7:0] out;
    for (int i = 0; i < 8; i++) begin
      out[i] = d[i] ^ lfsr[22];
      lfsr = {lfsr[21:0], 1'b0} ^ (lfsr[22] ? 23'h210125 : 23'h000000);
    end
    return out;
  endfunction

  localparam bit [15:0] SEED1 = 16'hFFFF;
  localparam bit [22:0] SEED2 = 23'h1DBFBC;

  // ---------------------------------------------------------------
  // 8b/10b

  function automatic bit [5:0] str6(string s);
    bit [5:0] v;
    for (int i = 0; i < 6; i++)
      v[i] = (s[i] == "1");
    return v;
  endfunction

  function automatic bit [3:0] str4(string s);
    bit [3:0] v;
    for (int i = 0; i < 4; i++)
      v[i] = (s[i] == "1");
    return v;
  endfunction

  function automatic int ones(bit [9:0] v, int n);
    int c;
    c = 0;
    for (int i = 0; i < n; i++)
      c += v[i];
    return c;
  endfunction

  // 5b/6b code for negative running disparity, bit a first
  function automatic bit [5:0] code6_neg(int x);
    string t[32];
    t = '{"100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
          "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
          "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
          "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
    return str6(t[x]);
  endfunction

  // Encode one symbol and update the running disparity (0 negative, 1 positive)
  function automatic bit [9:0] encode_8b10b(bit [7:0] b, bit k, ref bit rd);
    int x;
    int y;
    bit [5:0] c6;
    bit [3:0] c4;
    bit use_alt;
    x = b[4:0];
    y = b[7:5];

    // Encode the 5b/6b sub-block
    if (k && x == 28)
      c6 = str6("001111");
    else
      c6 = code6_neg(x);
    if (rd && (ones({4'h0, c6}, 6) != 3 || x == 7))
      c6 = ~c6;
    if (ones({4'h0, c6}, 6) != 3)
      rd = ~rd;

    // Encode the 3b/4b sub-block
    if (k) begin
      case (y)
        0: c4 = str4("1011");
        1: c4 = str4("0110");
        2: c4 = str4("1010");
        3: c4 = str4("1100");
        4: c4 = str4("1101");
        5: c4 = str4("0101");
        6: c4 = str4("1001");
        default: c4 = str4("0111");
      endcase
      if (rd)
        c4 = ~c4;
    end else begin
      use_alt = (y == 7) && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)));
      case (y)
        0: c4 = str4("1011");
        1: c4 = str4("1001");
        2: c4 = str4("0101");
        3: c4 = str4("1100");
        4: c4 = str4("1101");
        5: c4 = str4("1010");
        6: c4 = str4("0110");
        default: c4 = use_alt ? str4("0111") : str4("1110");
      endcase
      if (rd && (ones({6'h0, c4}, 4) != 2 || y == 3))
        c4 = ~c4;
    end
    if (ones({6'h0, c4}, 4) != 2)
      rd = ~rd;
    return {c4, c6};
  endfunction

  // Decoder table: bit 9 valid, bit 8 K, bits 7:0 byte
  class decode_table;
    static bit [9:0] table_entry[1024];
    static bit built = 0;

    static function void build();
      bit rd;
      bit [9:0] code;
      bit [7:0] kcodes[12];
      if (built)
        return;
      kcodes = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
      for (int i = 0; i < 1024; i++)
        table_entry[i] = 10'h0;
      for (int d = 0; d < 256; d++) begin
        for (int r = 0; r < 2; r++) begin
          rd = r[0];
          code = encode_8b10b(d[7:0], 1'b0, rd);
          table_entry[code] = {1'b1, 1'b0, d[7:0]};
        end
      end
      foreach (kcodes[j]) begin
        for (int r = 0; r < 2; r++) begin
          rd = r[0];
          code = encode_8b10b(kcodes[j], 1'b1, rd);
          table_entry[code] = {1'b1, 1'b1, kcodes[j]};
        end
      end
      built = 1;
    endfunction

    static function bit [9:0] lookup(bit [9:0] code);
      build();
      return table_entry[code];
    endfunction
  endclass

  // Comma: 0011111 or 1100000 in the first seven bits
  function automatic bit is_comma(bit [6:0] bits7);
    return bits7 == 7'b1111100 || bits7 == 7'b0000011;
  endfunction

  // ---------------------------------------------------------------
  // Transmitter

  typedef bit bit_q_t[$];

  typedef enum int {TI_DW, TI_MARKER, TI_SKP, TI_LOSS, TI_BADHDR, TI_TRAIN, TI_IDLE, TI_RATE, TI_BROKEN} ti_kind_e;

  typedef struct {
    ti_kind_e kind;
    sdw_t     dw;
    int       lane;
    int       n0;
    int       n1;
  } titem_t;

  // Stream log entry, one for each dword put on a lane
  typedef struct {
    sdw_t    dw;
    int      lane;
    bit      marker;
    bit      sent;
    bit      lost;
    longint  sent_ts;
    bit      bad_block;
    bit      unknown;
    bit      marked;
    bit      invalid_control;
  } slog_t;

  typedef enum int {TL_DW, TL_CFG, TL_CFG_LIVE, TL_LANE_EV, TL_ZONE, TL_ZONE_T, TL_STOP, TL_CORE_RESET, TL_SKIP} tl_kind_e;

  // Timeline entry for the predictor
  typedef struct {
    tl_kind_e kind;
    int       sid;
    bit [15:0] addr;
    bit [31:0] data;
    int       code;
    int       sid_lo;
    int       sid_hi;
    longint   t_lo;
    longint   t_hi;
  } tl_t;

  class lane_tx;
    int        rate;
    int        skew;
    int        marker_period;
    int        skp_period;
    int        skp_random;
    bit        lane_q[2][$];
    bit        rd[2];
    bit [15:0] lfsr1[2];
    bit [22:0] lfsr2[2];
    titem_t    pending[$];
    slog_t     log[$];
    tl_t       timeline[$];
    longint    pushed[2];
    longint    sent_bits[2];
    int        end_pos[2][$];
    int        end_sid[2][$];
    int        loss_left[2];
    int        badhdr_left[2];
    bit [3:0]  badhdr_value[2];
    bit        lane_unknown[2];
    int        units;
    int        since_marker;
    int        since_skp;
    int        skp_balance;
    int        training_tl[$];
    int        training_last_pending;
    longint    beats;
    int        rate_switch_beat[$];
    int        rate_switch_value[$];
    int        beat_rate;
    int        train_sync_blocks;
    int        train_markers;
    int        train_gap;
    bit        skip_open;
    int        last_real_sid;
    bit        locked[2];

    function new(int rate_init, int skew_bits);
      rate = rate_init;
      beat_rate = rate_init;
      skew = skew_bits;
      marker_period = 0;
      skp_period = 0;
      skp_random = 0;
      train_sync_blocks = 138;
      train_markers = 3;
      train_gap = -1;
      skip_open = 0;
      last_real_sid = -1;
      locked[0] = 0;
      locked[1] = 0;
      for (int l = 0; l < 2; l++) begin
        rd[l] = 0;
        lfsr1[l] = 16'h1234 + l;
        lfsr2[l] = 23'h5A5A5 + l;
        pushed[l] = 0;
        sent_bits[l] = 0;
        loss_left[l] = 0;
        badhdr_left[l] = 0;
        badhdr_value[l] = 4'h0;
        lane_unknown[l] = 0;
      end
      units = 0;
      since_marker = 0;
      since_skp = 0;
      skp_balance = 0;
      beats = 0;
      apply_skew();
    endfunction

    // Delay the later lane by the skew with bits that hold no comma
    function void apply_skew();
      int later;
      int n;
      later = (skew >= 0) ? 1 : 0;
      n = (skew >= 0) ? skew : -skew;
      for (int i = 0; i < n; i++)
        push_bit(later, i[0]);
    endfunction

    function void push_bit(int lane, bit b);
      lane_q[lane].push_back(b);
      pushed[lane]++;
    endfunction

    // Log a dword and add it to the timeline
    function int log_dword(sdw_t w, int lane, bit marker);
      slog_t e;
      tl_t t;
      e.dw = w;
      e.lane = lane;
      e.marker = marker;
      e.sent = 0;
      e.lost = 0;
      e.sent_ts = 0;
      e.bad_block = 0;
      e.unknown = 0;
      e.marked = 0;
      e.invalid_control = 0;
      log.push_back(e);
      t = '{kind: TL_DW, sid: log.size() - 1, default: 0};
      timeline.push_back(t);
      return log.size() - 1;
    endfunction

    function void mark_end(int lane, int sid);
      end_pos[lane].push_back(pushed[lane]);
      end_sid[lane].push_back(sid);
    endfunction

    // Gen 1: encode one dword on a lane
    function void put_dword1(int lane, sdw_t w, int sid, bit marked);
      bit [7:0] b;
      bit [9:0] code;
      bit [7:0] unused;
      for (int s = 0; s < 4; s++) begin
        b = w.data[8*s +: 8];
        if (!w.k[s])
          b = scramble1(lfsr1[lane], b);
        else if (b != K_COM && b != K_SKP)
          unused = scramble1(lfsr1[lane], 8'h00);
        code = encode_8b10b(b, w.k[s], rd[lane]);
        if (w.err[s] || (marked && s == 1))
          code = CODE_INVALID;
        for (int i = 0; i < 10; i++)
          push_bit(lane, code[i]);
      end
      if (w.k == 4'hF && w.data == OS_COM)
        lfsr1[lane] = SEED1;
      if (sid >= 0)
        mark_end(lane, sid);
    endfunction

    // Gen 2: encode one block of four dwords on a lane
    function void put_block2(int lane, sdw_t g[4], int sids[4], bit bad_header, bit [3:0] bad_value = 4'h0);
      bit control;
      bit sync;
      bit [3:0] header;
      bit [7:0] b;
      control = (g[0].k != 0);
      sync = 1;
      for (int d = 0; d < 4; d++)
        if (!(g[d].k == 4'hF && g[d].data == OS_COM))
          sync = 0;
      header = control ? 4'hC : 4'h3;
      if (bad_header)
        header = bad_value;
      for (int i = 0; i < 4; i++)
        push_bit(lane, header[i]);

      // A dword is sent with its own last bit, since the header comes first
      for (int d = 0; d < 4; d++) begin
        for (int s = 0; s < 4; s++) begin
          b = g[d].data[8*s +: 8];
          if (!control)
            b = scramble2(lfsr2[lane], b);
          else if (g[d].err[s])
            b = 8'h00;
          for (int i = 0; i < 8; i++)
            push_bit(lane, b[i]);
        end
        if (sids[d] >= 0)
          mark_end(lane, sids[d]);
      end
      if (sync) begin
        lfsr2[lane] = SEED2;
        lane_unknown[lane] = 0;
      end
    endfunction

    function sdw_t idle_dword();
      return mk_data(32'h0);
    endfunction

    // Apply injections that sit between dwords
    function void take_side_items();
      while (pending.size() > 0 && (pending[0].kind == TI_LOSS || pending[0].kind == TI_BADHDR)) begin
        if (pending[0].kind == TI_LOSS)
          start_loss(pending[0].lane);
        else begin
          badhdr_left[pending[0].lane] = pending[0].n0;
          badhdr_value[pending[0].lane] = pending[0].n1;
        end
        void'(pending.pop_front());
      end
    endfunction

    function bit next_is_dword();
      take_side_items();
      return pending.size() > 0 && pending[0].kind == TI_DW;
    endfunction

    // Lock loss: open a zone two units back, then mark four units of the lane
    function void start_loss(int lane);
      int back;
      int pos;
      tl_t t;
      back = (rate == RATE_GEN1) ? 4 : 8;
      pos = timeline.size();
      while (pos > 0 && back > 0) begin
        pos--;
        if (timeline[pos].kind == TL_DW && !log[timeline[pos].sid].marker)
          back--;
        else if (timeline[pos].kind != TL_DW) begin
          pos++;
          break;
        end
      end
      t = '{kind: TL_ZONE, default: 0};
      timeline.insert(pos, t);
      loss_left[lane] = 4;
    endfunction

    // Marker pair on both lanes
    function void put_marker_unit();
      int sid;
      sdw_t g[4];
      int sids[4];
      for (int l = 0; l < 2; l++) begin
        if (rate == RATE_GEN1) begin
          sid = log_dword(mk_os(OS_COM), l, 1);
          put_dword1(l, mk_os(OS_COM), -1, 0);
        end else begin
          sid = log_dword(mk_os(OS_COM), l, 1);
          for (int d = 0; d < 4; d++) begin
            g[d] = mk_os(OS_COM);
            sids[d] = -1;
          end
          put_block2(l, g, sids, 0);
        end
        mark_end(l, sid);
        note_training_marker(sid, l);
      end
      since_marker = 0;

      // The pair restarts the stripe, so judging resumes after it
      if (skip_open) begin
        for (int i = timeline.size() - 1; i >= 0; i--)
          if (timeline[i].kind == TL_SKIP && timeline[i].sid_hi < 0) begin
            timeline[i].sid_lo = sid - 1;
            timeline[i].sid_hi = sid;
            break;
          end
        skip_open = 0;
      end
    endfunction

    // Marker or SKP ordered set on both lanes, with one code group or byte broken on one lane. That lane
    // delivers a dword with a symbol error where the other lane has nothing, which puts the stripe off
    // until the next marker pair, and what the merge delivers meanwhile is not judged.
    function void put_broken_unit(int broken, bit skp);
      sdw_t w;
      sdw_t g[4];
      int sids[4];
      int sid;
      bit [31:0] os;
      tl_t t;
      os = skp ? OS_SKP : OS_COM;
      for (int l = 0; l < 2; l++) begin
        w = mk_os(os);
        if (l == broken)
          w.err[1] = 1;
        if (rate == RATE_GEN1) begin
          sid = -1;
          if (l == broken)
            sid = log_dword(w, l, 0);
          else if (!skp)
            sid = log_dword(w, l, 1);
          put_dword1(l, w, (l == broken) ? sid : -1, 0);
          if (l != broken && !skp)
            mark_end(l, sid);
        end else begin
          for (int d = 0; d < 4; d++) begin
            g[d] = mk_os(os);
            sids[d] = -1;
          end
          g[1] = w;
          sid = -1;
          if (l == broken) begin
            for (int d = 0; d < 4; d++)
              if (!skp || d == 1)
                sids[d] = log_dword(g[d], l, 0);
          end else if (!skp)
            sid = log_dword(w, l, 1);
          put_block2(l, g, sids, 0);
          if (sid >= 0)
            mark_end(l, sid);
        end
      end
      t = '{kind: TL_SKIP, sid_lo: -1, sid_hi: -1, default: 0};
      timeline.push_back(t);
      skip_open = 1;
    endfunction

    // The lock event of a lane falls between its first and last training marker
    function void note_training_marker(int sid, int lane);
      int code;
      code = (lane == 0) ? EV_LANE0_LOCKED : EV_LANE1_LOCKED;
      foreach (training_tl[i]) begin
        if (timeline[training_tl[i]].code != code)
          continue;
        if (timeline[training_tl[i]].sid_lo < 0)
          timeline[training_tl[i]].sid_lo = sid;
        timeline[training_tl[i]].sid_hi = sid;
      end
    endfunction

    // SKP ordered sets on each lane
    function void put_skp(int n0, int n1);
      sdw_t g[4];
      int sids[4];
      int n[2];
      n[0] = n0;
      n[1] = n1;
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < n[l]; i++) begin
          if (rate == RATE_GEN1)
            put_dword1(l, mk_os(OS_SKP), -1, 0);
          else begin
            for (int d = 0; d < 4; d++) begin
              g[d] = mk_os(OS_SKP);
              sids[d] = -1;
            end
            put_block2(l, g, sids, 0);
          end
        end
      end
    endfunction

    // Periodic SKP: Gen 1 lanes may differ by one set within the skew budget
    function void periodic_skp();
      int n0;
      int n1;
      int absskew;
      n0 = 1;
      n1 = 1;
      absskew = (skew >= 0) ? skew : -skew;
      if (rate == RATE_GEN1 && skp_random && absskew <= 40) begin
        case ($urandom_range(3))
          0: if (skp_balance < 1) begin n0 = 2; skp_balance++; end
          1: if (skp_balance > -1) begin n1 = 2; skp_balance--; end
          default: ;
        endcase
      end
      put_skp(n0, n1);
    endfunction

    // Gen 1 unit: one dword on each lane
    function void put_unit1();
      sdw_t w[2];
      int sid;
      bit marked;
      bit real_dw;
      for (int l = 0; l < 2; l++) begin
        real_dw = next_is_dword();
        if (real_dw)
          w[l] = pending.pop_front().dw;
        else
          w[l] = idle_dword();
        sid = log_dword(w[l], l, 0);
        if (real_dw)
          last_real_sid = sid;
        marked = loss_left[l] > 0;
        if (marked) begin
          log[sid].marked = 1;
          log[sid].dw.err[1] = 1;
          loss_left[l]--;
          if (loss_left[l] == 0)
            finish_loss(l);
        end
        put_dword1(l, w[l], sid, marked);
      end
    endfunction

    // Gen 2 unit: one block on each lane
    function void put_unit2();
      sdw_t g[4];
      int sids[4];
      bit bad;
      bit [3:0] header;
      bit near_control;
      bit real_group;
      for (int l = 0; l < 2; l++) begin
        real_group = next_is_dword();
        take_group(g);
        bad = 0;
        header = 4'h0;
        if (loss_left[l] > 0 || badhdr_left[l] > 0) begin
          bad = 1;
          if (badhdr_left[l] > 0) begin
            badhdr_left[l]--;
            if (loss_left[l] == 0)
              header = badhdr_value[l];
          end
        end

        // A header one bit from 0xC keeps the K symbols of a control block
        near_control = bad && g[0].k != 0 && $countones(header ^ 4'hC) == 1;
        for (int d = 0; d < 4; d++) begin
          sids[d] = log_dword(g[d], l, 0);
          if (real_group)
            last_real_sid = sids[d];
          if (near_control) begin
            log[sids[d]].invalid_control = 1;
          end else if (bad) begin
            log[sids[d]].bad_block = 1;
            log[sids[d]].unknown = 1;
            log[sids[d]].marked = loss_left[l] > 0;
          end else if (lane_unknown[l] && g[d].k == 0)
            log[sids[d]].unknown = 1;
        end
        put_block2(l, g, sids, bad, header);

        // The receiver's LFSR leaves the transmitter's when it takes the block as the other kind
        if (bad && ((g[0].k != 0) != ($countones(header ^ 4'hC) == 1)))
          lane_unknown[l] = 1;
        if (loss_left[l] > 0) begin
          loss_left[l]--;
          if (loss_left[l] == 0)
            finish_loss(l);
        end
      end
    endfunction

    // Take four dwords of one kind, padding a short group
    function void take_group(output sdw_t g[4]);
      int n;
      bit control;
      n = 0;
      while (n < 4 && next_is_dword()) begin
        if (n > 0 && ((pending[0].dw.k != 0) != control))
          break;
        g[n] = pending.pop_front().dw;
        control = (g[n].k != 0);
        n++;
      end
      while (n < 4) begin
        if (n > 0 && control)
          g[n] = mk_os(OS_END);
        else
          g[n] = idle_dword();
        n++;
      end
    endfunction

    // After the fourth marked unit the merge stops and the lane must relock
    function void finish_loss(int lane);
      tl_t t;
      locked[lane] = 0;
      t = '{kind: TL_STOP, default: 0};
      timeline.push_back(t);
      t = '{kind: TL_LANE_EV, code: (lane == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, default: 0};
      t.sid_lo = log.size() - 1;
      t.sid_hi = log.size() - 1;
      timeline.push_back(t);
      drop_to_packet_start();
      push_training((lane == 0) ? 2'b01 : 2'b10, 2);
    endfunction

    // Drop the rest of a packet that was cut
    function void drop_to_packet_start();
      while (pending.size() > 0) begin
        if (pending[0].kind == TI_DW && pending[0].dw.sop == 1)
          break;
        if (pending[0].kind == TI_TRAIN || pending[0].kind == TI_RATE)
          break;
        void'(pending.pop_front());
      end
    endfunction

    // Queue a training sequence ahead of the pending stream
    function void push_training(bit [1:0] relock, int guard_units);
      titem_t it;
      it = '{kind: TI_TRAIN, lane: relock, n0: guard_units, default: 0};
      pending.push_front(it);
    endfunction

    function void expand_training(titem_t it);
      titem_t seq[$];
      tl_t t;
      training_tl.delete();
      for (int l = 0; l < 2; l++) begin
        if (it.lane[l]) begin
          t = '{kind: TL_LANE_EV, code: (l == 0) ? EV_LANE0_LOCKED : EV_LANE1_LOCKED, sid_lo: -1, sid_hi: -1, default: 0};
          timeline.push_back(t);
          training_tl.push_back(timeline.size() - 1);
        end
      end
      seq.push_back('{kind: TI_IDLE, n0: it.n0, default: 0});
      if (rate == RATE_GEN2) begin
        for (int i = 0; i < train_sync_blocks; i++)
          seq.push_back('{kind: TI_MARKER, default: 0});
        seq.push_back('{kind: TI_IDLE, n0: 2, default: 0});
      end
      for (int i = 0; i < train_markers; i++) begin
        seq.push_back('{kind: TI_MARKER, default: 0});
        seq.push_back('{kind: TI_IDLE, n0: (train_gap >= 0) ? train_gap : (rate == RATE_GEN1) ? 3 : 2, default: 0});
      end
      seq.push_back('{kind: TI_TRAIN, lane: 0, n0: -1, default: 0});
      for (int i = seq.size() - 1; i >= 0; i--)
        pending.push_front(seq[i]);
    endfunction

    function void put_idle_unit();
      sdw_t g[4];
      int sids[4];
      int sid;
      for (int l = 0; l < 2; l++) begin
        if (rate == RATE_GEN1) begin
          sid = log_dword(idle_dword(), l, 0);
          put_dword1(l, idle_dword(), sid, 0);
        end else begin
          for (int d = 0; d < 4; d++) begin
            g[d] = idle_dword();
            sids[d] = log_dword(g[d], l, 0);
            if (lane_unknown[l])
              log[sids[d]].unknown = 1;
          end
          put_block2(l, g, sids, 0);
        end
      end
    endfunction

    // Produce the next unit on both lanes
    function void produce_unit();
      titem_t it;
      if (marker_period > 0 && since_marker >= marker_period && training_tl.size() == 0 &&
          loss_left[0] == 0 && loss_left[1] == 0) begin
        put_marker_unit();
        return;
      end
      if (skp_period > 0 && since_skp >= skp_period && loss_left[0] == 0 && loss_left[1] == 0 &&
          training_tl.size() == 0) begin
        since_skp = 0;
        periodic_skp();
      end
      forever begin
        take_side_items();
        if (pending.size() == 0 || pending[0].kind == TI_DW)
          break;
        it = pending[0];
        case (it.kind)
          TI_MARKER: begin
            void'(pending.pop_front());
            put_marker_unit();
            return;
          end
          TI_SKP: begin
            void'(pending.pop_front());
            put_skp(it.n0, it.n1);
          end
          TI_BROKEN: begin
            void'(pending.pop_front());
            put_broken_unit(it.lane, it.n0 != 0);
            units++;
            return;
          end
          TI_IDLE: begin
            if (it.n0 <= 0) begin
              void'(pending.pop_front());
            end else begin
              pending[0].n0--;
              put_idle_unit();
              units++;
              return;
            end
          end
          TI_TRAIN: begin
            void'(pending.pop_front());
            if (it.n0 >= 0) begin
              expand_training(it);
            end else begin
              training_tl.delete();
              locked[0] = 1;
              locked[1] = 1;
            end
          end
          TI_RATE: begin
            void'(pending.pop_front());
            switch_rate(it.n0);
          end
          default: void'(pending.pop_front());
        endcase
      end
      if (rate == RATE_GEN1)
        put_unit1();
      else
        put_unit2();
      units++;
      since_marker++;
      since_skp++;
    endfunction

    // Change the rate at the next beat boundary of both lanes
    // Bits of one SKP ordered set in the current rate
    function bit_q_t skp_bits(int lane);
      bit q[$];
      bit r;
      bit [9:0] code;
      bit [7:0] b;
      if (rate == RATE_GEN1) begin
        r = rd[lane];
        for (int s = 0; s < 4; s++) begin
          code = encode_8b10b(K_SKP, 1'b1, r);
          for (int i = 0; i < 10; i++)
            q.push_back(code[i]);
        end
      end else begin
        for (int i = 0; i < 4; i++)
          q.push_back(4'hC >> i);
        b = K_SKP;
        for (int j = 0; j < 16; j++)
          for (int i = 0; i < 8; i++)
            q.push_back(b[i]);
      end
      return q;
    endfunction

    function void switch_rate(int new_rate);
      bit pad[$];
      longint target;
      longint len0;
      longint len1;
      tl_t t;
      int back;
      int pos;

      // Open a zone over the last units, then stop the merge with loss events
      if (locked[0] || locked[1]) begin
        back = (rate == RATE_GEN1) ? 8 : 16;
        pos = timeline.size();
        while (pos > 0 && back > 0 && timeline[pos - 1].kind == TL_DW) begin
          pos--;
          if (!log[timeline[pos].sid].marker)
            back--;
        end
        t = '{kind: TL_ZONE, default: 0};
        timeline.insert(pos, t);
        t = '{kind: TL_STOP, default: 0};
        timeline.push_back(t);
        for (int l = 0; l < 2; l++) begin
          if (locked[l]) begin
            t = '{kind: TL_LANE_EV, code: (l == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, default: 0};
            t.sid_lo = log.size() - 1;
            t.sid_hi = -3;
            timeline.push_back(t);
          end
        end
      end
      locked[0] = 0;
      locked[1] = 0;
      len0 = lane_q[0].size();
      len1 = lane_q[1].size();
      target = ((len0 > len1 ? len0 : len1) + 39) / 40;
      // Pad with the start of a SKP ordered set, so no error shows in the old rate
      for (int l = 0; l < 2; l++) begin
        pad = skp_bits(l);
        for (int i = 0; lane_q[l].size() < target * 40; i++)
          push_bit(l, pad[i % pad.size()]);
      end
      rate_switch_beat.push_back(beats + target);
      rate_switch_value.push_back(new_rate);
      rate = new_rate;
      apply_skew();
      push_training(2'b11, 6);
    endfunction

    // Beat for both lanes; returns the rate of the beat
    function int next_beat(output bit [39:0] b0, output bit [39:0] b1, input longint now_ts);
      while (lane_q[0].size() < 40 || lane_q[1].size() < 40)
        produce_unit();
      for (int i = 0; i < 40; i++) begin
        b0[i] = lane_q[0].pop_front();
        b1[i] = lane_q[1].pop_front();
      end
      while (rate_switch_beat.size() > 0 && rate_switch_beat[0] <= beats) begin
        beat_rate = rate_switch_value[0];
        void'(rate_switch_beat.pop_front());
        void'(rate_switch_value.pop_front());
      end
      beats++;
      for (int l = 0; l < 2; l++) begin
        sent_bits[l] += 40;
        while (end_pos[l].size() > 0 && end_pos[l][0] <= sent_bits[l]) begin
          log[end_sid[l][0]].sent = 1;
          log[end_sid[l][0]].sent_ts = now_ts;
          void'(end_pos[l].pop_front());
          void'(end_sid[l].pop_front());
        end
      end
      return beat_rate;
    endfunction

    // Reset of the link: unsent bits are lost, the lanes restart idle
    function void link_reset();
      for (int l = 0; l < 2; l++) begin
        while (end_sid[l].size() > 0) begin
          log[end_sid[l][0]].lost = 1;
          void'(end_pos[l].pop_front());
          void'(end_sid[l].pop_front());
        end
        lane_q[l].delete();
        pushed[l] = sent_bits[l];
        loss_left[l] = 0;
        badhdr_left[l] = 0;
      end
      rate_switch_beat.delete();
      rate_switch_value.delete();
      beat_rate = rate;
      training_tl.delete();
      locked[0] = 0;
      locked[1] = 0;
      while (pending.size() > 0 && !(pending[0].kind == TI_DW && pending[0].dw.sop == 1))
        void'(pending.pop_front());
      pending.push_front('{kind: TI_IDLE, n0: 1000000, default: 0});
      apply_skew();
    endfunction

    // End the idle hold after a reset and train both lanes
    function void start_training(bit [1:0] relock, int guard_units);
      if (pending.size() > 0 && pending[0].kind == TI_IDLE)
        void'(pending.pop_front());
      push_training(relock, guard_units);
    endfunction

    // Queue stream dwords as one packet
    function void send(sdw_t w[$]);
      foreach (w[i])
        pending.push_back('{kind: TI_DW, dw: w[i], default: 0});
    endfunction

    function void send_item(titem_t it);
      pending.push_back(it);
    endfunction

    // All queued items have been put on the lanes and sent
    function bit drained();
      if (pending.size() > 0)
        return 0;
      return last_real_sid < 0 || log[last_real_sid].sent || log[last_real_sid].lost;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Expected records

  class exp_rec;
    int        rtype;
    int        code;
    bit [3:0]  flags;
    bit [3:0]  flags_care;
    int        seg;
    int        count;
    bit [7:0]  bytes[$];
    bit        care[$];
    int        sid_lo;
    int        sid_hi;
    longint    t_lo;
    longint    t_hi;
    int        nsym;

    function new(int t);
      rtype = t;
      code = 0;
      flags = 0;
      flags_care = 4'hF;
      seg = 0;
      count = 0;
      sid_lo = -1;
      sid_hi = -1;
      t_lo = 0;
      t_hi = 0;
      nsym = 0;
    endfunction

    // Words in the trace
    function int words();
      case (rtype)
        REC_HEADER: return 3;
        REC_SEGMENT: return 1 + (count + 7) / 8;
        default: return 1;
      endcase
    endfunction

    function string describe();
      string s;
      case (rtype)
        REC_LINK: s = $sformatf("link command %02x%02x%02x%02x", bytes[3], bytes[2], bytes[1], bytes[0]);
        REC_HEADER: s = $sformatf("header packet %02x%02x%02x%02x...", bytes[3], bytes[2], bytes[1], bytes[0]);
        REC_SEGMENT: s = $sformatf("payload segment %0d, %0d bytes", seg, count);
        REC_EVENT: s = $sformatf("event %0d", code);
        default: s = $sformatf("record type %0d", rtype);
      endcase
      return $sformatf("%s flags %b/%b", s, flags, flags_care);
    endfunction
  endclass

  class exp_seq;
    exp_rec recs[$];
  endclass

  typedef enum int {SL_FIXED, SL_ALT, SL_GROUP, SL_RESET, SL_SKIP} slot_kind_e;

  class exp_slot;
    slot_kind_e kind;
    exp_rec     rec;
    exp_seq     alts[$];
    exp_rec     group[$];

    function new(slot_kind_e k);
      kind = k;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Predictor: delineator, capture filter, window, matchers, sequencer

  class predictor;
    int        matchers;

    // Registers
    bit [31:0] ctrl;
    bit [31:0] limit[4];
    bit [31:0] rule[8][2];
    bit [31:0] seq_ctrl;
    bit [31:0] value[12][4];
    bit [31:0] mask[12][4];
    bit [31:0] mctrl[12];

    // Delineator
    bit        running;
    bit        active;
    int        pclass;
    int        start_sid;
    int        ndw;
    bit [7:0]  pbytes[$];
    bit        pknown[$];
    bit        psym;
    bit        pcrc_unknown;
    bit [15:0] plen;
    bit        plen_known;
    int        pay_len;
    int        pay_count;
    bit        pay_complete;
    bit [7:0]  crc_bytes[$];
    bit        crc_known;
    int        seg;
    bit [7:0]  seg_bytes[$];
    bit        seg_known[$];
    int        seg_sid;

    // Window and sequencer
    bit [31:0] win_data[4];
    bit [3:0]  win_known[4];
    int        win_class[4];
    bit        win_first[4];
    int        state;
    bit [31:0] counter[4];
    int        fires;
    int        evaluations;
    int        ambiguous;
    int        fire_eval[$];

    // Output
    exp_slot   slots[$];
    bit        collecting;
    exp_rec    collected[$];
    bit        skipping;
    int        skip_end;

    function new(int matcher_count);
      matchers = matcher_count;
      fires = 0;
      evaluations = 0;
      ambiguous = 0;
      collecting = 0;
      skipping = 0;
      skip_end = -1;
      core_reset();
    endfunction

    function void core_reset();
      ctrl = 0;
      seq_ctrl = 0;
      for (int c = 0; c < 4; c++) begin
        limit[c] = 0;
        counter[c] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        rule[s][0] = 0;
        rule[s][1] = 0;
      end
      for (int m = 0; m < 12; m++) begin
        mctrl[m] = 0;
        for (int k = 0; k < 4; k++) begin
          value[m][k] = 0;
          mask[m][k] = 0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        win_data[i] = 0;
        win_known[i] = 4'hF;
        win_class[i] = 0;
        win_first[i] = 0;
      end
      state = 0;
      running = 0;
      active = 0;
      plen = 0;
      plen_known = 1;
    endfunction

    // Copy every state variable; outputs start empty
    function predictor clone();
      predictor p;
      p = new(matchers);
      p.ctrl = ctrl;
      p.limit = limit;
      p.rule = rule;
      p.seq_ctrl = seq_ctrl;
      p.value = value;
      p.mask = mask;
      p.mctrl = mctrl;
      p.running = running;
      p.active = active;
      p.pclass = pclass;
      p.start_sid = start_sid;
      p.ndw = ndw;
      p.pbytes = pbytes;
      p.pknown = pknown;
      p.psym = psym;
      p.pcrc_unknown = pcrc_unknown;
      p.plen = plen;
      p.plen_known = plen_known;
      p.pay_len = pay_len;
      p.pay_count = pay_count;
      p.pay_complete = pay_complete;
      p.crc_bytes = crc_bytes;
      p.crc_known = crc_known;
      p.seg = seg;
      p.seg_bytes = seg_bytes;
      p.seg_known = seg_known;
      p.seg_sid = seg_sid;
      p.win_data = win_data;
      p.win_known = win_known;
      p.win_class = win_class;
      p.win_first = win_first;
      p.state = state;
      p.counter = counter;
      p.fires = fires;
      p.evaluations = evaluations;
      p.ambiguous = ambiguous;
      p.fire_eval = fire_eval;
      p.skipping = skipping;
      p.skip_end = skip_end;
      p.collecting = 1;
      return p;
    endfunction

    // Register write, as decoded by the partition
    function void write(bit [15:0] addr, bit [31:0] data);
      int m;
      int k;
      if (addr == 16'h000)
        ctrl = data;
      else if (addr >= 16'h010 && addr <= 16'h013)
        limit[addr - 16'h010] = data;
      else if (addr >= 16'h020 && addr <= 16'h02F)
        rule[(addr - 16'h020) / 2][(addr - 16'h020) % 2] = data;
      else if (addr == 16'h030) begin
        seq_ctrl = data;
        state = 0;
        for (int c = 0; c < 4; c++)
          counter[c] = 0;
      end else if (addr >= 16'h100 && addr < 16'h100 + 16 * matchers) begin
        m = (addr - 16'h100) / 16;
        k = (addr - 16'h100) % 16;
        if (k < 4)
          value[m][k] = data;
        else if (k < 8)
          mask[m][k - 4] = data;
        else if (k == 8)
          mctrl[m] = data;
      end
    endfunction

    function bit captured(int rtype);
      if (!ctrl[0])
        return 0;
      case (rtype)
        REC_LINK: return ctrl[1];
        REC_HEADER: return ctrl[2];
        REC_SEGMENT: return ctrl[3];
        REC_EVENT: return ctrl[4];
        default: return 1;
      endcase
    endfunction

    function void emit(exp_rec r);
      exp_slot s;
      if (!captured(r.rtype) || skipping)
        return;
      if (collecting) begin
        collected.push_back(r);
        return;
      end
      s = new(SL_FIXED);
      s.rec = r;
      slots.push_back(s);
    endfunction

    function void emit_event(int code, int sid);
      exp_rec r;
      r = new(REC_EVENT);
      r.code = code;
      r.sid_lo = sid;
      r.sid_hi = sid;
      emit(r);
    endfunction

    // A symbol error in an ordered set may be read as either event
    function void emit_either_event(int code_a, int code_b, int sid);
      exp_slot s;
      exp_seq q;
      exp_rec r;
      if (!captured(REC_EVENT) || skipping)
        return;
      if (collecting) begin
        ambiguous++;
        return;
      end
      s = new(SL_ALT);
      for (int i = 0; i < 2; i++) begin
        r = new(REC_EVENT);
        r.code = (i == 0) ? code_a : code_b;
        r.sid_lo = sid;
        r.sid_hi = sid;
        q = new();
        q.recs.push_back(r);
        s.alts.push_back(q);
      end
      slots.push_back(s);
    endfunction

    // Shift one content dword into the window and step the sequencer
    function void content(bit [31:0] data, bit [3:0] known, int cls, bit first);
      bit [11:0] mflags;
      bit [11:0] mknown;
      bit [15:0] flags;
      bit [15:0] f;
      bit [31:0] r;
      bit holds;
      bit [1:0] act;
      for (int i = 0; i < 3; i++) begin
        win_data[i] = win_data[i + 1];
        win_known[i] = win_known[i + 1];
        win_class[i] = win_class[i + 1];
        win_first[i] = win_first[i + 1];
      end
      win_data[3] = data;
      win_known[3] = known;
      win_class[3] = cls;
      win_first[3] = first;
      evaluations++;

      // Evaluate the matchers, noting any that look at unknown bytes
      mflags = 0;
      mknown = 12'hFFF;
      for (int m = 0; m < matchers; m++) begin
        if (win_class[0] < 1 || win_class[0] > 3 || !mctrl[m][win_class[0]] || (mctrl[m][0] && !win_first[0]))
          continue;
        mflags[m] = 1;
        for (int k = 0; k < 4; k++) begin
          if (((win_data[k] ^ value[m][k]) & mask[m][k]) != 0)
            mflags[m] = 0;
          for (int b = 0; b < 4; b++)
            if (!win_known[k][b] && mask[m][k][8*b +: 8] != 0)
              mknown[m] = 0;
        end
      end
      if (!seq_ctrl[0])
        return;

      // Take one sequencer step
      for (int c = 0; c < 4; c++)
        flags[12 + c] = counter[c] >= limit[c];
      flags[11:0] = mflags;
      for (int rr = 0; rr < 2; rr++) begin
        r = rule[state][rr];
        f = r[15:0];
        if ((f[11:0] & ~mknown) != 0)
          ambiguous++;
        if (r[16])
          holds = (flags & f) != 0;
        else
          holds = (flags & f) == f;
        if (holds) begin
          for (int c = 0; c < 4; c++) begin
            act = r[21 + 2 * c +: 2];
            if (act == 1 && counter[c] != 32'hFFFFFFFF)
              counter[c]++;
            else if (act == 2)
              counter[c] = 0;
          end
          state = r[19:17];
          if (r[20]) begin
            fires++;
            fire_eval.push_back(evaluations);
          end
          break;
        end
      end
    endfunction

    function exp_rec new_packet_record();
      exp_rec r;
      r = new((pclass == CLASS_LINK) ? REC_LINK : REC_HEADER);
      r.sid_lo = start_sid;
      r.sid_hi = start_sid;
      return r;
    endfunction

    // Close a link command or header packet
    function void close_short(bit truncated);
      exp_rec r;
      bit [7:0] hb[$];
      bit [15:0] lcw0;
      bit [15:0] lcw1;
      bit [15:0] crc;
      bit all_known;
      r = new_packet_record();
      all_known = 1;
      foreach (pknown[i])
        if (!pknown[i])
          all_known = 0;
      r.flags[FLAG_SYMBOL] = psym;
      r.flags[FLAG_TRUNC] = truncated;
      r.flags_care = 4'b1101;
      if (pclass == CLASS_LINK) begin
        for (int i = 0; i < 4; i++) begin
          r.bytes.push_back(i < pbytes.size() ? pbytes[i] : 8'h00);
          r.care.push_back(i < pbytes.size() ? pknown[i] : 1'b0);
        end
        if (!truncated && all_known) begin
          lcw0 = {pbytes[1], pbytes[0]};
          lcw1 = {pbytes[3], pbytes[2]};
          r.flags[FLAG_CRC] = !lcw_ok(lcw0) || !lcw_ok(lcw1) || lcw0 != lcw1;
          r.flags_care[FLAG_CRC] = 1;
        end
        r.nsym = 4;
      end else begin
        for (int i = 0; i < 16; i++) begin
          r.bytes.push_back(i < pbytes.size() ? pbytes[i] : 8'h00);
          r.care.push_back(i < pbytes.size() ? pknown[i] : 1'b0);
        end
        if (!truncated && all_known) begin
          for (int i = 0; i < 12; i++)
            hb.push_back(pbytes[i]);
          crc = crc16(hb);
          r.flags[FLAG_CRC] = (crc != {pbytes[13], pbytes[12]}) || !lcw_ok({pbytes[15], pbytes[14]});
          r.flags_care[FLAG_CRC] = 1;
        end
        if (!truncated) begin
          plen = {pbytes[7], pbytes[6]};
          plen_known = pknown[6] && pknown[7];
        end else begin
          plen_known = 0;
        end
        r.nsym = 16;
      end
      emit(r);
      active = 0;
    endfunction

    // Write the open payload segment
    function void close_segment(bit last, bit truncated, bit crc_error, bit crc_care);
      exp_rec r;
      r = new(REC_SEGMENT);
      r.seg = seg;
      r.count = seg_bytes.size();
      r.bytes = seg_bytes;
      r.care = seg_known;
      r.sid_lo = seg_sid;
      r.sid_hi = seg_sid;
      if (seg_sid < 0) begin
        r.sid_lo = start_sid;
        r.sid_hi = -1;
      end
      r.flags[FLAG_LAST] = last;
      r.flags[FLAG_TRUNC] = truncated;
      r.flags[FLAG_CRC] = crc_error;
      r.flags[FLAG_SYMBOL] = psym;
      r.flags_care = 4'b1101;
      r.flags_care[FLAG_CRC] = crc_care;
      if (!last && psym)
        r.flags_care[FLAG_SYMBOL] = 0;
      r.nsym = r.count;
      emit(r);
      seg++;
      seg_bytes.delete();
      seg_known.delete();
      seg_sid = -1;
    endfunction

    function void close_payload(bit truncated, bit edb);
      bit [31:0] crc;
      bit crc_error;
      bit crc_care;
      bit all_known;
      crc_error = 0;
      crc_care = 0;
      if (edb) begin
        crc_care = 1;
      end else if (!truncated) begin
        all_known = crc_known && !pcrc_unknown;
        if (all_known) begin
          crc = crc32(pbytes);
          crc_error = crc != {crc_bytes[3], crc_bytes[2], crc_bytes[1], crc_bytes[0]};
          crc_care = 1;
        end
      end
      close_segment(1, truncated || edb, crc_error, crc_care);
      active = 0;
    endfunction

    // End the packet in flight early
    function void truncate();
      if (!active)
        return;
      if (pclass == CLASS_PAYLOAD)
        close_payload(1, 0);
      else
        close_short(1);
    endfunction

    function void start_packet(int cls, int sid);
      active = 1;
      pclass = cls;
      start_sid = sid;
      ndw = 0;
      pbytes.delete();
      pknown.delete();
      psym = 0;
      pcrc_unknown = 0;
      if (cls == CLASS_PAYLOAD) begin
        if (!plen_known)
          ambiguous++;
        pay_len = plen;
        pay_count = 0;
        pay_complete = 0;
        crc_bytes.delete();
        crc_known = 1;
        seg = 0;
        seg_bytes.delete();
        seg_known.delete();
        seg_sid = -1;
      end
    endfunction

    // Payload data dword
    function void payload_dword(bit [31:0] data, bit [3:0] known, int sid);
      int n;
      bit first_content;
      bit [3:0] cknown;
      n = 0;
      first_content = (pay_count == 0);
      for (int b = 0; b < 4; b++) begin
        if (pay_count < pay_len) begin

          // A full segment closes when the next byte shows it is not the last
          if (seg_bytes.size() == 64)
            close_segment(0, 0, 0, 1);
          if (seg_bytes.size() == 0)
            seg_sid = sid;
          seg_bytes.push_back(data[8*b +: 8]);
          seg_known.push_back(known[b]);
          pbytes.push_back(data[8*b +: 8]);
          pknown.push_back(known[b]);
          if (!known[b])
            pcrc_unknown = 1;
          n++;
        end else if (pay_count < pay_len + 4) begin
          crc_bytes.push_back(data[8*b +: 8]);
          if (!known[b])
            crc_known = 0;
          if (pay_count == pay_len + 3)
            pay_complete = 1;
        end
        pay_count++;
      end
      if (n > 0) begin
        cknown = known;
        for (int b = n; b < 4; b++)
          cknown[b] = 0;
        content(data, cknown, CLASS_PAYLOAD, first_content);
      end
    endfunction

    function int os_kind(bit [31:0] d);
      case (d)
        OS_SHP: return CLASS_HEADER;
        OS_SDP: return CLASS_PAYLOAD;
        OS_SLC: return CLASS_LINK;
        OS_END: return 4;
        OS_EDB: return 5;
        OS_COM, OS_SKP: return 6;
        default: return 0;
      endcase
    endfunction

    // Ordered set with a symbol error, from a block whose header is invalid but one bit from 0xC
    function void take_flagged_os(sdw_t w, int sid);
      int kind;
      kind = os_kind(w.data);
      if (kind == 0) begin
        truncate();
        emit_either_event(EV_SYMBOL, EV_FRAMING, sid);
        return;
      end
      if (active && pclass == CLASS_PAYLOAD && (kind == 4 || kind == 5) && (pay_complete || kind == 5)) begin
        psym = 1;
        close_payload(!pay_complete, kind == 5);
        return;
      end

      // The dword that ends a packet early is not part of it
      if (active) begin
        ambiguous++;
        truncate();
      end
      if (kind == CLASS_HEADER || kind == CLASS_PAYLOAD || kind == CLASS_LINK) begin
        start_packet(kind, sid);
        psym = 1;
      end else begin
        emit_event(EV_SYMBOL, sid);
      end
    endfunction

    // One dword of the symbol stream
    function void take(sdw_t w, bit bad_block, bit unknown, int sid, bit flagged_os = 0);
      int kind;
      bit [3:0] known;
      bit error;
      if (flagged_os) begin
        take_flagged_os(w, sid);
        return;
      end
      error = (w.err != 0) || bad_block;
      known = ~w.err;
      if (bad_block || unknown)
        known = 4'h0;

      // Symbol error: flag the packet, or report it
      if (error) begin
        if (!active && w.k != 0 && !bad_block) begin
          emit_either_event(EV_SYMBOL, EV_FRAMING, sid);
          return;
        end
        if (!active) begin
          emit_event(EV_SYMBOL, sid);
          return;
        end
        psym = 1;
        data_dword(w.data, known, sid);
        return;
      end

      // Ordered set
      if (w.k == 4'hF) begin
        kind = os_kind(w.data);
        if (active) begin
          if (pclass == CLASS_PAYLOAD && pay_complete && (kind == 4 || kind == 5)) begin
            close_payload(0, kind == 5);
            return;
          end
          if (pclass == CLASS_PAYLOAD && kind == 5) begin
            close_payload(1, 1);
            return;
          end
          truncate();
        end
        case (kind)
          CLASS_HEADER, CLASS_PAYLOAD, CLASS_LINK: start_packet(kind, sid);
          4, 5, 6: ;
          default: emit_event(EV_FRAMING, sid);
        endcase
        return;
      end

      // Mixed K and data
      if (w.k != 0) begin
        truncate();
        emit_event(EV_FRAMING, sid);
        return;
      end

      if (active)
        data_dword(w.data, known, sid);
    endfunction

    function void data_dword(bit [31:0] data, bit [3:0] known, int sid);
      if (pclass == CLASS_PAYLOAD) begin
        payload_dword(data, known, sid);
        return;
      end
      for (int b = 0; b < 4; b++) begin
        pbytes.push_back(data[8*b +: 8]);
        pknown.push_back(known[b]);
      end
      content(data, known, pclass, ndw == 0);
      ndw++;
      if ((pclass == CLASS_LINK && ndw == 1) || (pclass == CLASS_HEADER && ndw == 4))
        close_short(0);
    endfunction

    function void stop();
      truncate();
      running = 0;
    endfunction

    // Take over the state of another predictor
    function void adopt(predictor p);
      ctrl = p.ctrl;
      limit = p.limit;
      rule = p.rule;
      seq_ctrl = p.seq_ctrl;
      value = p.value;
      mask = p.mask;
      mctrl = p.mctrl;
      running = p.running;
      active = p.active;
      pclass = p.pclass;
      start_sid = p.start_sid;
      ndw = p.ndw;
      pbytes = p.pbytes;
      pknown = p.pknown;
      psym = p.psym;
      pcrc_unknown = p.pcrc_unknown;
      plen = p.plen;
      plen_known = p.plen_known;
      pay_len = p.pay_len;
      pay_count = p.pay_count;
      pay_complete = p.pay_complete;
      crc_bytes = p.crc_bytes;
      crc_known = p.crc_known;
      seg = p.seg;
      seg_bytes = p.seg_bytes;
      seg_known = p.seg_known;
      seg_sid = p.seg_sid;
      win_data = p.win_data;
      win_known = p.win_known;
      win_class = p.win_class;
      win_first = p.win_first;
      state = p.state;
      counter = p.counter;
      fires = p.fires;
      evaluations = p.evaluations;
      ambiguous = p.ambiguous;
      fire_eval = p.fire_eval;
      skipping = p.skipping;
      skip_end = p.skip_end;
    endfunction

    // Stream dword from the log: markers restart a stopped merge
    function void step_dw(slog_t e, int sid);
      if (e.lost || !e.sent)
        return;
      if (e.marker) begin
        running = 1;
        if (skipping && sid == skip_end)
          skipping = 0;
        return;
      end
      if (!running)
        return;
      take(e.dw, e.bad_block, e.unknown, sid, e.invalid_control);
    endfunction

    int fires_spread;
    int fires_spread_up;

    // Build the expected slots from the transmit log and the timeline
    function void run(ref slog_t log[$], ref tl_t tl[$], input longint lat_hi);
      tl_t work[$];
      int i;
      int j;
      int k;
      exp_slot s;
      exp_seq q;
      predictor p;
      predictor full;
      int zone[$];
      exp_rec r;
      int fire_lo;
      int fire_hi;
      int n_flight;
      fires_spread = 0;
      fires_spread_up = 0;

      // Place time-based zones ahead of the dwords sent close to the disruption
      foreach (tl[n]) begin
        if (tl[n].kind == TL_ZONE_T) begin
          k = work.size();
          while (k > 0 && work[k - 1].kind == TL_DW &&
                 (!log[work[k - 1].sid].sent || log[work[k - 1].sid].lost ||
                  log[work[k - 1].sid].sent_ts >= tl[n].t_lo - lat_hi))
            k--;
          work.insert(k, '{kind: TL_ZONE, default: 0});
        end else begin
          work.push_back(tl[n]);
        end
      end

      i = 0;
      while (i < work.size()) begin
        case (work[i].kind)
          TL_DW: step_dw(log[work[i].sid], work[i].sid);
          TL_CFG: write(work[i].addr, work[i].data);
          TL_CFG_LIVE: begin
            write(work[i].addr, work[i].data);

            // Dwords still in flight at the write may be evaluated either way
            if (work[i].addr >= 16'h020 && work[i].addr <= 16'h030) begin
              k = i - 1;
              n_flight = 4;
              while (k >= 0 && !(work[k].kind == TL_DW && log[work[k].sid].sent &&
                     log[work[k].sid].sent_ts < work[i].t_lo - lat_hi)) begin
                if (work[k].kind == TL_DW && !log[work[k].sid].marker)
                  n_flight++;
                k--;
              end
              fires_spread += n_flight;
              fires_spread_up += n_flight;
            end
          end
          TL_STOP: stop();

          // Records up to the time of the restoring marker pair are not judged
          TL_SKIP: begin
            s = new(SL_SKIP);
            s.rec = new(REC_FILLER);
            s.rec.sid_lo = work[i].sid_lo;
            s.rec.sid_hi = work[i].sid_hi;
            if (work[i].sid_hi < 0 || !log[work[i].sid_lo].sent || !log[work[i].sid_hi].sent) begin
              ambiguous++;
            end else begin
              s.rec.t_hi = log[work[i].sid_lo].sent_ts + lat_hi;
              if (log[work[i].sid_hi].sent_ts + lat_hi > s.rec.t_hi)
                s.rec.t_hi = log[work[i].sid_hi].sent_ts + lat_hi;
              slots.push_back(s);
              skipping = 1;
              skip_end = work[i].sid_hi;
            end
          end
          TL_CORE_RESET: begin
            s = new(SL_RESET);
            slots.push_back(s);
            core_reset();
          end
          TL_LANE_EV: begin
            s = new(SL_GROUP);
            while (i < work.size() && work[i].kind == TL_LANE_EV) begin
              r = new(REC_EVENT);
              r.code = work[i].code;
              r.sid_lo = work[i].sid_lo;
              r.sid_hi = work[i].sid_hi;
              r.t_lo = work[i].t_lo;
              r.t_hi = work[i].t_hi;
              if (captured(REC_EVENT))
                s.group.push_back(r);
              i++;
            end
            i--;
            if (s.group.size() > 0)
              slots.push_back(s);
          end
          TL_ZONE: begin
            zone.delete();
            j = i + 1;
            while (j < work.size() && work[j].kind == TL_DW) begin
              zone.push_back(j);
              j++;
            end
            s = new(SL_ALT);
            fire_lo = -1;
            fire_hi = -1;
            for (int n = 0; n <= zone.size(); n++) begin
              if (n < zone.size() && n > 0 && (log[work[zone[n - 1]].sid].marker ||
                  !log[work[zone[n - 1]].sid].sent || log[work[zone[n - 1]].sid].lost))
                continue;
              p = clone();
              for (int m = 0; m < n; m++)
                p.step_dw(log[work[zone[m]].sid], work[zone[m]].sid);
              if (j < work.size() && work[j].kind == TL_STOP)
                p.stop();
              q = new();
              q.recs = p.collected;
              s.alts.push_back(q);
              if (n == zone.size())
                full = p;
              if (fire_lo < 0 || p.fires < fire_lo)
                fire_lo = p.fires;
              if (p.fires > fire_hi)
                fire_hi = p.fires;
            end
            fires_spread += fire_hi - fire_lo;
            adopt(full);
            slots.push_back(s);
            i = (j < work.size() && work[j].kind == TL_STOP) ? j : j - 1;
          end
          default: ;
        endcase
        i++;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Receiver model, used to check the transmitter

  typedef struct {
    bit [31:0] data;
    bit [3:0]  k;
    bit        err;
    bit        marker;
    longint    arrival;
  } rx_dw_t;

  typedef struct {
    int        kind;
    bit [31:0] data;
    bit [3:0]  k;
    bit        err;
    int        code;
  } rx_out_t;

  localparam int RX_DW = 0;
  localparam int RX_EVENT = 1;
  localparam int RX_STOP = 2;

  // Bit times between the last bits of two markers that pair
  localparam longint PAIR_BITS = 80;

  class rx_lane;
    int        lane;
    bit        bits[$];
    longint    head_bit;
    bit        locked;
    int        bad_run;
    bit [15:0] lfsr1;
    bit [22:0] lfsr2;
    rx_dw_t    fifo[$];
    bit        debug;
    int        slip_left;

    function new(int l);
      lane = l;
      head_bit = 0;
      locked = 0;
      bad_run = 0;
      lfsr1 = 0;
      lfsr2 = 0;
      slip_left = 0;
    endfunction

    function bit is_k_symbol(bit [7:0] b);
      return b == K_SKP || b == K_SDP || b == K_EDB || b == K_COM || b == K_SLC ||
             b == K_EPF || b == K_SHP || b == K_END;
    endfunction

    // Bits leave the front of the queue; head_bit counts them, so arrival times are absolute
    function bit pop_bit();
      head_bit++;
      return bits.pop_front();
    endfunction

    function void drop_bits();
      head_bit += bits.size();
      bits.delete();
      slip_left = 0;
    endfunction

    // Gen 1: returns 1 when the lane left LOCKED
    function int step1(ref rx_out_t events[$]);
      bit [9:0] code;
      bit [9:0] entry;
      bit [6:0] window;
      bit [6:0] ahead;
      rx_dw_t w;
      bit [7:0] b;
      bit [7:0] unused;
      int found;
      if (!locked) begin

        // Lock on a comma whose preceding code group was received and holds no comma
        found = -1;
        for (int p = 10; p + 7 <= bits.size(); p++) begin
          for (int i = 0; i < 7; i++) begin
            window[i] = bits[p + i];
            ahead[i] = bits[p - 10 + i];
          end
          if (is_comma(window) && !is_comma(ahead)) begin
            found = p;
            break;
          end
        end
        if (found < 0) begin
          while (bits.size() > 16)
            void'(pop_bit());
          return 0;
        end
        for (int i = 0; i < found; i++)
          void'(pop_bit());
        locked = 1;
        bad_run = 0;
        if (debug) $display("rx lane %0d locks", lane);
        events.push_back('{kind: RX_EVENT, code: (lane == 0) ? EV_LANE0_LOCKED : EV_LANE1_LOCKED, default: 0});
      end
      while (bits.size() >= 40) begin
        w.err = 0;
        w.marker = 0;
        for (int s = 0; s < 4; s++) begin
          for (int i = 0; i < 10; i++)
            code[i] = pop_bit();
          entry = decode_table::lookup(code);
          if (!entry[9]) begin
            w.err = 1;
            w.k[s] = 0;
            w.data[8*s +: 8] = scramble1(lfsr1, 8'h00);
          end else if (entry[8]) begin
            w.k[s] = 1;
            w.data[8*s +: 8] = entry[7:0];
            if (entry[7:0] != K_COM && entry[7:0] != K_SKP)
              unused = scramble1(lfsr1, 8'h00);
          end else begin
            w.k[s] = 0;
            b = entry[7:0];
            w.data[8*s +: 8] = scramble1(lfsr1, b);
          end
        end
        if (w.err) begin
          bad_run++;
          if (bad_run == 4) begin
            locked = 0;
            drop_bits();
            events.push_back('{kind: RX_EVENT, code: (lane == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, default: 0});
            return 1;
          end
        end else begin
          bad_run = 0;
        end
        if (w.k == 4'hF && w.data == OS_COM) begin
          lfsr1 = SEED1;
          w.marker = 1;
        end
        w.arrival = head_bit - 1;
        if (!(w.k == 4'hF && w.data == OS_SKP && !w.err))
          fifo.push_back(w);
        if (debug)
          $display("rx lane %0d dword %08x k %b err %0d", lane, w.data, w.k, w.err);
      end
      return 0;
    endfunction

    // Gen 2: returns 1 when the lane left LOCKED
    function int step2(ref rx_out_t events[$]);
      bit [3:0] header;
      bit [7:0] bytes[16];
      bit sync;
      bit control;
      bit invalid;
      longint start;
      rx_dw_t w;
      rx_dw_t group[$];
      forever begin

        // Pass the bits up to the start of the next candidate of the hunt
        while (slip_left > 0 && bits.size() > 0) begin
          void'(pop_bit());
          slip_left--;
        end
        if (slip_left > 0 || bits.size() < 132)
          break;
        for (int i = 0; i < 4; i++)
          header[i] = bits[i];
        for (int j = 0; j < 16; j++)
          for (int i = 0; i < 8; i++)
            bytes[j][i] = bits[4 + 8 * j + i];
        sync = (header == 4'hC);
        for (int j = 0; j < 16; j++)
          if (bytes[j] != K_COM)
            sync = 0;
        if (!locked) begin
          if (!sync) begin
            slip_left = 133;
            continue;
          end
          locked = 1;
          bad_run = 0;
          events.push_back('{kind: RX_EVENT, code: (lane == 0) ? EV_LANE0_LOCKED : EV_LANE1_LOCKED, default: 0});
        end
        start = head_bit;
        for (int i = 0; i < 132; i++)
          void'(pop_bit());
        if (sync) begin
          lfsr2 = SEED2;
          bad_run = 0;
          w = '{data: OS_COM, k: 4'hF, err: 0, marker: 1, arrival: start + 131};
          fifo.push_back(w);
          continue;
        end

        // An invalid header one bit from 0xC is taken as control, and every dword of an invalid block has an error
        invalid = (header != 4'h3 && header != 4'hC);
        control = (header == 4'hC) || ($countones(header ^ 4'hC) == 1);
        group.delete();
        for (int d = 0; d < 4; d++) begin
          w.marker = 0;
          w.arrival = start + 3 + 32 * (d + 1);
          w.err = invalid;
          if (control) begin
            w.k = 4'hF;
            for (int s = 0; s < 4; s++) begin
              w.data[8*s +: 8] = bytes[4 * d + s];
              if (!is_k_symbol(bytes[4 * d + s]))
                w.err = 1;
            end
          end else begin
            w.k = 0;
            for (int s = 0; s < 4; s++)
              w.data[8*s +: 8] = scramble2(lfsr2, bytes[4 * d + s]);
          end
          group.push_back(w);
        end
        if (invalid) begin
          bad_run++;

          // The block with the fourth invalid header is the first candidate of the hunt
          if (bad_run == 4) begin
            locked = 0;
            slip_left = 1;
            events.push_back('{kind: RX_EVENT, code: (lane == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, default: 0});
            return 1;
          end
        end else begin
          bad_run = 0;
        end
        foreach (group[d])
          if (!(group[d].k == 4'hF && group[d].data == OS_SKP && !group[d].err))
            fifo.push_back(group[d]);
      end
      return 0;
    endfunction
  endclass

  class rx_model;
    rx_lane    lanes[2];
    int        rate;
    bit        merging;
    int        turn;
    int        count;
    rx_out_t   out[$];
    bit        debug;
    longint    beats;
    int        unpaired;

    function new();
      beats = 0;
      unpaired = 0;
      lanes[0] = new(0);
      lanes[1] = new(1);
      rate = -1;
      merging = 0;
    endfunction

    function void lose_merge();
      if (merging)
        out.push_back('{kind: RX_STOP, default: 0});
      merging = 0;
      lanes[0].fifo.delete();
      lanes[1].fifo.delete();
    endfunction

    function void beat(bit [39:0] b0, bit [39:0] b1, int beat_rate);
      int lost;
      rx_out_t lane_events[$];
      if (rate >= 0 && beat_rate != rate) begin
        lose_merge();
        for (int l = 0; l < 2; l++) begin
          if (lanes[l].locked)
            out.push_back('{kind: RX_EVENT, code: (l == 0) ? EV_LANE0_LOST : EV_LANE1_LOST, default: 0});
          lanes[l].locked = 0;
          lanes[l].drop_bits();
        end
      end
      rate = beat_rate;
      beats++;
      for (int i = 0; i < 40; i++) begin
        lanes[0].bits.push_back(b0[i]);
        lanes[1].bits.push_back(b1[i]);
      end
      lost = 0;
      lane_events.delete();
      for (int l = 0; l < 2; l++)
        lost += (rate == RATE_GEN1) ? lanes[l].step1(lane_events) : lanes[l].step2(lane_events);

      // The packet cut by a loss of lock is older than the loss event
      if (lost > 0)
        lose_merge();
      foreach (lane_events[i])
        out.push_back(lane_events[i]);
      merge();
    endfunction

    // Partner of a marker on the other lane: the first marker whose last bit arrived within PAIR_BITS.
    // Returns its place in that lane's buffer, -1 when none can come, -2 while one still can.
    function int partner(int lane, longint arrival);
      rx_lane other;
      other = lanes[1 - lane];
      foreach (other.fifo[i]) begin
        if (other.fifo[i].arrival > arrival + PAIR_BITS)
          return -1;
        if (other.fifo[i].marker && other.fifo[i].arrival >= arrival - PAIR_BITS)
          return i;
      end
      return (other.head_bit + other.bits.size() > arrival + PAIR_BITS) ? -1 : -2;
    endfunction

    // Merge the lanes: pair markers, then alternate; every pair restarts the stripe at lane 0
    function void merge();
      int unit;
      int p;
      rx_dw_t w;
      unit = (rate == RATE_GEN1) ? 1 : 4;
      forever begin
        if (!merging) begin
          for (int l = 0; l < 2; l++)
            while (lanes[l].fifo.size() > 0 && !lanes[l].fifo[0].marker)
              void'(lanes[l].fifo.pop_front());

          // Drop a marker that no marker of the other lane can pair with
          p = 0;
          for (int l = 0; l < 2 && p >= 0; l++)
            if (lanes[l].fifo.size() > 0 && partner(l, lanes[l].fifo[0].arrival) == -1) begin
              if (debug) $display("rx merge: marker of lane %0d dropped while waiting", l);
              void'(lanes[l].fifo.pop_front());
              unpaired++;
              p = -1;
            end
          if (p < 0)
            continue;
          if (lanes[0].fifo.size() == 0 || lanes[1].fifo.size() == 0 || partner(0, lanes[0].fifo[0].arrival) != 0)
            return;
          void'(lanes[0].fifo.pop_front());
          void'(lanes[1].fifo.pop_front());
          merging = 1;
          turn = 0;
          count = 0;
          continue;
        end
        if (lanes[turn].fifo.size() == 0)
          return;
        w = lanes[turn].fifo[0];
        if (w.marker) begin
          p = partner(turn, w.arrival);
          if (p == -2)
            return;
          if (p == -1) begin
            if (debug) $display("rx merge: marker of lane %0d without a partner, out %0d", turn, out.size());
            void'(lanes[turn].fifo.pop_front());
            unpaired++;
            continue;
          end

          // The other lane's dwords ahead of the partner come first
          for (int i = 0; i < p; i++) begin
            w = lanes[1 - turn].fifo.pop_front();
            if (!w.marker)
              out.push_back('{kind: RX_DW, data: w.data, k: w.k, err: w.err, code: 0});
          end
          void'(lanes[0].fifo.pop_front());
          void'(lanes[1].fifo.pop_front());
          turn = 0;
          count = 0;
          continue;
        end
        void'(lanes[turn].fifo.pop_front());
        out.push_back('{kind: RX_DW, data: w.data, k: w.k, err: w.err, code: 0});
        count++;
        if (count == unit) begin
          count = 0;
          turn = 1 - turn;
        end
      end
    endfunction

    // Feed the recovered stream into a predictor, lane events as records
    function void replay(predictor p);
      sdw_t w;
      exp_rec r;
      exp_slot s;
      p.running = 1;
      foreach (out[i]) begin
        case (out[i].kind)
          RX_DW: begin
            w = '{data: out[i].data, k: out[i].k, err: out[i].err ? 4'h1 : 4'h0, sop: 0};

            // Only an invalid header leaves an ordered set whole with an error
            if (out[i].err && out[i].k == 4'hF && p.os_kind(out[i].data) != 0) begin
              w.err = 0;
              p.take(w, 0, 0, -1, 1);
            end else begin
              p.take(w, 0, 0, -1);
            end
          end
          RX_STOP: begin
            p.truncate();
          end
          default: begin
            r = new(REC_EVENT);
            r.code = out[i].code;
            if (p.captured(REC_EVENT)) begin
              s = new(SL_FIXED);
              s.rec = r;
              p.slots.push_back(s);
            end
          end
        endcase
      end
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Packet builders

  typedef sdw_t sdw_q_t[$];

  class pkt_builder;
    int rate;

    function new(int r);
      rate = r;
    endfunction

    // Ordered set that starts a packet, last in its control block for Gen 2
    function void open(ref sdw_t q[$], input bit [31:0] os);
      sdw_t w;
      if (rate == RATE_GEN2) begin
        for (int i = 0; i < 3; i++) begin
          w = mk_os(OS_END);
          if (i == 0)
            w.sop = (os == OS_SDP) ? 2 : 1;
          q.push_back(w);
        end
        q.push_back(mk_os(os));
      end else begin
        w = mk_os(os);
        w.sop = (os == OS_SDP) ? 2 : 1;
        q.push_back(w);
      end
    endfunction

    // Pad data dwords to the end of the block
    function void pad_data(ref sdw_t q[$]);
      if (rate == RATE_GEN2)
        while (q.size() % 4 != 0)
          q.push_back(mk_data(32'h0));
    endfunction

    function void pad_control(ref sdw_t q[$]);
      if (rate == RATE_GEN2)
        while (q.size() % 4 != 0)
          q.push_back(mk_os(OS_END));
    endfunction

    function sdw_q_t link_command(bit [15:0] lcw0, bit [15:0] lcw1);
      sdw_t q[$];
      open(q, OS_SLC);
      q.push_back(mk_data({lcw1, lcw0}));
      pad_data(q);
      return q;
    endfunction

    // Header packet: bytes 0 to 11, CRC-16, LCW
    function sdw_q_t header_packet(bit [7:0] hdr[12], bit [15:0] lcw, bit bad_crc);
      sdw_t q[$];
      bit [7:0] b[$];
      bit [15:0] crc;
      foreach (hdr[i])
        b.push_back(hdr[i]);
      crc = crc16(b);
      if (bad_crc)
        crc = crc ^ 16'h0100;
      b.push_back(crc[7:0]);
      b.push_back(crc[15:8]);
      b.push_back(lcw[7:0]);
      b.push_back(lcw[15:8]);
      open(q, OS_SHP);
      for (int d = 0; d < 4; d++)
        q.push_back(mk_data({b[4*d + 3], b[4*d + 2], b[4*d + 1], b[4*d]}));
      return q;
    endfunction

    // Data payload: bytes, CRC-32, pad to the dword or block, END or EDB
    function sdw_q_t data_payload(bit [7:0] payload[$], bit bad_crc, bit edb, int extra_pad);
      sdw_t q[$];
      bit [7:0] b[$];
      bit [31:0] crc;
      int n;
      crc = crc32(payload);
      if (bad_crc)
        crc = crc ^ 32'h00010000;
      b = payload;
      for (int i = 0; i < 4; i++)
        b.push_back(crc[8*i +: 8]);
      while (b.size() % 4 != 0)
        b.push_back(8'h00);
      for (int i = 0; i < 4 * extra_pad; i++)
        b.push_back(8'h00);
      open(q, OS_SDP);
      n = b.size() / 4;
      for (int d = 0; d < n; d++)
        q.push_back(mk_data({b[4*d + 3], b[4*d + 2], b[4*d + 1], b[4*d]}));
      pad_data(q);
      q.push_back(mk_os(edb ? OS_EDB : OS_END));
      pad_control(q);
      return q;
    endfunction
  endclass

endpackage
