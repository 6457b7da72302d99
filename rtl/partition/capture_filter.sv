// Capture filter

module capture_filter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dl_start,
  input  logic [1:0]  dl_class,
  input  logic        dl_valid,
  input  logic        dl_end,
  input  logic        dl_event,
  output logic        capture_enable,
  output logic        keep_start,
  output logic        keep_valid,
  output logic        keep_end,
  output logic        keep_event
);

  localparam logic [15:0] CtrlAddress = 16'h0000;

  logic [4:0] ctrl;
  logic       packet_kept;
  logic       class_enabled;

  // CTRL register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else if (reg_write && (reg_addr == CtrlAddress)) begin
      ctrl <= reg_data[4:0];
    end
  end

  assign capture_enable = ctrl[0];

  // Decide once per packet at its ordered set
  always_comb begin
    case (dl_class)
      2'd1: class_enabled = ctrl[1];
      2'd2: class_enabled = ctrl[2];
      2'd3: class_enabled = ctrl[3];
      default: class_enabled = 1'b0;
    endcase
  end

  assign keep_start = dl_start && ctrl[0] && class_enabled;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet_kept <= 1'b0;
    end else if (dl_start) begin
      packet_kept <= keep_start;
    end else if (dl_end) begin
      packet_kept <= 1'b0;
    end
  end

  // Pass the rest of a kept packet, the end belonging to the earlier packet
  assign keep_valid = dl_valid && (dl_start ? keep_start : packet_kept);
  assign keep_end = dl_end && packet_kept;
  assign keep_event = dl_event && ctrl[0] && ctrl[4];

endmodule
