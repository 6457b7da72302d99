// Trigger sequencer

module sequencer #(
  parameter int MATCHERS = 8
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_data,
  input  logic                eval_valid,
  input  logic [MATCHERS-1:0] match_flags,
  output logic                fire
);

  localparam logic [15:0] RuleBase = 16'h0020;
  localparam logic [15:0] ControlAddress = 16'h0030;

  logic [28:0] rule [16];
  logic        enable;
  logic [2:0]  state;

  logic        rule_write;
  logic        control_write;
  logic [3:0]  counter_flag;
  logic [3:0]  counter_flag_after_clear;
  logic [15:0] flags;
  logic [15:0] flags_after_clear;
  logic [15:0] holds;
  logic [1:0]  holds_after_clear;
  logic [28:0] rule_first;
  logic [28:0] rule_second;
  logic        hold_first;
  logic        hold_second;
  logic        step;
  logic        take_first;
  logic        take_second;
  logic [2:0]  state_next;
  logic        fire_next;
  logic [1:0]  action [4];

  // Decode register writes
  assign rule_write = reg_write && (reg_addr[15:4] == RuleBase[15:4]);
  assign control_write = reg_write && (reg_addr == ControlAddress);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        rule[i] <= '0;
      end
    end else if (rule_write) begin
      rule[reg_addr[3:0]] <= reg_data[28:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= reg_data[0];
    end
  end

  // Assemble the flag vector, also as it stands right after a clear
  always_comb begin
    flags = '0;
    flags[MATCHERS-1:0] = match_flags;
    flags[15:12] = counter_flag;
    flags_after_clear = flags;
    flags_after_clear[15:12] = counter_flag_after_clear;
  end

  // Evaluate every rule of every state in parallel
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      holds[i] = rule[i][16] ? |(flags & rule[i][15:0]) : &(flags | ~rule[i][15:0]);
    end
    for (int i = 0; i < 2; i++) begin
      holds_after_clear[i] = rule[i][16] ? |(flags_after_clear & rule[i][15:0]) : &(flags_after_clear | ~rule[i][15:0]);
    end
  end

  // Select the rules of the current state, or of state 0 on a control write
  always_comb begin
    if (control_write) begin
      rule_first = rule[0];
      rule_second = rule[1];
      hold_first = holds_after_clear[0];
      hold_second = holds_after_clear[1];
      step = eval_valid && reg_data[0];
    end else begin
      rule_first = rule[{state, 1'b0}];
      rule_second = rule[{state, 1'b1}];
      hold_first = holds[{state, 1'b0}];
      hold_second = holds[{state, 1'b1}];
      step = eval_valid && enable;
    end
  end

  // Apply the first rule that holds
  assign take_first = step && hold_first;
  assign take_second = step && !hold_first && hold_second;

  always_comb begin
    if (take_first) begin
      state_next = rule_first[19:17];
    end else if (take_second) begin
      state_next = rule_second[19:17];
    end else if (control_write) begin
      state_next = 3'd0;
    end else begin
      state_next = state;
    end
  end

  assign fire_next = (take_first && rule_first[20]) || (take_second && rule_second[20]);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (take_first) begin
        action[c] = rule_first[22+2*c -: 2];
      end else if (take_second) begin
        action[c] = rule_second[22+2*c -: 2];
      end else begin
        action[c] = 2'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= 3'd0;
      fire <= 1'b0;
    end else begin
      state <= state_next;
      fire <= fire_next;
    end
  end

  // Counters
  for (genvar c = 0; c < 4; c++) begin : g_counter
    event_counter #(
      .INDEX (c)
    ) u_counter (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_data         (reg_data),
      .clear            (control_write),
      .action           (action[c]),
      .flag             (counter_flag[c]),
      .flag_after_clear (counter_flag_after_clear[c])
    );
  end

endmodule
