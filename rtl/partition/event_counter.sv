// Event counter

module event_counter #(
  parameter int INDEX = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_data,
  input  logic        clear,
  input  logic [1:0]  action,
  output logic        flag,
  output logic        flag_after_clear
);

  localparam logic [15:0] LimitAddress = 16'h0010 + 16'(INDEX);
  localparam logic [1:0]  ActionIncrement = 2'd1;
  localparam logic [1:0]  ActionClear = 2'd2;

  logic [31:0] count;
  logic [31:0] limit;
  logic [31:0] limit_minus_one;
  logic        limit_zero;
  logic        limit_at_most_one;
  logic        limit_write;
  logic [31:0] count_increment;
  logic        count_at_limit;
  logic        increment_at_limit;
  logic [31:0] count_next;
  logic        flag_next;

  assign limit_write = reg_write && (reg_addr == LimitAddress);

  // Keep the limit with its decrement and small-value tests precomputed
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      limit <= '0;
      limit_minus_one <= '1;
      limit_zero <= 1'b1;
      limit_at_most_one <= 1'b1;
    end else if (limit_write) begin
      limit <= reg_data;
      limit_minus_one <= reg_data - 32'd1;
      limit_zero <= (reg_data == 32'd0);
      limit_at_most_one <= (reg_data[31:1] == 31'd0);
    end
  end

  // Compute the saturating increment and both compares from registers only
  assign count_increment = (&count) ? count : count + 32'd1;
  assign count_at_limit = (count >= limit);
  assign increment_at_limit = limit_zero || (count >= limit_minus_one);

  // Select the next count and flag by the action taken
  always_comb begin
    case (action)
      ActionIncrement: begin
        count_next = clear ? 32'd1 : count_increment;
        flag_next = clear ? limit_at_most_one : increment_at_limit;
      end
      ActionClear: begin
        count_next = '0;
        flag_next = limit_zero;
      end
      default: begin
        count_next = clear ? 32'd0 : count;
        flag_next = clear ? limit_zero : count_at_limit;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      flag <= 1'b1;
    end else begin
      count <= count_next;
      flag <= flag_next;
    end
  end

  assign flag_after_clear = limit_zero;

endmodule
