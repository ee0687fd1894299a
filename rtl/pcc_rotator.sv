// Rotation of a complex sample by a phase of 1,024 steps a turn, with saturation.
module pcc_rotator (
  input  logic        clk,
  input  logic [31:0] sample_in,      // {I, Q}
  input  logic [9:0]  phase,
  output logic [31:0] sample_out
);

  logic [8:0]  cosine_index;
  logic [14:0] sine;
  logic [14:0] cosine;

  logic [31:0] stage1_sample;
  logic [15:0] stage1_cosine;         // magnitude of cs
  logic [15:0] stage1_sine;           // magnitude of sn
  logic        stage1_cosine_negative;
  logic        stage1_sine_negative;

  logic [32:0] real_sum_row;
  logic [32:0] real_carry_row;
  logic [32:0] imag_sum_row;
  logic [32:0] imag_carry_row;
  logic [32:0] real_sum;
  logic [32:0] imag_sum;
  logic [15:0] real_saturated;
  logic [15:0] imag_saturated;

  // STAGE 1: TABLE AND QUADRANT
  assign cosine_index = 9'd256 - {1'b0, phase[7:0]};

  pcc_sine_rom u_sine_table (
    .index ({1'b0, phase[7:0]}),
    .value (sine)
  );

  pcc_sine_rom u_cosine_table (
    .index (cosine_index),
    .value (cosine)
  );

  always_ff @(posedge clk) begin
    stage1_sample <= sample_in;
    stage1_cosine <= phase[8] ? {1'b0, sine} : {1'b0, cosine};
    stage1_sine <= phase[8] ? {1'b0, cosine} : {1'b0, sine};
    stage1_cosine_negative <= phase[9] ^ phase[8];
    stage1_sine_negative <= phase[9];
  end

  // STAGE 2: PRODUCTS
  // The table signs become negations of the Booth digits, and the rounding
  // half of rnd(v, 15) enters as the bias.
  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (33)
  ) u_real_product (
    .clk            (clk),
    .multiplicand_0 (stage1_sample[31:16]),
    .multiplier_0   (stage1_cosine),
    .negate_0       (stage1_cosine_negative),
    .multiplicand_1 (stage1_sample[15:0]),
    .multiplier_1   (stage1_sine),
    .negate_1       (~stage1_sine_negative),
    .bias           (33'd16384),
    .sum_row        (real_sum_row),
    .carry_row      (real_carry_row)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (33)
  ) u_imag_product (
    .clk            (clk),
    .multiplicand_0 (stage1_sample[31:16]),
    .multiplier_0   (stage1_sine),
    .negate_0       (stage1_sine_negative),
    .multiplicand_1 (stage1_sample[15:0]),
    .multiplier_1   (stage1_cosine),
    .negate_1       (stage1_cosine_negative),
    .bias           (33'd16384),
    .sum_row        (imag_sum_row),
    .carry_row      (imag_carry_row)
  );

  // STAGE 3: FINAL ADDITION AND SATURATION
  pcc_carry_select_add #(
    .WIDTH (33)
  ) u_real_add (
    .a        (real_sum_row),
    .b        (real_carry_row),
    .carry_in (1'b0),
    .sum      (real_sum)
  );

  pcc_carry_select_add #(
    .WIDTH (33)
  ) u_imag_add (
    .a        (imag_sum_row),
    .b        (imag_carry_row),
    .carry_in (1'b0),
    .sum      (imag_sum)
  );

  pcc_saturate #(
    .WIDTH (18)
  ) u_real_saturate (
    .value     (real_sum[32:15]),
    .saturated (real_saturated)
  );

  pcc_saturate #(
    .WIDTH (18)
  ) u_imag_saturate (
    .value     (imag_sum[32:15]),
    .saturated (imag_saturated)
  );

  always_ff @(posedge clk) begin
    sample_out <= {real_saturated, imag_saturated};
  end

endmodule
