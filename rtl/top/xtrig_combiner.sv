// Global trigger combiner

module xtrig_combiner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] trig_out,
  input  logic [7:0] mask,
  output logic       trig_in,
  output logic       xtrig_out
);

  logic trigger_q;
  logic xtrig_q;

  // Combine the enabled partitions at the spine's centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= |(trig_out & mask);
    end
  end

  // Every partition registers trig_in at its own pin, so no register stands between.
  assign trig_in = trigger_q;

  // Repeat the trigger beside the east-edge port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtrig_q <= 1'b0;
    end else begin
      xtrig_q <= trigger_q;
    end
  end

  assign xtrig_out = xtrig_q;

endmodule
