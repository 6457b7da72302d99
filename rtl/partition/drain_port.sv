// Drain port

module drain_port (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         drain_req,
  output logic         drain_row_done,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  input  logic         row_done,
  output logic         read_request,
  output logic [7:0]   read_row,
  input  logic [255:0] read_data,
  input  logic [3:0]   read_valid,
  output logic         row_freed
);

  logic       request_q;
  logic [3:0] banks_read;
  logic [3:0] banks_now;
  logic       row_ready;

  // Pin registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      drain_row_done <= 1'b0;
    end else begin
      request_q <= drain_req;
      drain_row_done <= row_done;
    end
  end

  // Read rows in order
  assign read_request = request_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_row <= '0;
    end else if (request_q) begin
      read_row <= read_row + 8'd1;
    end
  end

  // Send the row once all four banks have returned their word
  assign banks_now = banks_read | read_valid;
  assign row_ready = (banks_now == 4'hF);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      banks_read <= '0;
      drain_valid <= 1'b0;
      drain_data <= '0;
      row_freed <= 1'b0;
    end else begin
      banks_read <= row_ready ? 4'h0 : banks_now;
      drain_valid <= row_ready;
      row_freed <= row_ready;
      if (row_ready) begin
        drain_data <= read_data;
      end
    end
  end

endmodule
