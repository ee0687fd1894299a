// Weight update of one part a cycle: W = sat24(W + align(Gc, a) - leak).
module pcc_weight_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic        in_imag,         // 0: real part, 1: imaginary part
  input  logic [15:0] gradient,        // Gc part
  input  logic [23:0] weight,          // W part
  input  logic [8:0]  alignment,       // a = eGc + 22 - STEP, signed, stable over the pass
  input  logic [2:0]  leak,            // stable over the pass
  input  logic        freeze,          // stable over the pass
  output logic [23:0] updated_real,    // two cycles after in_valid
  output logic [23:0] updated_imag
);

  localparam logic signed [26:0] GRADIENT_LIMIT = 27'sd33554432;   // 2**25 saturates any sum

  // SHIFT SETTINGS
  // The settings follow the pass inputs one cycle later, well before the
  // first part of the pass arrives.
  logic signed [8:0]  alignment_value;
  logic               align_down;      // a < 0
  logic [4:0]         left_shift;
  logic [4:0]         right_shift;
  logic [4:0]         leak_shift;
  logic               leak_off;
  logic               freeze_held;

  assign alignment_value = $signed(alignment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_down <= 1'b0;
      left_shift <= '0;
      right_shift <= '0;
      leak_shift <= '0;
      leak_off <= 1'b1;
      freeze_held <= 1'b0;
    end else begin
      align_down <= alignment_value < 0;
      left_shift <= (alignment_value < 0) ? 5'd0 : (alignment_value > 9'sd25) ? 5'd25 : alignment_value[4:0];
      right_shift <= (alignment_value >= 0) ? 5'd0 : (alignment_value < -9'sd17) ? 5'd17 : 5'(-alignment_value);
      leak_shift <= 5'd10 + 5'(leak);
      leak_off <= freeze | (leak == 3'd0);
      freeze_held <= freeze;
    end
  end

  // STAGE 1: ALIGN THE GRADIENT, FORM THE LEAK AND COMPRESS
  // A left shift is cut at 2**25, which still saturates the sum with the
  // right sign. A right shift rounds as the shifted value plus the last bit
  // shifted out; from 17 on every gradient rounds to zero. The leak
  // rnd(W, 10 + LEAK) is split the same way, and W + A + ra - (Lsh + lr) is
  // taken as W + A + ~Lsh plus the carries ra and ~lr.
  logic signed [15:0] gradient_value;
  logic signed [23:0] weight_value;
  logic signed [40:0] shifted_up;
  logic               up_in_range;
  logic signed [26:0] aligned_up;
  logic signed [17:0] shifted_down;     // the last bit shifted out ends in bit 0
  logic signed [26:0] aligned;
  logic               aligned_round;
  logic signed [24:0] leak_shifted;     // the last bit shifted out ends in bit 0

  logic [27:0]        addend_weight;
  logic [27:0]        addend_gradient;
  logic [27:0]        addend_leak;
  logic [27:0]        partial_sum;
  logic [27:0]        partial_carry;

  assign gradient_value = $signed(gradient);
  assign weight_value = $signed(weight);

  assign shifted_up = 41'(gradient_value) <<< left_shift;
  assign up_in_range = (shifted_up[40:25] == {16{shifted_up[40]}});
  assign aligned_up = up_in_range ? 27'($signed(shifted_up[25:0])) : gradient_value[15] ? -GRADIENT_LIMIT : GRADIENT_LIMIT;

  assign shifted_down = $signed({gradient_value[15], gradient_value, 1'b0}) >>> right_shift;

  always_comb begin
    if (freeze_held) begin
      aligned = '0;
      aligned_round = 1'b0;
    end else if (align_down) begin
      aligned = 27'($signed(shifted_down[17:1]));
      aligned_round = shifted_down[0];
    end else begin
      aligned = aligned_up;
      aligned_round = 1'b0;
    end
  end

  assign leak_shifted = leak_off ? 25'sd0 : $signed({weight_value, 1'b0}) >>> leak_shift;

  assign addend_weight = 28'(weight_value);
  assign addend_gradient = 28'(aligned);
  assign addend_leak = ~28'($signed(leak_shifted[24:1]));
  assign partial_sum = addend_weight ^ addend_gradient ^ addend_leak;
  assign partial_carry = {((addend_weight[26:0] & addend_gradient[26:0])
                         | (addend_weight[26:0] & addend_leak[26:0])
                         | (addend_gradient[26:0] & addend_leak[26:0])), aligned_round};

  logic               stage1_valid;
  logic               stage1_imag;
  logic [27:0]        stage1_sum;
  logic [27:0]        stage1_carry;
  logic               stage1_carry_in;  // ~lr
  logic               stage1_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_imag <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_imag <= in_imag;
    end
  end

  pcc_clock_gate u_stage1_gate (
    .clock       (clk),
    .enable      (in_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_sum <= partial_sum;
    stage1_carry <= partial_carry;
    stage1_carry_in <= ~leak_shifted[0];
  end

  // STAGE 2: SUM
  logic [27:0]        total;
  logic signed [27:0] total_real;
  logic signed [27:0] total_imag;
  logic               real_clock;
  logic               imag_clock;

  assign total = stage1_sum + stage1_carry + {27'd0, stage1_carry_in};

  pcc_clock_gate u_real_gate (
    .clock       (clk),
    .enable      (stage1_valid & ~stage1_imag),
    .scan_enable (scan_enable),
    .gated_clock (real_clock)
  );

  pcc_clock_gate u_imag_gate (
    .clock       (clk),
    .enable      (stage1_valid & stage1_imag),
    .scan_enable (scan_enable),
    .gated_clock (imag_clock)
  );

  always_ff @(posedge real_clock) begin
    total_real <= total;
  end

  always_ff @(posedge imag_clock) begin
    total_imag <= total;
  end

  // SATURATION AFTER THE REGISTERS
  function automatic logic [23:0] saturate24(input logic [27:0] value);
    if (value[27:23] == {5{value[27]}}) begin
      return value[23:0];
    end else if (value[27]) begin
      return 24'h800000;
    end else begin
      return 24'h7FFFFF;
    end
  endfunction

  assign updated_real = saturate24(total_real);
  assign updated_imag = saturate24(total_imag);

endmodule
