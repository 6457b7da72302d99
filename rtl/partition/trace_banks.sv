// Trace banks

module trace_banks (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [63:0]  write_data,
  input  logic [3:0]   commit_words,
  output logic [10:0]  free_words,
  output logic         row_done,
  input  logic         read_request,
  input  logic [7:0]   read_row,
  input  logic         row_freed,
  output logic [255:0] read_data,
  output logic [3:0]   read_valid
);

  logic [9:0] write_count;
  logic [7:0] write_row;
  logic [1:0] write_bank;
  logic [7:0] held_row;
  logic [3:0] read_waiting;
  logic [3:0] bank_write;
  logic [3:0] bank_read;
  logic [3:0] read_due;

  assign write_row = write_count[9:2];
  assign write_bank = write_count[1:0];

  // Word n goes to bank n mod 4 at row n / 4
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_count <= '0;
      row_done <= 1'b0;
    end else begin
      row_done <= write_valid && (write_bank == 2'd3);
      if (write_valid) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  // Give a write priority and hold the read of that bank for the next cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && (write_bank == 2'(b));
      read_due[b] = read_request || read_waiting[b];
      bank_read[b] = read_due[b] && !bank_write[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_waiting <= '0;
      held_row <= '0;
    end else begin
      read_waiting <= read_due & bank_write;
      if (read_request) begin
        held_row <= read_row;
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? write_row : (read_request ? read_row : held_row)),
      .write_data (write_data),
      .read_data  (read_data[64*b +: 64]),
      .read_valid (read_valid[b])
    );
  end

  // Count the words not yet committed by the packer, freed a row at a time by the drain
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_words <= 11'd1024;
    end else begin
      free_words <= free_words - {7'd0, commit_words} + (row_freed ? 11'd4 : 11'd0);
    end
  end

endmodule
