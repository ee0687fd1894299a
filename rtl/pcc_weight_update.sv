// Weight update of one part a cycle: W = sat24(W + align(Gc, a) - leak).
module pcc_weight_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic        in_imag,         // 0: real part, 1: imaginary part
  input  logic [15:0] gradient,        // Gc part
  input  logic [23:0] weight,          // W part
  input  logic [8:0]  alignment,       // a = eGc + 22 - STEP, signed
  input  logic [2:0]  leak,
  input  logic        freeze,
  output logic [23:0] updated_real,    // two cycles after in_valid
  output logic [23:0] updated_imag
);

  localparam logic signed [26:0] GRADIENT_LIMIT = 27'sd33554432;   // 2**25 saturates any sum

  logic signed [15:0] gradient_value;
  logic signed [23:0] weight_value;
  logic signed [8:0]  alignment_value;

  logic [4:0]         left_shift;
  logic signed [40:0] shifted_up;
  logic [4:0]         right_shift;
  logic signed [17:0] shifted_down;
  logic signed [26:0] aligned;
  logic [4:0]         leak_shift;
  logic signed [24:0] leak_sum;
  logic signed [13:0] leak_value;

  logic               stage1_valid;
  logic               stage1_imag;
  logic signed [26:0] stage1_aligned;
  logic signed [13:0] stage1_leak;
  logic signed [23:0] stage1_weight;

  logic signed [27:0] total;
  logic [23:0]        saturated;

  logic               stage1_clock;
  logic               real_clock;
  logic               imag_clock;

  assign gradient_value = $signed(gradient);
  assign weight_value = $signed(weight);
  assign alignment_value = $signed(alignment);

  // STAGE 1: ALIGN THE GRADIENT AND FORM THE LEAK
  // A left shift is cut at 2**25, which still saturates the sum with the
  // right sign. A right shift of 17 or more rounds every gradient to zero.
  assign left_shift = (alignment_value > 9'sd25) ? 5'd25 : alignment_value[4:0];
  assign shifted_up = 41'(gradient_value) <<< left_shift;
  assign right_shift = (alignment_value < -9'sd17) ? 5'd17 : 5'(-alignment_value);
  assign shifted_down = (18'(gradient_value) + (18'sd1 <<< (right_shift - 5'd1))) >>> right_shift;

  always_comb begin
    if (freeze) begin
      aligned = '0;
    end else if (alignment_value < 0) begin
      aligned = 27'(shifted_down);
    end else if (shifted_up > 41'(GRADIENT_LIMIT)) begin
      aligned = GRADIENT_LIMIT;
    end else if (shifted_up < -41'(GRADIENT_LIMIT)) begin
      aligned = -GRADIENT_LIMIT;
    end else begin
      aligned = 27'(shifted_up);
    end
  end

  assign leak_shift = 5'd10 + 5'(leak);
  assign leak_sum = 25'(weight_value) + (25'sd1 <<< (leak_shift - 5'd1));
  assign leak_value = (freeze || leak == 3'd0) ? 14'sd0 : 14'(leak_sum >>> leak_shift);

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
    stage1_aligned <= aligned;
    stage1_leak <= leak_value;
    stage1_weight <= weight_value;
  end

  // STAGE 2: SUM AND SATURATE
  assign total = 28'(stage1_weight) + 28'(stage1_aligned) - 28'(stage1_leak);
  assign saturated = (total > 28'sd8388607) ? 24'h7FFFFF : (total < -28'sd8388608) ? 24'h800000 : total[23:0];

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
    updated_real <= saturated;
  end

  always_ff @(posedge imag_clock) begin
    updated_imag <= saturated;
  end

endmodule
