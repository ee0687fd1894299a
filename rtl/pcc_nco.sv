// Doppler phase phi0 + i r of each requested window sample, three cycles after the request.
module pcc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        window_begin,
  input  logic [31:0] doppler_rate,
  input  logic        request_valid,
  input  logic [8:0]  request_index,
  output logic [9:0]  phase
);

  // WINDOW PHASE AND RATE
  // Both reset to zero, so the first window after reset starts at phase 0.
  // The advance is 256 r, so only bits 31:8 of phi0 are kept. The gate is
  // also open while rst_n is low, so that the reset is taken from a clock
  // edge when rst_n has no falling edge, as at power-up.
  logic        window_clock;
  logic [23:0] start_phase;      // phi0[31:8] of the latched window
  logic [31:0] rate;             // r of the latched window
  logic [12:0] next_phase_low;   // phi0[19:8] + r[11:0] with its carry
  logic [23:0] next_phase;       // phi0[31:8] + r[23:0]

  // The next window's phase is added in two halves, one cycle apart, so that
  // window_begin only copies it. Both operands change only at window_begin,
  // once a block, so the sum is settled two cycles later.
  always_ff @(posedge clk) begin
    next_phase_low <= {1'b0, start_phase[11:0]} + {1'b0, rate[11:0]};
    next_phase <= {start_phase[23:12] + rate[23:12] + 12'(next_phase_low[12]), next_phase_low[11:0]};
  end

  pcc_clock_gate u_window_gate (
    .clock(clk),
    .enable(window_begin | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_phase <= '0;
      rate <= '0;
    end else begin
      start_phase <= next_phase;
      rate <= doppler_rate;
    end
  end

  // STAGE VALIDS
  logic sum_valid;
  logic phase_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      sum_valid <= request_valid;
      phase_valid <= sum_valid;
    end
  end

  // CARRY-SAVE SUM OF phi0 AND THE INDEX ROWS
  // Bit b of the index adds r << b. Ten rows are reduced to two by full
  // adders, and the carry-propagate addition waits for the next stage.
  localparam int ROWS = 10;
  localparam int LEVELS = 5;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  logic [31:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      tree[0][bit_index] = request_index[bit_index] ? (rate << bit_index) : '0;
    end
    tree[0][9] = {start_phase, 8'h00};

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                  | (tree[level][3*group] & tree[level][3*group+2])
                                  | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end
      for (int rest = 0; rest < rows_at(level) % 3; rest++) begin
        tree[level+1][2*(rows_at(level)/3)+rest] = tree[level][3*(rows_at(level)/3)+rest];
      end
    end
  end

  logic        sum_clock;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  pcc_clock_gate u_sum_gate (
    .clock(clk),
    .enable(request_valid),
    .scan_enable(scan_enable),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    partial_sum <= tree[LEVELS][0];
    partial_carry <= tree[LEVELS][1];
  end

  // PHASE
  logic        phase_clock;
  logic        hold_clock;
  logic [31:0] phase_word;
  logic [9:0]  phase_early;

  pcc_carry_select_add #(
    .WIDTH (32)
  ) u_phase_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (phase_word)
  );

  pcc_clock_gate u_phase_gate (
    .clock(clk),
    .enable(sum_valid),
    .scan_enable(scan_enable),
    .gated_clock(phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase_early <= phase_word[31:22];
  end

  // one more stage to meet the V read data
  pcc_clock_gate u_hold_gate (
    .clock(clk),
    .enable(phase_valid),
    .scan_enable(scan_enable),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    phase <= phase_early;
  end

endmodule
