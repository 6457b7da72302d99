// Header window

module header_window (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         dl_valid,
  input  logic [31:0]  dl_data,
  input  logic [1:0]   dl_class,
  input  logic         dl_first,
  output logic [127:0] window,
  output logic [1:0]   window_class,
  output logic         window_first,
  output logic         eval_valid
);

  logic [1:0] slot_class [4];
  logic [3:0] slot_first;
  logic       shifted;
  logic       compared;

  // Shift in each content dword, oldest in bytes 0 to 3
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window <= '0;
      slot_first <= '0;
      for (int i = 0; i < 4; i++) begin
        slot_class[i] <= 2'd0;
      end
    end else if (dl_valid) begin
      window <= {dl_data, window[127:32]};
      slot_first <= {dl_first, slot_first[3:1]};
      for (int i = 0; i < 3; i++) begin
        slot_class[i] <= slot_class[i+1];
      end
      slot_class[3] <= dl_class;
    end
  end

  assign window_class = slot_class[0];
  assign window_first = slot_first[0];

  // Track each shift through the two matcher stages
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shifted <= 1'b0;
      compared <= 1'b0;
      eval_valid <= 1'b0;
    end else begin
      shifted <= dl_valid;
      compared <= shifted;
      eval_valid <= compared;
    end
  end

endmodule
