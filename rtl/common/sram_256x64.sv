// SRAM bank wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending;
  logic [63:0] macro_data;

  // Register the macro inputs beside its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Capture the macro output only in the cycle after a read, because it is undefined otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= enable_q && !write_q;
      read_valid <= read_pending;
      if (read_pending) begin
        read_data <= macro_data;
      end
    end
  end

endmodule
