// Readback bus stages

module readback_stage (
  input  logic         core_clk,
  input  logic [255:0] rb_in,
  input  logic         rb_in_valid,
  output logic [255:0] rb_out,
  output logic         rb_out_valid
);

  logic [255:0] west_data;
  logic         west_valid;

  // No reset, so that a core reset never drops a beat passing on the chip's bus
  always_ff @(posedge core_clk) begin
    west_data <= rb_in;
    west_valid <= rb_in_valid;
  end

  always_ff @(posedge core_clk) begin
    rb_out <= west_data;
    rb_out_valid <= west_valid;
  end

endmodule
