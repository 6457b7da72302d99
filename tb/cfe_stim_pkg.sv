// Traffic for the partition testbench

package cfe_stim_pkg;

  import cfe_model_pkg::*;

  class traffic;
    lane_tx     tx;
    pkt_builder pb;
    int         tag;
    bit         align4;

    function new(lane_tx t);
      tx = t;
      pb = new(t.rate);
      tag = 1;
      align4 = 0;
    endfunction

    function void set_rate(int r);
      pb.rate = r;
    endfunction

    function bit [10:0] next_lcw_value();
      tag++;
      return tag[10:0] ^ 11'h2A5;
    endfunction

    // Link command with optional faults: CRC-5 of either copy, copies unequal
    function sdw_q_t link_command(int fault);
      bit [15:0] lcw0;
      bit [15:0] lcw1;
      lcw0 = make_lcw(next_lcw_value());
      lcw1 = lcw0;
      case (fault)
        1: lcw0[12] = ~lcw0[12];
        2: lcw1[15] = ~lcw1[15];
        3: lcw1 = make_lcw(lcw0[10:0] ^ 11'h001);
        default: ;
      endcase
      return pb.link_command(lcw0, lcw1);
    endfunction

    // Header packet carrying the payload length in bytes 6 and 7
    function sdw_q_t header_packet(int length, int fault);
      bit [7:0] hdr[12];
      bit [15:0] lcw;
      tag++;
      foreach (hdr[i])
        hdr[i] = $urandom_range(255);
      hdr[6] = length[7:0];
      hdr[7] = length[15:8];
      hdr[8] = tag[7:0];
      hdr[9] = tag[15:8];
      lcw = make_lcw(next_lcw_value());
      if (fault == 2)
        lcw[11] = ~lcw[11];
      return pb.header_packet(hdr, lcw, fault == 1);
    endfunction

    function sdw_q_t payload(int length, bit bad_crc, bit edb);
      bit [7:0] b[$];
      tag++;
      for (int i = 0; i < length; i++)
        b.push_back($urandom_range(255));
      if (length >= 4) begin
        b[0] = tag[7:0];
        b[1] = tag[15:8];
        b[2] = 8'hD5;
        b[3] = 8'h5A;
      end
      return pb.data_payload(b, bad_crc, edb, (pb.rate == RATE_GEN1) ? $urandom_range(1) : 0);
    endfunction

    function void send(sdw_q_t q);
      tx.send(q);
    endfunction

    // Data packet: its header, then the payload
    function void data_packet(int length);
      send(header_packet(length, 0));
      send(payload(length, 0, 0));
    endfunction

    // Logical idle between packets, a whole block in Gen 2
    function void idle(int n);
      sdw_t q[$];
      for (int i = 0; i < n; i++)
        q.push_back(mk_data(32'h0));
      if (pb.rate == RATE_GEN2)
        while (q.size() % 4 != 0)
          q.push_back(mk_data(32'h0));
      if (q.size() > 0)
        q[0].sop = 1;
      send(q);
    endfunction

    // Mixed traffic, mostly headers and link commands with some payloads
    function void random_packet(int max_len);
      int len;
      case ($urandom_range(9))
        0, 1, 2: send(link_command(0));
        3, 4, 5: send(header_packet($urandom_range(1023), 0));
        default: begin
          len = $urandom_range(max_len);
          if (align4)
            len = len & ~3;
          data_packet(len);
        end
      endcase
    endfunction
  endclass

endpackage
