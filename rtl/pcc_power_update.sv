// Smoothing of one bin power into the 16-bit float format of P.
module pcc_power_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic [31:0] power,           // |X'|**2 plus the rounding half of the scale shift
  input  logic [15:0] previous,        // P, sampled with in_valid
  input  logic [5:0]  scale_shift,     // 24 - 2 eX
  input  logic [3:0]  smooth,
  output logic [15:0] updated          // six cycles after in_valid
);

  logic [4:0]         valid;

  logic [31:0]        stage1_power;
  logic [15:0]        stage1_previous;

  logic [42:0]        scaled_power;
  logic [41:0]        previous_value;
  logic [22:0]        difference_low;
  logic [42:0]        stage2_power;    // v
  logic [41:0]        stage2_value;    // vP
  logic [21:0]        stage2_low;
  logic               stage2_carry;

  logic [21:0]        difference_high;
  logic signed [43:0] stage3_difference;
  logic [42:0]        stage3_power;
  logic [41:0]        stage3_value;

  logic [42:0]        decay_bits;      // the last bit shifted out ends in bit 0
  logic               grows;
  logic [22:0]        lowered_low;
  logic [19:0]        stage4_decay;    // bits 41:22
  logic [21:0]        stage4_low;
  logic               stage4_carry;
  logic               stage4_grows;
  logic [42:0]        stage4_power;
  logic [19:0]        stage4_value;    // vP bits 41:22

  logic [20:0]        lowered_high;
  logic [42:0]        stage5_value;    // vN

  logic [4:0]         exponent;
  logic [44:0]        extended;
  logic [13:0]        window;
  logic [12:0]        mantissa;
  logic [15:0]        encoded;

  logic               stage1_clock;
  logic               stage2_clock;
  logic               stage3_clock;
  logic               stage4_clock;
  logic               stage5_clock;
  logic               stage6_clock;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // STAGE 1: INPUT REGISTERS
  pcc_clock_gate u_stage1_gate (
    .clock       (clk),
    .enable      (in_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_power <= power;
    stage1_previous <= previous;
  end

  // STAGE 2: SCALE TO THE FIXED SCALE OF P, DECODE P, LOW HALF OF vP - v
  // v = rnd(pw << 2 eX, 13). The rounding half came in with the power, so
  // one right shift of pw << 11 covers both directions. The 44-bit
  // subtraction is split at bit 22 over this stage and the next.
  assign scaled_power = {stage1_power, 11'd0} >> scale_shift;
  assign previous_value = 42'(stage1_previous[11:0]) << (2 * stage1_previous[15:12]);
  pcc_carry_select_add #(
    .WIDTH (23)
  ) u_difference_low_add (
    .a        ({1'b0, previous_value[21:0]}),
    .b        ({1'b0, ~scaled_power[21:0]}),
    .carry_in (1'b1),
    .sum      (difference_low)
  );

  pcc_clock_gate u_stage2_gate (
    .clock       (clk),
    .enable      (valid[0]),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_power <= scaled_power;
    stage2_value <= previous_value;
    stage2_low <= difference_low[21:0];
    stage2_carry <= difference_low[22];
  end

  // STAGE 3: HIGH HALF OF vP - v
  pcc_carry_select_add #(
    .WIDTH (22)
  ) u_difference_high_add (
    .a        ({2'b00, stage2_value[41:22]}),
    .b        ({1'b1, ~stage2_power[42:22]}),
    .carry_in (stage2_carry),
    .sum      (difference_high)
  );

  pcc_clock_gate u_stage3_gate (
    .clock       (clk),
    .enable      (valid[1]),
    .scan_enable (scan_enable),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_difference <= $signed({difference_high, stage2_low});
    stage3_power <= stage2_power;
    stage3_value <= stage2_value;
  end

  // STAGE 4: SHIFT BY SMOOTH, LOW HALF OF THE FALL
  // The power rises at once when v >= vP. Otherwise the difference is
  // positive, below 2**42, and rnd(vP - v, SMOOTH) is its shift plus the
  // last bit shifted out. vP - (decay + round) is formed as
  // vP + ~decay + ~round, split at bit 22 like the difference.
  assign grows = stage3_difference[43] | (stage3_difference == 44'sd0);
  assign decay_bits = {stage3_difference[41:0], 1'b0} >> smooth;
  pcc_carry_select_add #(
    .WIDTH (23)
  ) u_lowered_low_add (
    .a        ({1'b0, stage3_value[21:0]}),
    .b        ({1'b0, ~decay_bits[22:1]}),
    .carry_in (~decay_bits[0]),
    .sum      (lowered_low)
  );

  pcc_clock_gate u_stage4_gate (
    .clock       (clk),
    .enable      (valid[2]),
    .scan_enable (scan_enable),
    .gated_clock (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_decay <= decay_bits[42:23];
    stage4_low <= lowered_low[21:0];
    stage4_carry <= lowered_low[22];
    stage4_grows <= grows;
    stage4_power <= stage3_power;
    stage4_value <= stage3_value[41:22];
  end

  // STAGE 5: RISE OR FALL
  pcc_carry_select_add #(
    .WIDTH (21)
  ) u_lowered_high_add (
    .a        ({1'b0, stage4_value}),
    .b        ({1'b1, ~stage4_decay}),
    .carry_in (stage4_carry),
    .sum      (lowered_high)
  );

  pcc_clock_gate u_stage5_gate (
    .clock       (clk),
    .enable      (valid[3]),
    .scan_enable (scan_enable),
    .gated_clock (stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_value <= stage4_grows ? stage4_power : {lowered_high, stage4_low};
  end

  // STAGE 6: ENCODE
  // The exponent is the highest bit pair above the mantissa that holds a one.
  // Rounding can carry the mantissa to 4096, which moves to the next exponent.
  assign extended = {1'b0, stage5_value, 1'b0};

  always_comb begin
    exponent = 5'd0;
    for (int pair = 1; pair <= 16; pair++) begin
      if (extended[2*pair+11] | extended[2*pair+12]) begin
        exponent = 5'(pair);
      end
    end
  end

  assign window = 14'(extended >> (2 * exponent));
  assign mantissa = 13'(window[13:1]) + 13'(window[0]);

  always_comb begin
    if (exponent == 5'd16 || (exponent == 5'd15 && mantissa[12])) begin
      encoded = 16'hFFFF;
    end else if (mantissa[12]) begin
      encoded = {4'(exponent + 5'd1), 12'd1024};
    end else begin
      encoded = {exponent[3:0], mantissa[11:0]};
    end
  end

  pcc_clock_gate u_stage6_gate (
    .clock       (clk),
    .enable      (valid[4]),
    .scan_enable (scan_enable),
    .gated_clock (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    updated <= encoded;
  end

endmodule
