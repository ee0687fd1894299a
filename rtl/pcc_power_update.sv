// Smoothing of one bin power into the 16-bit float format of P.
module pcc_power_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic [31:0] power,           // |X'|**2 plus the rounding half of the scale shift
  input  logic [15:0] previous,        // P, sampled with in_valid
  input  logic [5:0]  scale_shift,     // 24 - 2 eX, stable over the pass
  input  logic [3:0]  smooth,          // stable over the pass
  output logic [15:0] updated          // eight cycles after in_valid
);

  // Each stage has at most one carry chain of about 22 bits: the 44-bit
  // difference and the 43-bit fall are each split at bit 22 over two stages.
  logic [6:0]         valid;

  logic [31:0]        stage1_power;
  logic [15:0]        stage1_previous;

  logic [42:0]        scaled_power;
  logic [41:0]        previous_value;
  logic [42:0]        stage2_power;    // v
  logic [41:0]        stage2_value;    // vP

  logic [22:0]        difference_low;
  logic [42:0]        stage3_power;
  logic [41:0]        stage3_value;
  logic [21:0]        stage3_low;
  logic               stage3_carry;

  logic [21:0]        difference_high;
  logic signed [43:0] stage4_difference;
  logic [42:0]        stage4_power;
  logic [41:0]        stage4_value;

  logic [42:0]        decay_bits;      // the last bit shifted out ends in bit 0
  logic               grows;
  logic [42:0]        stage5_decay_bits;
  logic               stage5_grows;
  logic [42:0]        stage5_power;
  logic [41:0]        stage5_value;

  logic [22:0]        lowered_low;
  logic [19:0]        stage6_decay;    // bits 41:22
  logic [21:0]        stage6_low;
  logic               stage6_carry;
  logic               stage6_grows;
  logic [42:0]        stage6_power;
  logic [19:0]        stage6_value;    // vP bits 41:22

  logic [20:0]        lowered_high;
  logic [42:0]        stage7_value;    // vN

  logic [4:0]         exponent;
  logic [46:0]        extended;        // two zero bits on top for the last window
  logic [16:0]        pair_set;        // bit pair e+5 above the mantissa holds a one
  logic [16:0]        pair_above;      // a higher pair holds a one
  logic [16:0]        exponent_select; // one-hot exponent
  logic [13:0]        window;
  logic [12:0]        mantissa;
  logic [15:0]        encoded;

  logic [7:0]         stage_enable;
  logic [8:1]         stage_clock;

  // VALID AND SHIFT SELECTS
  // Both shift amounts are decoded into one-hot selects a cycle after they
  // change, which turns each shifter into a single AND-OR level.
  logic [12:0]        scale_select;    // scale_shift / 2
  logic [15:0]        smooth_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      scale_select <= 13'd1;
      smooth_select <= 16'd1;
    end else begin
      valid <= {valid[5:0], in_valid};
      for (int i = 0; i < 13; i++) begin
        scale_select[i] <= (scale_shift == 6'(2 * i));
      end
      for (int i = 0; i < 16; i++) begin
        smooth_select[i] <= (smooth == 4'(i));
      end
    end
  end

  // STAGE CLOCKS
  assign stage_enable = {valid, in_valid};

  for (genvar stage = 1; stage <= 8; stage++) begin : g_stage_gate
    pcc_clock_gate u_gate (
      .clock       (clk),
      .enable      (stage_enable[stage-1]),
      .scan_enable (scan_enable),
      .gated_clock (stage_clock[stage])
    );
  end

  // STAGE 1: INPUT REGISTERS
  always_ff @(posedge stage_clock[1]) begin
    stage1_power <= power;
    stage1_previous <= previous;
  end

  // STAGE 2: SCALE TO THE FIXED SCALE OF P AND DECODE P
  // v = rnd(pw << 2 eX, 13). The rounding half came in with the power, so
  // one right shift of pw << 11 covers both directions.
  always_comb begin
    scaled_power = '0;
    for (int i = 0; i < 13; i++) begin
      scaled_power = scaled_power | (({stage1_power, 11'd0} >> (2 * i)) & {43{scale_select[i]}});
    end
  end

  assign previous_value = 42'(stage1_previous[11:0]) << (2 * stage1_previous[15:12]);

  always_ff @(posedge stage_clock[2]) begin
    stage2_power <= scaled_power;
    stage2_value <= previous_value;
  end

  // STAGE 3: LOW HALF OF vP - v
  pcc_carry_select_add #(
    .WIDTH (23)
  ) u_difference_low_add (
    .a        ({1'b0, stage2_value[21:0]}),
    .b        ({1'b0, ~stage2_power[21:0]}),
    .carry_in (1'b1),
    .sum      (difference_low)
  );

  always_ff @(posedge stage_clock[3]) begin
    stage3_power <= stage2_power;
    stage3_value <= stage2_value;
    stage3_low <= difference_low[21:0];
    stage3_carry <= difference_low[22];
  end

  // STAGE 4: HIGH HALF OF vP - v
  pcc_carry_select_add #(
    .WIDTH (22)
  ) u_difference_high_add (
    .a        ({2'b00, stage3_value[41:22]}),
    .b        ({1'b1, ~stage3_power[42:22]}),
    .carry_in (stage3_carry),
    .sum      (difference_high)
  );

  always_ff @(posedge stage_clock[4]) begin
    stage4_difference <= $signed({difference_high, stage3_low});
    stage4_power <= stage3_power;
    stage4_value <= stage3_value;
  end

  // STAGE 5: SHIFT BY SMOOTH
  // The power rises at once when v >= vP. Otherwise the difference is
  // positive, below 2**42, and rnd(vP - v, SMOOTH) is its shift plus the
  // last bit shifted out.
  assign grows = stage4_difference[43] | (stage4_difference == 44'sd0);

  always_comb begin
    decay_bits = '0;
    for (int i = 0; i < 16; i++) begin
      decay_bits = decay_bits | (({stage4_difference[41:0], 1'b0} >> i) & {43{smooth_select[i]}});
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    stage5_decay_bits <= decay_bits;
    stage5_grows <= grows;
    stage5_power <= stage4_power;
    stage5_value <= stage4_value;
  end

  // STAGE 6: LOW HALF OF THE FALL
  // vP - (decay + round) is formed as vP + ~decay + ~round.
  pcc_carry_select_add #(
    .WIDTH (23)
  ) u_lowered_low_add (
    .a        ({1'b0, stage5_value[21:0]}),
    .b        ({1'b0, ~stage5_decay_bits[22:1]}),
    .carry_in (~stage5_decay_bits[0]),
    .sum      (lowered_low)
  );

  always_ff @(posedge stage_clock[6]) begin
    stage6_decay <= stage5_decay_bits[42:23];
    stage6_low <= lowered_low[21:0];
    stage6_carry <= lowered_low[22];
    stage6_grows <= stage5_grows;
    stage6_power <= stage5_power;
    stage6_value <= stage5_value[41:22];
  end

  // STAGE 7: HIGH HALF OF THE FALL, RISE OR FALL
  pcc_carry_select_add #(
    .WIDTH (21)
  ) u_lowered_high_add (
    .a        ({1'b0, stage6_value}),
    .b        ({1'b1, ~stage6_decay}),
    .carry_in (stage6_carry),
    .sum      (lowered_high)
  );

  always_ff @(posedge stage_clock[7]) begin
    stage7_value <= stage6_grows ? stage6_power : {lowered_high, stage6_low};
  end

  // STAGE 8: ENCODE
  // The exponent is the highest bit pair above the mantissa that holds a one.
  // It is kept one-hot for the window select. Rounding can carry the mantissa
  // to 4096, which moves to the next exponent.
  assign extended = {3'b000, stage7_value, 1'b0};

  always_comb begin
    pair_set[0] = 1'b1;
    for (int pair = 1; pair <= 16; pair++) begin
      pair_set[pair] = extended[2*pair+11] | extended[2*pair+12];
    end
    for (int pair = 0; pair <= 16; pair++) begin
      pair_above[pair] = |(pair_set >> (pair + 1));
    end
    exponent_select = pair_set & ~pair_above;
    exponent = 5'd0;
    window = '0;
    for (int pair = 0; pair <= 16; pair++) begin
      exponent = exponent | (5'(pair) & {5{exponent_select[pair]}});
      window = window | (extended[2*pair +: 14] & {14{exponent_select[pair]}});
    end
  end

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

  always_ff @(posedge stage_clock[8]) begin
    updated <= encoded;
  end

endmodule
