// Capture trace reader and checker

package cfe_trace_pkg;

  import cfe_model_pkg::*;

  // Record read from the trace
  class act_rec;
    int         rtype;
    int         pos;
    bit [63:0]  word0;
    bit [63:0]  data[$];
    bit [63:0]  more[$];
    longint     abs_time;
    int         delta;
    bit [3:0]   flags;
    bit         after_overflow;
    int         overflow_index;
    int         slot = -1;

    function string describe();
      string s;
      s = $sformatf("word %0d type %0d %016x", pos, rtype, word0);
      foreach (data[i])
        s = {s, $sformatf(" %016x", data[i])};
      return s;
    endfunction
  endclass

  typedef struct {
    int     kind;
    longint time56;
    int     matched;
  } trig_t;

  // Expected records missing between two written records with a delta
  class lost_run;
    int     first_slot;
    int     end_slot;
    act_rec earlier;
    act_rec later;

    function new(int first_slot, int end_slot, act_rec earlier, act_rec later);
      this.first_slot = first_slot;
      this.end_slot = end_slot;
      this.earlier = earlier;
      this.later = later;
    endfunction
  endclass

  class trace_checker;
    // Inputs
    longint   lat_lo;
    longint   lat_hi;
    slog_t    log[$];
    exp_slot  slots[$];
    trig_t    triggers[$];

    // Results
    int       errors;
    int       max_errors;
    int       checked_records;
    int       trigger_records;
    int       overflow_records;
    int       timestamp_records;
    int       skipped_records;
    int       filler_words;
    longint   expected_symbols;
    longint   exact_symbols;
    bit       dump;
    bit       held_fit_check;
    int       first_drop[$];
    int       lost_slot[int];
    longint   lost_lo[int];
    longint   lost_hi[int];
    int       lost_trigger[int];
    lost_run  runs[$];
    longint   keep_from;
    int       latency_spread;
    longint   lat_min;
    longint   lat_max;

    function new();
      errors = 0;
      max_errors = 20;
      checked_records = 0;
      trigger_records = 0;
      overflow_records = 0;
      timestamp_records = 0;
      skipped_records = 0;
      filler_words = 0;
      expected_symbols = 0;
      exact_symbols = 0;
      lat_lo = 4;
      lat_hi = 96;
      dump = 0;
      held_fit_check = 0;
      keep_from = -1;
      latency_spread = -1;
      lat_min = 64'h7FFF_FFFF;
      lat_max = -64'h7FFF_FFFF;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL trace: %s", msg);
      if (dump && errors == 1)
        max_errors = 1;
    endfunction

    // Split a segment of words into records
    function void parse(bit [63:0] words[$], ref act_rec recs[$]);
      int i;
      int n;
      act_rec r;
      i = 0;
      while (i < words.size()) begin
        r = new();
        r.pos = i;
        r.word0 = words[i];
        r.rtype = words[i][63:60];
        i++;
        case (r.rtype)
          REC_FILLER: begin
            if (r.word0 != 0)
              fail($sformatf("filler word %0d is %016x", r.pos, r.word0));
          end
          REC_HEADER: n = 2;
          REC_SEGMENT: begin
            if (r.word0[6:0] > 64)
              fail($sformatf("segment byte count %0d at word %0d", r.word0[6:0], r.pos));
          end
          REC_OVERFLOW: ;
          REC_LINK, REC_TIMESTAMP, REC_TRIGGER, REC_EVENT: ;
          default: fail($sformatf("unknown record type %0d at word %0d: %016x", r.rtype, r.pos, r.word0));
        endcase
        n = 0;
        if (r.rtype == REC_HEADER)
          n = 2;
        else if (r.rtype == REC_SEGMENT)
          n = (r.word0[6:0] + 7) / 8;
        for (int k = 0; k < n && i < words.size(); k++)
          r.data.push_back(words[i++]);
        if (r.rtype == REC_OVERFLOW)
          for (int k = 0; k < 4 && i < words.size(); k++)
            r.more.push_back(words[i++]);
        recs.push_back(r);
      end
    endfunction

    function longint sent_at(int sid);
      if (sid < 0 || sid >= log.size())
        return -1;
      if (!log[sid].sent)
        return -1;
      return log[sid].sent_ts & 64'h00FF_FFFF_FFFF_FFFF;
    endfunction

    // Time window of an expected record
    function void window(exp_rec e, output longint lo, output longint hi);
      lo = -1;
      hi = -1;
      if (e.t_hi != 0) begin
        lo = e.t_lo & 64'h00FF_FFFF_FFFF_FFFF;
        hi = e.t_hi & 64'h00FF_FFFF_FFFF_FFFF;
        return;
      end
      if (sent_at(e.sid_lo) >= 0)
        lo = sent_at(e.sid_lo) + lat_lo;

      // A lane can lock on the comma in the first code group of its marker
      if (e.rtype == REC_EVENT && (e.code == EV_LANE0_LOCKED || e.code == EV_LANE1_LOCKED) && lo >= 0)
        lo -= 8;
      if (e.sid_hi == -3 && sent_at(e.sid_lo) >= 0)
        hi = sent_at(e.sid_lo) + lat_hi + 64;
      else if (sent_at(e.sid_hi) >= 0)
        hi = sent_at(e.sid_hi) + lat_hi;
    endfunction

    // Compare one record with an expectation; exact except for the time
    function bit same(act_rec a, exp_rec e, output string why);
      bit [7:0] b;
      int n;
      why = "";
      if (a.rtype != e.rtype) begin
        why = $sformatf("type %0d, expected %0d", a.rtype, e.rtype);
        return 0;
      end
      if (((a.flags ^ e.flags) & e.flags_care) != 0 && e.rtype != REC_EVENT) begin
        why = $sformatf("flags %b, expected %b (care %b)", a.flags, e.flags, e.flags_care);
        return 0;
      end
      case (e.rtype)
        REC_EVENT: begin
          if (a.word0[59:56] != e.code) begin
            why = $sformatf("event code %0d, expected %0d", a.word0[59:56], e.code);
            return 0;
          end
        end
        REC_LINK: begin
          for (int i = 0; i < 4; i++)
            if (e.care[i] && a.word0[8*i +: 8] != e.bytes[i]) begin
              why = $sformatf("LCW dword %08x, expected %02x%02x%02x%02x", a.word0[31:0], e.bytes[3], e.bytes[2], e.bytes[1], e.bytes[0]);
              return 0;
            end
        end
        REC_HEADER: begin
          if (a.data.size() != 2) begin
            why = "header record cut short";
            return 0;
          end
          for (int i = 0; i < 16; i++) begin
            b = a.data[i / 8][8 * (i % 8) +: 8];
            if (e.care[i] && b != e.bytes[i]) begin
              why = $sformatf("header byte %0d is %02x, expected %02x", i, b, e.bytes[i]);
              return 0;
            end
          end
        end
        REC_SEGMENT: begin
          if (a.word0[39:32] != e.seg[7:0]) begin
            why = $sformatf("segment number %0d, expected %0d", a.word0[39:32], e.seg);
            return 0;
          end
          n = a.word0[6:0];
          if (n != e.count) begin
            why = $sformatf("segment %0d byte count %0d, expected %0d", e.seg, n, e.count);
            return 0;
          end
          if (a.data.size() != (n + 7) / 8) begin
            why = "segment record cut short";
            return 0;
          end
          for (int i = 0; i < 8 * a.data.size(); i++) begin
            b = a.data[i / 8][8 * (i % 8) +: 8];
            if (i >= n) begin
              if (b != 0) begin
                why = $sformatf("segment %0d unused byte %0d is %02x", e.seg, i, b);
                return 0;
              end
            end else if (e.care[i] && b != e.bytes[i]) begin
              why = $sformatf("segment %0d byte %0d is %02x, expected %02x", e.seg, i, b, e.bytes[i]);
              return 0;
            end
          end
        end
        default: ;
      endcase
      return 1;
    endfunction

    function void check_time(act_rec a, exp_rec e);
      longint lo;
      longint hi;
      window(e, lo, hi);
      if (dump)
        $display("trace: %s at %0d, window %0d to %0d", e.describe(), a.abs_time, lo, hi);
      if (e.t_hi == 0 && e.sid_hi == e.sid_lo && sent_at(e.sid_lo) >= 0) begin
        if (a.abs_time - sent_at(e.sid_lo) < lat_min)
          lat_min = a.abs_time - sent_at(e.sid_lo);
        if (a.abs_time - sent_at(e.sid_lo) > lat_max)
          lat_max = a.abs_time - sent_at(e.sid_lo);
      end
      if (lo >= 0 && a.abs_time < lo)
        fail($sformatf("%s at time %0d, earlier than its window start %0d", e.describe(), a.abs_time, lo));
      if (hi >= 0 && a.abs_time > hi)
        fail($sformatf("%s at time %0d, later than its window end %0d", e.describe(), a.abs_time, hi));
    endfunction

    function void count_exact(exp_rec e);
      exact_symbols += e.nsym;
      checked_records++;
    endfunction

    // Match the delta records of one trace segment against its slots, and note the runs of records lost
    function void match_segment(act_rec acts[$], int s_begin, int s_end, bit allow_prefix, ref act_rec overflows[$]);
      int si;
      int ai;
      int k;
      int found;
      int best;
      int last_pos;
      int last_overflow_pos;
      bit ok;
      act_rec earlier;
      lost_run run;
      string why;
      string why2;
      exp_rec group[$];
      bit in_group;
      exp_slot s;
      si = s_begin;
      ai = 0;
      in_group = 0;
      while (ai < acts.size()) begin

        // Records dropped in an overflow: skip expected records up to the next match
        if (acts[ai].after_overflow && !in_group) begin
          k = si;
          found = -1;
          while (k < s_end) begin
            if (slots[k].kind == SL_FIXED && same(acts[ai], slots[k].rec, why)) begin
              found = k;
              break;
            end
            if (slots[k].kind != SL_FIXED)
              break;
            k++;
          end
          if (found < 0) begin
            fail($sformatf("no expected record matches %s after overflow record", acts[ai].describe()));
            return;
          end
          earlier = null;
          if (ai > 0)
            earlier = acts[ai - 1];
          if (found > si) begin
            run = new(si, found, earlier, acts[ai]);
            runs.push_back(run);
          end
          si = found;
        end

        if (si >= s_end) begin
          fail($sformatf("unexpected record %s", acts[ai].describe()));
          return;
        end
        s = slots[si];
        case (s.kind)
          SL_FIXED: begin
            if (!same(acts[ai], s.rec, why)) begin
              fail($sformatf("record %s does not match %s: %s", acts[ai].describe(), s.rec.describe(), why));

              // Resynchronize so that the acceptance figure counts what still arrives
              found = -1;
              for (k = si + 1; k < s_end && k < si + 256; k++)
                if (slots[k].kind == SL_FIXED && same(acts[ai], slots[k].rec, why2)) begin
                  found = k;
                  break;
                end
              if (found < 0)
                ai++;
              else
                si = found;
              continue;
            end
            check_time(acts[ai], s.rec);
            count_exact(s.rec);
            acts[ai].slot = si;
            si++;
            ai++;
          end
          SL_GROUP: begin
            if (!in_group) begin
              group = s.group;
              in_group = 1;
            end
            found = -1;
            foreach (group[g])
              if (same(acts[ai], group[g], why)) begin
                found = g;
                break;
              end
            if (found < 0) begin
              fail($sformatf("record %s, expected one of %0d lane events (first: %s)", acts[ai].describe(), group.size(), group[0].describe()));
              return;
            end
            check_time(acts[ai], group[found]);
            count_exact(group[found]);
            group.delete(found);
            ai++;
            if (group.size() == 0) begin
              in_group = 0;
              si++;
            end
          end
          SL_ALT: begin
            best = -1;
            foreach (s.alts[j]) begin
              if (ai + s.alts[j].recs.size() > acts.size() && !allow_prefix)
                continue;
              ok = 1;
              for (int m = 0; m < s.alts[j].recs.size(); m++) begin
                if (ai + m >= acts.size())
                  break;
                if (!same(acts[ai + m], s.alts[j].recs[m], why2)) begin
                  ok = 0;
                  break;
                end
              end
              if (ok && (best < 0 || s.alts[j].recs.size() > s.alts[best].recs.size()))
                best = j;
            end
            if (best < 0) begin
              fail($sformatf("record %s matches none of %0d alternatives (longest first record: %s)", acts[ai].describe(), s.alts.size(),
                             s.alts[s.alts.size() - 1].recs.size() > 0 ? s.alts[s.alts.size() - 1].recs[0].describe() : "none"));
              return;
            end
            for (int m = 0; m < s.alts[best].recs.size() && ai < acts.size(); m++) begin
              check_time(acts[ai], s.alts[best].recs[m]);
              count_exact(s.alts[best].recs[m]);
              ai++;
            end
            si++;
          end

          // Records before the window end are not judged
          SL_SKIP: begin
            while (ai < acts.size() && acts[ai].abs_time <= (s.rec.t_hi & 64'h00FF_FFFF_FFFF_FFFF)) begin
              if (dump)
                $display("trace: not judged: %s at %0d", acts[ai].describe(), acts[ai].abs_time);
              skipped_records++;
              ai++;
            end
            si++;
          end
          default: begin
            fail("reset slot inside a segment");
            return;
          end
        endcase
      end

      // Whatever is left must be allowed to be absent
      if (allow_prefix)
        return;
      if (in_group) begin
        fail($sformatf("%0d lane events missing, first %s", group.size(), group[0].describe()));
        return;
      end

      // Take the records dropped ahead of an overflow record after the last record with a delta
      last_pos = -1;
      earlier = null;
      if (acts.size() > 0) begin
        earlier = acts[acts.size() - 1];
        last_pos = earlier.pos;
      end
      last_overflow_pos = -1;
      if (overflows.size() > 0)
        last_overflow_pos = overflows[overflows.size() - 1].pos;
      if (last_overflow_pos > last_pos) begin
        k = si;
        while (k < s_end && slots[k].kind == SL_FIXED)
          k++;
        if (k > si) begin
          run = new(si, k, earlier, null);
          runs.push_back(run);
        end
        si = k;
      end
      while (si < s_end) begin
        s = slots[si];
        if (s.kind == SL_FIXED) begin
          fail($sformatf("missing record %s", s.rec.describe()));
          return;
        end
        if (s.kind == SL_GROUP) begin
          fail($sformatf("missing lane event %s", s.group[0].describe()));
          return;
        end
        ok = (s.kind == SL_SKIP);
        foreach (s.alts[j])
          if (s.alts[j].recs.size() == 0)
            ok = 1;
        if (!ok) begin
          fail("missing records of an alternative");
          return;
        end
        si++;
      end
    endfunction

    // Check the rules of one segment and return its delta records
    function void check_rules(act_rec recs[$], ref act_rec acts[$], ref act_rec overflows[$], input int seg_id);
      longint ref_time;
      bit ref_valid;
      bit need_ts;
      bit pending_ts;
      longint ts_value;
      longint last_delta_time;
      int row_end;
      act_rec r;
      act_rec a;
      ref_valid = 0;
      need_ts = 1;
      pending_ts = 0;
      last_delta_time = 0;
      row_end = -1;
      foreach (recs[i]) begin
        r = recs[i];
        if (dump)
          $display("trace record: %s", r.describe());

        // Filler completes the row after a trigger, and a filler run ends the row
        if (row_end >= 0 && r.pos < row_end && r.rtype != REC_FILLER)
          fail($sformatf("%s stands in the row that a trigger record or filler must complete", r.describe()));
        if (r.pos >= row_end)
          row_end = -1;
        case (r.rtype)
          REC_FILLER: begin
            filler_words++;
            row_end = (r.pos / 4 + 1) * 4;
          end
          REC_TRIGGER: begin
            trigger_records++;
            if (r.pos % 4 != 3)
              row_end = (r.pos / 4 + 1) * 4;
            if (r.word0[59:56] != 1 && r.word0[59:56] != 2)
              fail($sformatf("trigger record kind %0d at word %0d", r.word0[59:56], r.pos));
            if (ref_valid && last_delta_time > r.word0[55:0] + 16)
              fail($sformatf("trigger record at time %0d follows a record of time %0d", r.word0[55:0], last_delta_time));
            a = r;
            a.abs_time = r.word0[55:0];
            acts.push_back(a);
          end
          REC_TIMESTAMP: begin
            timestamp_records++;
            ts_value = r.word0[55:0];
            if (pending_ts)
              fail($sformatf("two timestamp records without a record between, word %0d", r.pos));
            if (!need_ts && ref_valid && ts_value - ref_time <= 64'hFFFF)
              fail($sformatf("timestamp record at word %0d with a delta of only %0d", r.pos, ts_value - ref_time));
            if (ref_valid && ts_value < ref_time)
              fail($sformatf("timestamp record at word %0d goes back in time", r.pos));
            pending_ts = 1;
            ref_time = ts_value;
            ref_valid = 1;
          end
          REC_OVERFLOW: begin
            overflow_records++;
            r.overflow_index = overflows.size();
            overflows.push_back(r);
            if (r.more.size() != 4)
              fail("overflow record cut short");
            for (int k = 0; k < r.more.size(); k++)
              if (r.more[k][63:60] != 7 || r.more[k][59:56] != k + 1)
                fail($sformatf("overflow word %0d is %016x", k + 1, r.more[k]));
            need_ts = 1;
          end
          REC_LINK, REC_HEADER, REC_SEGMENT, REC_EVENT: begin
            a = r;
            a.flags = r.word0[59:56];
            a.delta = r.word0[55:40];
            if (need_ts && !pending_ts)
              fail($sformatf("%s carries a delta with no timestamp record ahead", r.describe()));
            if (pending_ts && a.delta != 0)
              fail($sformatf("%s follows a timestamp record with delta %0d", r.describe(), a.delta));
            a.abs_time = ref_time + a.delta;
            a.after_overflow = (overflows.size() > 0 && need_ts);
            ref_time = a.abs_time;
            last_delta_time = a.abs_time;
            need_ts = 0;
            pending_ts = 0;
            acts.push_back(a);
          end
          default: ;
        endcase
      end
    endfunction

    // Whole run: segments of words between core resets
    function void check(bit [63:0] segments[$][$], bit cut_by_reset[$], int slot_begin[$], int slot_end[$]);
      act_rec recs[$];
      act_rec all[$];
      act_rec deltas[$];
      act_rec overflows[$];
      act_rec trigs[$];
      int dropped[$];
      int own_lost[$];
      int global_lost[$];
      foreach (segments[g]) begin
        recs.delete();
        all.delete();
        deltas.delete();
        overflows.delete();
        trigs.delete();
        parse(segments[g], recs);
        check_rules(recs, all, overflows, g);
        foreach (all[i])
          if (all[i].rtype == REC_TRIGGER)
            trigs.push_back(all[i]);
          else
            deltas.push_back(all[i]);
        dropped.delete();
        own_lost.delete();
        global_lost.delete();
        first_drop.delete();
        lost_slot.delete();
        lost_lo.delete();
        lost_hi.delete();
        lost_trigger.delete();
        runs.delete();
        foreach (overflows[i]) begin
          dropped.push_back(0);
          first_drop.push_back(0);
        end
        if (g < slot_begin.size())
          match_segment(deltas, slot_begin[g], slot_end[g], cut_by_reset[g], overflows);

        // Match trigger records with the trigger events
        foreach (trigs[i]) begin
          int found;
          found = -1;
          foreach (triggers[t])
            if (triggers[t].matched == 0 && triggers[t].kind == trigs[i].word0[59:56] && triggers[t].time56 == trigs[i].abs_time) begin
              found = t;
              break;
            end
          if (found < 0)
            fail($sformatf("trigger record %s has no trigger event", trigs[i].describe()));
          else
            triggers[found].matched = 1;
        end

        // Lost triggers belong to the overflow records: each record's first and last times
        // delimit its own group of lost triggers, in order
        foreach (overflows[o]) begin
          int group_size[2];
          longint first_time[2];
          longint last_time[2];
          int field[2];
          field[0] = overflows[o].word0[47:40];
          field[1] = overflows[o].word0[55:48];
          for (int kind = 0; kind < 2; kind++) begin
            group_size[kind] = 0;
            first_time[kind] = 0;
            last_time[kind] = 0;
            if (overflows[o].more.size() != 4)
              continue;
            first_time[kind] = overflows[o].more[2 * kind][55:0];
            last_time[kind] = overflows[o].more[2 * kind + 1][55:0];
            if (field[kind] == 0) begin
              if (first_time[kind] != 0 || last_time[kind] != 0)
                fail($sformatf("overflow record %0d has trigger times with no trigger lost", o));
              continue;
            end
            foreach (triggers[t]) begin
              if (triggers[t].matched != 0 || triggers[t].kind != kind + 1)
                continue;
              if (triggers[t].time56 < first_time[kind] || triggers[t].time56 > last_time[kind])
                continue;
              if (group_size[kind] == 0 && triggers[t].time56 != first_time[kind])
                fail($sformatf("overflow record %0d: first lost trigger of kind %0d at %0d, record says %0d", o, kind + 1, triggers[t].time56, first_time[kind]));
              triggers[t].matched = 2;
              lost_trigger[t] = o;
              group_size[kind]++;
              if (triggers[t].time56 == last_time[kind])
                break;
            end
            if (group_size[kind] == 0)
              fail($sformatf("overflow record %0d counts %0d triggers of kind %0d lost, none is missing from the trace", o, field[kind], kind + 1));
            if (((group_size[kind] > 255) ? 255 : group_size[kind]) != field[kind])
              fail($sformatf("overflow record %0d counts %0d triggers of kind %0d lost, expected %0d", o, field[kind], kind + 1, group_size[kind]));
          end
          dropped[o] += group_size[0] + group_size[1];
          own_lost.push_back(group_size[0]);
          global_lost.push_back(group_size[1]);
        end

        // Assign the lost records with a delta, then check the words of each overflow record
        assign_lost(recs, overflows, dropped);
        foreach (overflows[o]) begin
          if (!cut_by_reset[g] || o + 1 < overflows.size()) begin
            if (overflows[o].word0[31:0] != dropped[o])
              fail($sformatf("overflow record %0d counts %0d words lost, expected %0d", o, overflows[o].word0[31:0], dropped[o]));
          end
          $display("trace: overflow record %0d: %0d words, %0d own and %0d global triggers lost", o, overflows[o].word0[31:0], own_lost[o], global_lost[o]);
        end

        // With the drain held since reset, the first record dropped did not fit
        if (held_fit_check && g == 0 && overflows.size() > 0) begin
          int last_end;
          last_end = 0;
          foreach (recs[i])
            if (recs[i].pos < overflows[0].pos && recs[i].rtype != REC_FILLER)
              last_end = recs[i].pos + 1 + recs[i].data.size() + recs[i].more.size();
          if (last_end + first_drop[0] <= 1024)
            fail($sformatf("a record of %0d words was dropped with %0d of 1024 words written", first_drop[0], last_end));
          $display("trace: first record dropped has %0d words, %0d words were written", first_drop[0], last_end);
        end
        check_drop_order(all, overflows);
      end
    endfunction

    // Order of a record within its cycle: opening records, events, own and global triggers
    function longint order_key(longint time56, int rtype, int kind);
      case (rtype)
        REC_EVENT: return 4 * time56 + 1;
        REC_TRIGGER: return 4 * time56 + 1 + kind;
        default: return 4 * time56;
      endcase
    endfunction

    // Dwords that the delineator takes in after dword a, up to and including dword b
    function int dwords_between(int a, int b);
      int n;
      n = 0;
      for (int i = a + 1; i <= b && i < log.size(); i++)
        if (log[i].sent && !log[i].lost && !log[i].marker)
          n++;
      return n;
    endfunction

    function bit exact_dword(exp_rec e);
      return e.t_hi == 0 && e.sid_lo >= 0 && e.sid_hi == e.sid_lo && sent_at(e.sid_lo) >= 0;
    endfunction

    // Written record matched to an exact dword
    function bit exact_written(act_rec a);
      // Test the handle in a condition of its own: Verilator reads a member of a null handle
      // when the test for null is not the first term of the condition
      if (a == null)
        return 0;
      if (a.slot < 0)
        return 0;
      return exact_dword(slots[a.slot].rec);
    endfunction

    // In a steady stream, dwords on one lane a whole stripe period apart share their latency to within the spread
    function void steady_bounds(exp_rec e, act_rec a, ref longint lo, ref longint hi);
      int near_sid;
      longint latency;
      if (latency_spread < 0 || !exact_dword(e) || !exact_written(a))
        return;
      near_sid = slots[a.slot].rec.sid_lo;
      if (log[near_sid].lane != log[e.sid_lo].lane)
        return;
      if (((near_sid < e.sid_lo) ? dwords_between(near_sid, e.sid_lo) : dwords_between(e.sid_lo, near_sid)) % 8 != 0)
        return;
      latency = a.abs_time - sent_at(near_sid);
      if (lo < 0 || sent_at(e.sid_lo) + latency - latency_spread > lo)
        lo = sent_at(e.sid_lo) + latency - latency_spread;
      if (hi < 0 || sent_at(e.sid_lo) + latency + latency_spread < hi)
        hi = sent_at(e.sid_lo) + latency + latency_spread;
    endfunction

    // Time bounds of a lost record: its latency window, narrowed by the delineator's one dword per cycle
    // from the written records with a delta on either side of it
    function void lost_bounds(exp_rec e, act_rec earlier, act_rec later, output longint lo, output longint hi);
      int near_sid;
      window(e, lo, hi);
      if (exact_dword(e) && exact_written(earlier)) begin
        near_sid = slots[earlier.slot].rec.sid_lo;
        if (lo < 0 || earlier.abs_time + dwords_between(near_sid, e.sid_lo) > lo)
          lo = earlier.abs_time + dwords_between(near_sid, e.sid_lo);
      end
      if (exact_dword(e) && exact_written(later)) begin
        near_sid = slots[later.slot].rec.sid_lo;
        if (hi < 0 || later.abs_time - dwords_between(e.sid_lo, near_sid) < hi)
          hi = later.abs_time - dwords_between(e.sid_lo, near_sid);
      end
      steady_bounds(e, earlier, lo, hi);
      steady_bounds(e, later, lo, hi);
    endfunction

    // A lost record with a delta belongs to the first overflow record written after the last record
    // written ahead of it, trigger records included. Its time is known only within bounds, so a trigger
    // record near it may stand on either side: take the split that the word counts give if it keeps the
    // order of events, else the first overflow record after the trigger records surely ahead of it.
    function void assign_lost(act_rec recs[$], act_rec overflows[$], ref int dropped[$]);
      act_rec between[$];
      bit may_report[$][$];
      bit row[$];
      int fallback[$];
      int choice[$];
      int first_index;
      int last_index;
      int index;
      int words;
      longint taken;
      longint low_pos;
      longint high_pos;
      longint lo;
      longint hi;
      longint key;
      bit candidate;
      bit behind_sure;
      bit split_ok;
      string ahead;
      string reporters;
      exp_rec e;
      foreach (runs[r]) begin

        // Collect the trigger and overflow records between the written neighbours of the run
        low_pos = -1;
        high_pos = 64'h7FFF_FFFF;
        ahead = "the end of the trace";
        if (runs[r].earlier != null)
          low_pos = runs[r].earlier.pos;
        if (runs[r].later != null) begin
          high_pos = runs[r].later.pos;
          ahead = $sformatf("the record at word %0d", runs[r].later.pos);
          if (runs[r].later.slot >= 0)
            ahead = $sformatf("%s at word %0d", slots[runs[r].later.slot].rec.describe(), runs[r].later.pos);
        end
        between.delete();
        first_index = -1;
        last_index = -1;
        foreach (recs[i]) begin
          if (recs[i].pos <= low_pos || recs[i].pos >= high_pos)
            continue;
          if (recs[i].rtype == REC_OVERFLOW) begin
            if (first_index < 0)
              first_index = recs[i].overflow_index;
            last_index = recs[i].overflow_index;
            between.push_back(recs[i]);
          end else if (recs[i].rtype == REC_TRIGGER) begin
            between.push_back(recs[i]);
          end
        end

        // Place each lost record among the trigger records by its time bounds
        may_report.delete();
        fallback.delete();
        for (int d = runs[r].first_slot; d < runs[r].end_slot; d++) begin
          e = slots[d].rec;
          lost_bounds(e, runs[r].earlier, runs[r].later, lo, hi);
          lost_lo[d] = lo;
          lost_hi[d] = hi;
          row.delete();
          for (int o = first_index; o <= last_index; o++)
            row.push_back(0);
          candidate = 1;
          behind_sure = 1;
          index = -1;
          foreach (between[b]) begin
            if (between[b].rtype == REC_OVERFLOW) begin
              row[between[b].overflow_index - first_index] = candidate;
              if (behind_sure)
                index = between[b].overflow_index;
              candidate = 0;
              behind_sure = 0;
              continue;
            end
            key = order_key(between[b].abs_time, REC_TRIGGER, between[b].word0[59:56]);
            if (lo >= 0 && key < order_key(lo, e.rtype, 0)) begin
              foreach (row[m])
                row[m] = 0;
              candidate = 1;
              behind_sure = 1;
              index = -1;
            end else begin
              candidate = (hi < 0 || key <= order_key(hi, e.rtype, 0));
            end
          end
          may_report.push_back(row);
          if (dump) begin
            reporters = "";
            foreach (row[m])
              if (row[m])
                reporters = {reporters, $sformatf(" %0d", first_index + m)};
            $display("trace: %s lost, time %0d to %0d, may belong to overflow records%s", e.describe(), lo, hi, reporters);
          end
          if (index < 0)
            index = last_index;
          if (fallback.size() > 0 && index < fallback[fallback.size() - 1])
            index = fallback[fallback.size() - 1];
          fallback.push_back(index);
        end

        // Split the run as the word counts of its overflow records have it
        choice.delete();
        split_ok = 1;
        index = first_index;
        taken = 0;
        for (int d = runs[r].first_slot; d < runs[r].end_slot; d++) begin
          words = slots[d].rec.words();
          while (index < last_index && taken + words > longint'(overflows[index].word0[31:0]) - dropped[index]) begin
            if (taken != longint'(overflows[index].word0[31:0]) - dropped[index])
              split_ok = 0;
            index++;
            taken = 0;
          end
          if (!may_report[d - runs[r].first_slot][index - first_index])
            split_ok = 0;
          choice.push_back(index);
          taken += words;
        end
        for (int o = index; o <= last_index; o++)
          if (longint'(overflows[o].word0[31:0]) - dropped[o] != ((o == index) ? taken : 0))
            split_ok = 0;
        if (!split_ok) begin
          if (first_index < last_index)
            fail($sformatf("overflow records %0d to %0d: no split of the %0d records lost ahead of %s keeps the order of events and their word counts",
                           first_index, last_index, runs[r].end_slot - runs[r].first_slot, ahead));
          choice = fallback;
        end
        if (dump) begin
          if (split_ok)
            $display("trace: %0d records lost ahead of %s split by the word counts of overflow records %0d to %0d",
                     runs[r].end_slot - runs[r].first_slot, ahead, first_index, last_index);
          else
            $display("trace: %0d records lost ahead of %s split by the trigger records surely ahead of them, overflow records %0d to %0d",
                     runs[r].end_slot - runs[r].first_slot, ahead, first_index, last_index);
        end

        // Give the words of each record to its overflow record
        foreach (choice[x]) begin
          words = slots[runs[r].first_slot + x].rec.words();
          lost_slot[runs[r].first_slot + x] = choice[x];
          dropped[choice[x]] += words;
          if (first_drop[choice[x]] == 0)
            first_drop[choice[x]] = words;
        end
      end
    endfunction

    // Records lost behind an overflow record come, in the order of events, after every record written
    // ahead of it and before every record written after it
    function void check_drop_order(act_rec all[$], act_rec overflows[$]);
      act_rec before_delta;
      act_rec after_delta;
      act_rec nearby[$];
      exp_rec e;
      longint lo;
      longint hi;
      longint key;
      foreach (overflows[o]) begin

        // Written records around the overflow record, out to the overflow records next to it
        before_delta = null;
        after_delta = null;
        nearby.delete();
        foreach (all[i]) begin
          if (o > 0 && all[i].pos < overflows[o - 1].pos)
            continue;
          if (o + 1 < overflows.size() && all[i].pos > overflows[o + 1].pos)
            continue;
          if (all[i].rtype == REC_TRIGGER)
            nearby.push_back(all[i]);
          else if (all[i].pos < overflows[o].pos)
            before_delta = all[i];
          else if (after_delta == null)
            after_delta = all[i];
        end

        // Lost trigger records, whose times are exact
        foreach (lost_trigger[t]) begin
          if (lost_trigger[t] != o)
            continue;
          key = order_key(triggers[t].time56, REC_TRIGGER, triggers[t].kind);
          if (keep_from >= 0 && triggers[t].time56 >= keep_from)
            fail($sformatf("overflow record %0d counts a trigger of kind %0d at %0d lost, after the queues had drained", o, triggers[t].kind, triggers[t].time56));
          if (before_delta != null && order_key(before_delta.abs_time, before_delta.rtype, 0) > key)
            fail($sformatf("overflow record %0d counts a trigger of kind %0d at %0d lost, which came before %s ahead of it", o, triggers[t].kind, triggers[t].time56, before_delta.describe()));
          if (after_delta != null && order_key(after_delta.abs_time, after_delta.rtype, 0) < key)
            fail($sformatf("overflow record %0d counts a trigger of kind %0d at %0d lost, which came after %s behind it", o, triggers[t].kind, triggers[t].time56, after_delta.describe()));
          foreach (nearby[n])
            if ((nearby[n].pos < overflows[o].pos) != (order_key(nearby[n].abs_time, REC_TRIGGER, nearby[n].word0[59:56]) < key))
              fail($sformatf("overflow record %0d counts a trigger of kind %0d at %0d lost, out of order with %s", o, triggers[t].kind, triggers[t].time56, nearby[n].describe()));
        end

        // Lost delta records against the written trigger records
        foreach (lost_slot[d]) begin
          if (lost_slot[d] != o)
            continue;
          e = slots[d].rec;
          lo = lost_lo[d];
          hi = lost_hi[d];
          if (dump)
            $display("trace: overflow record %0d lost %s, time %0d to %0d", o, e.describe(), lo, hi);
          if (keep_from >= 0 && lo >= keep_from)
            fail($sformatf("overflow record %0d counts %s lost, which came after the queues had drained", o, e.describe()));
          foreach (nearby[n]) begin
            key = order_key(nearby[n].abs_time, REC_TRIGGER, nearby[n].word0[59:56]);
            if (nearby[n].pos < overflows[o].pos && hi >= 0 && key > order_key(hi, e.rtype, 0))
              fail($sformatf("overflow record %0d counts %s lost, of time %0d at most, behind %s", o, e.describe(), hi, nearby[n].describe()));
            if (nearby[n].pos > overflows[o].pos && lo >= 0 && key < order_key(lo, e.rtype, 0))
              fail($sformatf("overflow record %0d counts %s lost, of time %0d at least, ahead of %s", o, e.describe(), lo, nearby[n].describe()));
          end
        end
      end
    endfunction

    // Triggers that never reached the trace
    function void check_triggers_complete();
      foreach (triggers[t])
        if (triggers[t].matched == 0)
          fail($sformatf("trigger of kind %0d at time %0d missing from the trace", triggers[t].kind, triggers[t].time56));
    endfunction

    // Symbols expected in the trace, for the acceptance figure
    function void count_expected(int s_begin, int s_end);
      for (int i = s_begin; i < s_end; i++)
        if (slots[i].kind == SL_FIXED)
          expected_symbols += slots[i].rec.nsym;
    endfunction
  endclass

endpackage
