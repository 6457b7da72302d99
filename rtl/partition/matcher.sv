// Pattern matcher

module matcher #(
  parameter int INDEX = 0
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_data,
  input  logic [127:0] window,
  input  logic [1:0]   window_class,
  input  logic         window_first,
  output logic         flag
);

  localparam logic [11:0] BlockAddress = 12'h010 + 12'(INDEX);

  logic         block_write;
  logic         config_clk;
  logic [127:0] value;
  logic [127:0] mask;
  logic         anchor;
  logic [3:1]   class_enable;
  logic [3:0]   class_select;
  logic [7:0]   miss;
  logic         qualified;

  // Gate the configuration clock, open in reset so that the registers clear
  assign block_write = reg_write && (reg_addr[15:4] == BlockAddress);

  clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (block_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Select the register by offset alone, because the gate opens only for this block
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      value <= '0;
      mask <= '0;
      anchor <= 1'b0;
      class_enable <= '0;
    end else if (reg_write) begin
      for (int k = 0; k < 4; k++) begin
        if (reg_addr[3:0] == 4'(k)) begin
          value[32*k +: 32] <= reg_data;
        end
        if (reg_addr[3:0] == 4'(k + 4)) begin
          mask[32*k +: 32] <= reg_data;
        end
      end
      if (reg_addr[3:0] == 4'd8) begin
        anchor <= reg_data[0];
        class_enable <= reg_data[3:1];
      end
    end
  end

  // Compare 16-bit groups and qualify class and anchor
  assign class_select = {class_enable, 1'b0};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      miss <= '0;
      qualified <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        miss[g] <= |((window[16*g +: 16] ^ value[16*g +: 16]) & mask[16*g +: 16]);
      end
      qualified <= class_select[window_class] && (!anchor || window_first);
    end
  end

  // Combine the groups
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= qualified && !(|miss);
    end
  end

endmodule
