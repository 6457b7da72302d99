// 8b/10b code group decoder

module decode_8b10b (
  input  logic [9:0] code,
  output logic [7:0] data,
  output logic       k,
  output logic       err
);

  // Sub-blocks in transmission order, bit a leftmost
  logic [5:0] six;
  logic [3:0] four;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // Decode the 6b sub-block and the disparity it leaves
  logic [4:0] x;
  logic       six_valid;
  logic       six_k28;
  logic       six_k28_plus;
  logic [2:0] six_ones;
  logic       after_minus;
  logic       after_plus;

  always_comb begin
    x = 5'd0;
    six_valid = 1'b1;
    six_k28 = 1'b0;
    six_k28_plus = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111: begin
        x = 5'd28;
        six_k28 = 1'b1;
      end
      6'b110000: begin
        x = 5'd28;
        six_k28 = 1'b1;
        six_k28_plus = 1'b1;
      end
      default: six_valid = 1'b0;
    endcase
  end

  // Neutral D.07 keeps its own column, every other neutral group fits both
  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign after_plus = (six_ones == 3'd4) || ((six_ones == 3'd3) && (six != 6'b111000));
  assign after_minus = (six_ones == 3'd2) || ((six_ones == 3'd3) && (six != 6'b000111));

  // Decode the 4b sub-block, inverted after K28 in the positive column
  logic [3:0] four_used;
  logic [2:0] y;
  logic       four_minus;
  logic       four_plus;
  logic       primary7;
  logic       alternate7;

  assign four_used = six_k28_plus ? ~four : four;

  always_comb begin
    y = 3'd0;
    four_minus = 1'b0;
    four_plus = 1'b0;
    primary7 = 1'b0;
    alternate7 = 1'b0;
    case (four_used)
      4'b1011: begin
        y = 3'd0;
        four_minus = 1'b1;
      end
      4'b0100: begin
        y = 3'd0;
        four_plus = 1'b1;
      end
      4'b1001: begin
        y = 3'd1;
        four_minus = 1'b1;
        four_plus = 1'b1;
      end
      4'b0101: begin
        y = 3'd2;
        four_minus = 1'b1;
        four_plus = 1'b1;
      end
      4'b1100: begin
        y = 3'd3;
        four_minus = 1'b1;
      end
      4'b0011: begin
        y = 3'd3;
        four_plus = 1'b1;
      end
      4'b1101: begin
        y = 3'd4;
        four_minus = 1'b1;
      end
      4'b0010: begin
        y = 3'd4;
        four_plus = 1'b1;
      end
      4'b1010: begin
        y = 3'd5;
        four_minus = 1'b1;
        four_plus = 1'b1;
      end
      4'b0110: begin
        y = 3'd6;
        four_minus = 1'b1;
        four_plus = 1'b1;
      end
      4'b1110: begin
        y = 3'd7;
        four_minus = 1'b1;
        primary7 = 1'b1;
      end
      4'b0001: begin
        y = 3'd7;
        four_plus = 1'b1;
        primary7 = 1'b1;
      end
      4'b0111: begin
        y = 3'd7;
        four_minus = 1'b1;
        alternate7 = 1'b1;
      end
      4'b1000: begin
        y = 3'd7;
        four_plus = 1'b1;
        alternate7 = 1'b1;
      end
      default: y = 3'd0;
    endcase
  end

  // Check the pair against the primary and alternate D.x.7 rules
  logic alternate_minus;
  logic alternate_plus;
  logic k_x7;
  logic minus_ok;
  logic plus_ok;
  logic data_ok;
  logic k28_ok;

  assign alternate_minus = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
  assign alternate_plus = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
  assign k_x7 = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);

  assign minus_ok = after_minus && four_minus
                    && !(primary7 && alternate_minus)
                    && !(alternate7 && !alternate_minus && !k_x7);
  assign plus_ok = after_plus && four_plus
                   && !(primary7 && alternate_plus)
                   && !(alternate7 && !alternate_plus && !k_x7);
  assign data_ok = !six_k28 && (minus_ok || plus_ok);
  assign k28_ok = six_k28 && four_plus && !primary7;

  assign data = {y, x};
  assign k = six_k28 || (alternate7 && k_x7 && !six_k28);
  assign err = !six_valid || !(data_ok || k28_ok);

endmodule
