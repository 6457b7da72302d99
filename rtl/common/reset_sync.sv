// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // Assert asynchronously, release through two flops
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_out <= meta;
    end
  end

endmodule
