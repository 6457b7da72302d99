// Timestamp counter

module timestamp_counter (
  input  logic             clk,
  input  logic             rst_n,
  output logic [7:0][63:0] ts
);

  logic [63:0] count_q;

  // Count core cycles at the spine's centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 64'd1;
    end
  end

  // Copy to one register beside each partition. The copies are equal, so keep them
  // from being merged in synthesis.
  for (genvar n = 0; n < 8; n++) begin : g_copy
    logic [63:0] copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= count_q;
    end

    assign ts[n] = copy_q;
  end

endmodule
