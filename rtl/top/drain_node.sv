// Drain chain column node

module drain_node #(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Grants from the arbiter, index 0 upper and 1 lower partition
  input  logic [1:0]        grant,

  // Partition drain ports
  output logic [1:0]        drain_req,
  input  logic [1:0]        drain_row_done,
  input  logic [1:0]        drain_valid,
  input  logic [1:0][255:0] drain_data,
  output logic [1:0]        row_done,

  // Chain from the west neighbour and to the east
  input  logic              chain_in_valid,
  input  logic [2:0]        chain_in_source,
  input  logic [255:0]      chain_in_data,
  output logic              chain_out_valid,
  output logic [2:0]        chain_out_source,
  output logic [255:0]      chain_out_data
);

  // A grant for column c waits c cycles before its drain_req register. Every row is held
  // and sent east 7 cycles after drain_req, one cycle after the latest return, whatever the
  // partition's latency. The row of every grant so leaves the last node a fixed time after
  // the grant, each grant owns one slot of the chain, and no two rows ever meet in a node.
  localparam int REQUEST_STAGE = COLUMN;
  localparam int EMIT_STAGE = COLUMN + 7;

  logic [EMIT_STAGE:0][1:0] request_q;

  logic [1:0]     arrive_slot;
  logic [1:0]     emit_slot;
  logic           emitting;
  logic           hold_free;
  logic           hold_clk;
  logic           hold_valid_q;
  logic [255:0]   hold_data_q;
  logic [1:0]     row_done_q;
  logic           out_valid_q;
  logic [2:0]     out_source_q;
  logic [255:0]   out_data_q;

  // Delay grants and track each request until its row is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q[0] <= grant;
      for (int i = 1; i <= EMIT_STAGE; i++) begin
        request_q[i] <= request_q[i - 1];
      end
    end
  end

  assign drain_req = request_q[REQUEST_STAGE];

  // Requests whose rows may arrive now, and the one due to leave
  assign arrive_slot = request_q[REQUEST_STAGE + 3] | request_q[REQUEST_STAGE + 4] | request_q[REQUEST_STAGE + 5] | request_q[REQUEST_STAGE + 6];
  assign emit_slot = request_q[EMIT_STAGE];
  assign emitting = |emit_slot;

  // The arbiter leaves four cycles between requests to one column, so a row can arrive
  // only while the hold register is empty or sending the previous row east.
  assign hold_free = !hold_valid_q | emitting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= (hold_valid_q & !emitting) | |(arrive_slot & drain_valid);
    end
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_free & |arrive_slot),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= drain_data[arrive_slot[1]];
  end

  // Register row completions for the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done_q <= '0;
    end else begin
      row_done_q <= drain_row_done;
    end
  end

  assign row_done = row_done_q;

  // Pass the chain or insert the row due now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= chain_in_valid | (emitting & hold_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (emitting) begin
      out_source_q <= {emit_slot[1], COLUMN[1:0]};
      out_data_q <= hold_data_q;
    end else begin
      out_source_q <= chain_in_source;
      out_data_q <= chain_in_data;
    end
  end

  assign chain_out_valid = out_valid_q;
  assign chain_out_source = out_source_q;
  assign chain_out_data = out_data_q;

endmodule
