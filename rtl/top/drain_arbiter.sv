// Drain arbiter and trace output

module drain_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              async_rst_n,
  input  logic              scan_en,

  // Partition drain ports
  output logic [7:0]        drain_req,
  input  logic [7:0]        drain_row_done,
  input  logic [7:0]        drain_valid,
  input  logic [7:0][255:0] drain_data,

  // Trace stream
  output logic              trace_valid,
  input  logic              trace_ready,
  output logic [255:0]      trace_data,
  output logic [2:0]        trace_source
);

  // A grant takes one credit. Its row leaves the last node's register 13 cycles after the
  // grant and can pass into the output stage in that same cycle, and the credit comes back
  // two cycles after that pass, so it can be granted again 15 cycles after the grant. 15
  // credits therefore keep one beat per cycle. The credits count only the buffer, which must
  // hold every one of them while the output stage is full. The output stage's own two
  // registers are guarded by its registered ready instead.
  localparam int CREDITS = 15;
  localparam int DEPTH = CREDITS;

  logic [7:0]       row_done;
  logic [7:0][8:0]  rows_q;
  logic [7:0]       has_rows_q;
  logic [7:0]       grant;
  logic [7:0]       grant_q;
  logic [1:0][3:0]  column_previous_q;
  logic [3:0]       column_recent;
  logic [7:0]       eligible;
  logic [7:0]       eligible_after;
  logic [7:0]       candidates;
  logic [7:0]       after_q;
  logic [7:0]       after_grant;
  logic             any_grant;
  logic [4:0]       credits_q;
  logic             credit_ok_q;
  logic             credit_return_q;

  logic [4:0]          chain_valid;
  logic [4:0][2:0]     chain_source;
  logic [4:0][255:0]   chain_data;

  logic                     beat_valid;
  logic [258:0]             beat;
  logic [DEPTH-1:0][258:0]  entry_read;
  logic [DEPTH-1:0]         write_slot_q;
  logic [DEPTH-1:0]         read_slot_q;
  logic [3:0]               fill_q;
  logic                     empty_q;
  logic [258:0]             buffer_head;
  logic [258:0]             head;
  logic                     head_valid;
  logic                     stage_ready;
  logic                     take;
  logic                     push;
  logic                     pop;
  logic                     fill_zero;
  logic                     skid_clk;
  logic                     skid_valid_q;
  logic [258:0]             skid_q;
  logic                     out_free;
  logic                     load_out;
  logic                     out_valid_q;
  logic [258:0]             out_q;

  // Keep a column out for three cycles after a grant, so that its node holds one row at a time
  assign column_recent = grant_q[3:0] | grant_q[7:4] | column_previous_q[0] | column_previous_q[1];
  assign eligible = has_rows_q & ~{column_recent, column_recent} & {8{credit_ok_q}};

  // Pick the first eligible partition after the one served last
  assign eligible_after = eligible & after_q;
  assign candidates = (|eligible_after) ? eligible_after : eligible;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      grant[i] = candidates[i] & !seen;
      seen = seen | candidates[i];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      after_grant[i] = seen;
      seen = seen | grant[i];
    end
  end

  assign any_grant = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      column_previous_q <= '0;
      after_q <= '0;
    end else begin
      grant_q <= grant;
      column_previous_q[0] <= grant_q[3:0] | grant_q[7:4];
      column_previous_q[1] <= column_previous_q[0];
      if (any_grant) begin
        after_q <= after_grant;
      end
    end
  end

  // Count complete rows not yet requested
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_q <= '0;
      has_rows_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (row_done[p] & !grant[p]) begin
          rows_q[p] <= rows_q[p] + 9'd1;
        end else if (!row_done[p] & grant[p]) begin
          rows_q[p] <= rows_q[p] - 9'd1;
        end
        has_rows_q[p] <= row_done[p] | (has_rows_q[p] & !(grant[p] & (rows_q[p] == 9'd1)));
      end
    end
  end

  // Count free places in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 5'(CREDITS);
      credit_ok_q <= 1'b1;
    end else begin
      if (credit_return_q & !any_grant) begin
        credits_q <= credits_q + 5'd1;
      end else if (!credit_return_q & any_grant) begin
        credits_q <= credits_q - 5'd1;
      end
      credit_ok_q <= credit_return_q | (credit_ok_q & !(any_grant & (credits_q == 5'd1)));
    end
  end

  // Chain of column nodes, west to east
  assign chain_valid[0] = 1'b0;
  assign chain_source[0] = '0;
  assign chain_data[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0] node_req;
    logic [1:0] node_row_done;

    drain_node #(
      .COLUMN (c)
    ) u_node (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .grant            ({grant_q[c + 4], grant_q[c]}),
      .drain_req        (node_req),
      .drain_row_done   ({drain_row_done[c + 4], drain_row_done[c]}),
      .drain_valid      ({drain_valid[c + 4], drain_valid[c]}),
      .drain_data       ({drain_data[c + 4], drain_data[c]}),
      .row_done         (node_row_done),
      .chain_in_valid   (chain_valid[c]),
      .chain_in_source  (chain_source[c]),
      .chain_in_data    (chain_data[c]),
      .chain_out_valid  (chain_valid[c + 1]),
      .chain_out_source (chain_source[c + 1]),
      .chain_out_data   (chain_data[c + 1])
    );

    assign drain_req[c] = node_req[0];
    assign drain_req[c + 4] = node_req[1];
    assign row_done[c] = node_row_done[0];
    assign row_done[c + 4] = node_row_done[1];
  end

  // Beats from the east end of the chain
  assign beat_valid = chain_valid[4];
  assign beat = {chain_source[4], chain_data[4]};

  // Write every arriving beat into the next free entry, even one that passes straight on to the
  // output stage, so that the entry enables need only beat_valid and the write slot.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [258:0] entry_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid & write_slot_q[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat;
    end

    assign entry_read[i] = {259{read_slot_q[i]}} & entry_q;
  end

  // Read the oldest entry
  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buffer_head = buffer_head | entry_read[i];
    end
  end

  assign head = empty_q ? beat : buffer_head;
  assign head_valid = beat_valid | !empty_q;

  // Hand the head to the output stage while its skid register is empty
  assign stage_ready = !skid_valid_q;
  assign take = head_valid & stage_ready;
  assign pop = stage_ready & !empty_q;
  assign push = beat_valid & !(stage_ready & empty_q);
  assign fill_zero = ((fill_q == 4'd0) & !push) | ((fill_q == 4'd1) & pop & !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
      fill_q <= '0;
      empty_q <= 1'b1;
      credit_return_q <= 1'b0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH - 2:0], write_slot_q[DEPTH - 1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH - 2:0], read_slot_q[DEPTH - 1]};
      end
      if (push & !pop) begin
        fill_q <= fill_q + 4'd1;
      end else if (!push & pop) begin
        fill_q <= fill_q - 4'd1;
      end
      empty_q <= fill_zero;
      credit_return_q <= take;
    end
  end

  // Output stage, a two-entry skid buffer. trace_ready reaches only the D side of its
  // registers, never a clock gate, and the pipeline above sees only skid_valid_q.
  assign out_free = !out_valid_q | trace_ready;
  assign load_out = out_free & (skid_valid_q | head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= !out_free | skid_valid_q | head_valid;
      skid_valid_q <= !out_free & (skid_valid_q | head_valid);
    end
  end

  // Write every beat taken into the skid register, even one that goes straight on to the
  // output register, so that the gate's enable stays clear of trace_ready.
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= head;
  end

  // Output register at the trace pins, a plain flop with its load on the D side
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_q <= skid_valid_q ? skid_q : head;
    end
  end

  assign trace_valid = out_valid_q & async_rst_n;
  assign trace_source = out_q[258:256];
  assign trace_data = out_q[255:0];

endmodule
