// Configuration packet decoder

module cfg_decoder (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,
  output logic        cfg_ready,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_data
);

  localparam logic [3:0] TargetNone = 4'hF;

  logic        ready;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        expect_header;
  logic        discard;
  logic [16:0] address;

  // Register the port, with ready forced low by the asserted reset itself
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
      word_last <= 1'b0;
    end else begin
      ready <= 1'b1;
      word_valid <= cfg_valid && cfg_ready;
      word <= cfg_data;
      word_last <= cfg_last;
    end
  end

  assign cfg_ready = ready && rst_n;

  // Take the header, then write data word k to the first address plus k. The
  // counter stops at 0x10000 instead of wrapping, and words from there on are ignored.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      discard <= 1'b0;
      address <= '0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_data <= '0;
    end else begin
      reg_write <= 1'b0;
      if (word_valid) begin
        expect_header <= word_last;
        if (expect_header) begin
          discard <= (word[31:28] == TargetNone);
          address <= {1'b0, word[15:0]};
        end else begin
          reg_write <= !discard && !address[16];
          reg_addr <= address[15:0];
          reg_data <= word;
          address <= address + {16'd0, !address[16]};
        end
      end
    end
  end

endmodule
