// Radix-2 butterfly of the transform engine, shared by decimation in frequency and in time.
module pcc_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               flush,            // drop every butterfly in flight
  input  logic               inverse,          // held for the whole transform
  input  logic               valid_in,
  input  logic signed [19:0] a_re,
  input  logic signed [19:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,
  input  logic [7:0]         sine_index,       // quarter-wave table index of s[j]
  input  logic [7:0]         cosine_index,     // quarter-wave table index of |c[j]|
  input  logic               cosine_negative,
  output logic               valid_out,
  output logic signed [19:0] out0_re,
  output logic signed [19:0] out0_im,
  output logic signed [19:0] out1_re,
  output logic signed [19:0] out1_im
);

  // VALID PIPELINE
  logic valid_operand;
  logic valid_product;
  logic valid_sum;
  logic valid_post;
  logic valid_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      valid_post <= 1'b0;
      valid_result <= 1'b0;
    end else begin
      valid_operand <= valid_in & ~flush;
      valid_product <= valid_operand & ~flush;
      valid_sum <= valid_product & ~flush;
      valid_post <= valid_sum & ~flush;
      valid_result <= valid_post & ~flush;
    end
  end

  assign valid_out = valid_result;

  // INPUT STAGE
  logic               clock_input;
  logic signed [19:0] input_a_re;
  logic signed [19:0] input_a_im;
  logic signed [19:0] input_b_re;
  logic signed [19:0] input_b_im;
  logic [7:0]         input_sine_index;
  logic [7:0]         input_cosine_index;
  logic               input_cosine_negative;

  pcc_clock_gate u_gate_input (
    .clock(clk),
    .enable(valid_in),
    .scan_enable(scan_enable),
    .gated_clock(clock_input));

  always_ff @(posedge clock_input) begin
    input_a_re <= a_re;
    input_a_im <= a_im;
    input_b_re <= b_re;
    input_b_im <= b_im;
    input_sine_index <= sine_index;
    input_cosine_index <= cosine_index;
    input_cosine_negative <= cosine_negative;
  end

  // PRE-ADD
  // The sums of a pass fit 20 bits: three stages grow a 16-bit part to at most 8 sqrt(2) 2**15.
  // The 20-bit adders are written as carry-select adders, because the technology mapping
  // rebuilds a plain adder of this width as a ripple chain of about 13 ns.
  function automatic logic [19:0] add_select(input logic [19:0] x, input logic [19:0] y, input logic subtract);
    logic [19:0] addend;
    logic [10:0] low;
    logic [9:0]  high_without_carry;
    logic [9:0]  high_with_carry;
    addend = y ^ {20{subtract}};
    low = {1'b0, x[9:0]} + {1'b0, addend[9:0]} + 11'(subtract);
    high_without_carry = x[19:10] + addend[19:10];
    high_with_carry = x[19:10] + addend[19:10] + 10'd1;
    add_select = {low[10] ? high_with_carry : high_without_carry, low[9:0]};
  endfunction

  logic signed [19:0] pass_re;
  logic signed [19:0] pass_im;
  logic signed [19:0] multiplicand_re;
  logic signed [19:0] multiplicand_im;

  assign pass_re = inverse ? input_a_re : add_select(input_a_re, input_b_re, 1'b0);
  assign pass_im = inverse ? input_a_im : add_select(input_a_im, input_b_im, 1'b0);
  assign multiplicand_re = inverse ? input_b_re : add_select(input_a_re, input_b_re, 1'b1);
  assign multiplicand_im = inverse ? input_b_im : add_select(input_a_im, input_b_im, 1'b1);

  // TWIDDLE
  logic [14:0]        sine_magnitude;
  logic [14:0]        cosine_magnitude;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  pcc_twiddle_rom u_sine_rom (
    .index(input_sine_index),
    .value(sine_magnitude));

  pcc_twiddle_rom u_cosine_rom (
    .index(input_cosine_index),
    .value(cosine_magnitude));

  assign twiddle_re = input_cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  assign twiddle_im = inverse ? $signed({1'b0, sine_magnitude}) : -$signed({1'b0, sine_magnitude});

  // OPERAND STAGE
  logic               clock_operand;
  logic signed [19:0] operand_pass_re;
  logic signed [19:0] operand_pass_im;
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic signed [15:0] operand_twiddle_re;
  logic signed [15:0] operand_twiddle_im;

  pcc_clock_gate u_gate_operand (
    .clock(clk),
    .enable(valid_operand),
    .scan_enable(scan_enable),
    .gated_clock(clock_operand));

  always_ff @(posedge clock_operand) begin
    operand_pass_re <= pass_re;
    operand_pass_im <= pass_im;
    operand_re <= multiplicand_re;
    operand_im <= multiplicand_im;
    operand_twiddle_re <= twiddle_re;
    operand_twiddle_im <= twiddle_im;
  end

  // BOOTH PARTIAL PRODUCTS
  // Each part of the complex product is the sum of two 20 x 16 products, taken modulo 2**34
  // because only bits 33..14 are kept. The twiddle parts are recoded in radix 4, which gives
  // eight rows a product. A negative digit inverts its row and adds one at the row's LSB.
  // A row keeps 21 bits with its sign bit inverted, and the constant row makes up the sign
  // extensions: minus twice the sum of 2**(20 + 2k) over the eight row positions.
  localparam int WIDTH = 34;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 34'h1_5560_0000;
  localparam logic [WIDTH-1:0] ROUNDING = 34'h0_0000_2000;

  function automatic logic [20:0] booth_row(input logic signed [19:0] value, input logic [2:0] bits, input logic negate);
    logic               one;
    logic               two;
    logic               negative;
    logic signed [20:0] magnitude;
    logic [20:0]        row;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ negate;
    if (one) begin
      magnitude = 21'(value);
    end else if (two) begin
      magnitude = 21'(value) <<< 1;
    end else begin
      magnitude = 21'sd0;
    end
    row = magnitude ^ {21{negative}};
    booth_row = {~row[20], row[19:0]};
  endfunction

  function automatic logic [2:0] booth_digit(input logic [15:0] twiddle, input int index);
    if (index == 0) begin
      booth_digit = {twiddle[1:0], 1'b0};
    end else begin
      booth_digit = twiddle[2 * index + 1 -: 3];
    end
  endfunction

  function automatic logic [WIDTH-1:0] negation_row(input logic [15:0] twiddle, input logic negate);
    negation_row = '0;
    for (int k = 0; k < 8; k++) begin
      negation_row[2 * k] = twiddle[2 * k + 1] ^ negate;
    end
  endfunction

  // rows 0..15 are the two products, rows 16 and 17 the constants and the negation ones
  logic [WIDTH-1:0] real_rows [18];
  logic [WIDTH-1:0] imag_rows [18];

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign real_rows[k] = WIDTH'(booth_row(operand_re, booth_digit(operand_twiddle_re, k), 1'b0)) << (2 * k);
    assign real_rows[k + 8] = WIDTH'(booth_row(operand_im, booth_digit(operand_twiddle_im, k), 1'b1)) << (2 * k);
    assign imag_rows[k] = WIDTH'(booth_row(operand_re, booth_digit(operand_twiddle_im, k), 1'b0)) << (2 * k);
    assign imag_rows[k + 8] = WIDTH'(booth_row(operand_im, booth_digit(operand_twiddle_re, k), 1'b0)) << (2 * k);
  end

  assign real_rows[16] = SIGN_CONSTANT | ROUNDING | negation_row(operand_twiddle_re, 1'b0);
  assign real_rows[17] = negation_row(operand_twiddle_im, 1'b1);
  assign imag_rows[16] = SIGN_CONSTANT | ROUNDING | negation_row(operand_twiddle_im, 1'b0);
  assign imag_rows[17] = negation_row(operand_twiddle_re, 1'b0);

  // CARRY-SAVE REDUCTION
  // Eighteen rows come down to three in five levels of 3:2 compressors, and a
  // sixth level leaves two rows for the register, so that only the final
  // adder follows it.
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry_row, sum_row};
  endfunction

  logic [WIDTH-1:0] real_reduced [3];
  logic [WIDTH-1:0] imag_reduced [3];
  logic [WIDTH-1:0] real_pair [2];
  logic [WIDTH-1:0] imag_pair [2];

  pcc_carry_save_tree u_real_tree (
    .rows(real_rows),
    .reduced(real_reduced));

  pcc_carry_save_tree u_imag_tree (
    .rows(imag_rows),
    .reduced(imag_reduced));

  assign {real_pair[1], real_pair[0]} = compress(real_reduced[0], real_reduced[1], real_reduced[2]);
  assign {imag_pair[1], imag_pair[0]} = compress(imag_reduced[0], imag_reduced[1], imag_reduced[2]);

  logic               clock_product;
  logic [WIDTH-1:0]   product_real [2];
  logic [WIDTH-1:0]   product_imag [2];
  logic signed [19:0] product_pass_re;
  logic signed [19:0] product_pass_im;

  pcc_clock_gate u_gate_product (
    .clock(clk),
    .enable(valid_product),
    .scan_enable(scan_enable),
    .gated_clock(clock_product));

  always_ff @(posedge clock_product) begin
    product_real[0] <= real_pair[0];
    product_real[1] <= real_pair[1];
    product_imag[0] <= imag_pair[0];
    product_imag[1] <= imag_pair[1];
    product_pass_re <= operand_pass_re;
    product_pass_im <= operand_pass_im;
  end

  // FINAL ADD AND ROUNDING
  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;

  pcc_carry_select_add #(
    .WIDTH (WIDTH)
  ) u_real_add (
    .a        (product_real[0]),
    .b        (product_real[1]),
    .carry_in (1'b0),
    .sum      (real_total)
  );

  pcc_carry_select_add #(
    .WIDTH (WIDTH)
  ) u_imag_add (
    .a        (product_imag[0]),
    .b        (product_imag[1]),
    .carry_in (1'b0),
    .sum      (imag_total)
  );

  logic               clock_sum;
  logic signed [19:0] rotated_re;
  logic signed [19:0] rotated_im;
  logic signed [19:0] sum_pass_re;
  logic signed [19:0] sum_pass_im;

  pcc_clock_gate u_gate_sum (
    .clock(clk),
    .enable(valid_sum),
    .scan_enable(scan_enable),
    .gated_clock(clock_sum));

  always_ff @(posedge clock_sum) begin
    rotated_re <= real_total[33:14];
    rotated_im <= imag_total[33:14];
    sum_pass_re <= product_pass_re;
    sum_pass_im <= product_pass_im;
  end

  // POST-ADD
  logic signed [19:0] result0_re;
  logic signed [19:0] result0_im;
  logic signed [19:0] result1_re;
  logic signed [19:0] result1_im;

  assign result0_re = inverse ? add_select(sum_pass_re, rotated_re, 1'b0) : sum_pass_re;
  assign result0_im = inverse ? add_select(sum_pass_im, rotated_im, 1'b0) : sum_pass_im;
  assign result1_re = inverse ? add_select(sum_pass_re, rotated_re, 1'b1) : rotated_re;
  assign result1_im = inverse ? add_select(sum_pass_im, rotated_im, 1'b1) : rotated_im;

  logic clock_post;

  pcc_clock_gate u_gate_post (
    .clock(clk),
    .enable(valid_post),
    .scan_enable(scan_enable),
    .gated_clock(clock_post));

  always_ff @(posedge clock_post) begin
    out0_re <= result0_re;
    out0_im <= result0_im;
    out1_re <= result1_re;
    out1_im <= result1_im;
  end

endmodule
