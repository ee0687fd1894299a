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
  output logic [15:0] updated          // four cycles after in_valid
);

  logic [2:0]         valid;

  logic [42:0]        scaled_power;
  logic [41:0]        previous_value;
  logic [42:0]        stage1_power;    // v
  logic [41:0]        stage1_value;    // vP

  logic [44:0]        half;            // rounding half of rnd(vP - v, SMOOTH)
  logic [44:0]        difference;
  logic signed [44:0] stage2_difference;
  logic [41:0]        stage2_value;

  logic               grows;
  logic [44:0]        decay;
  logic [44:0]        new_value;
  logic [42:0]        stage3_value;    // vN

  logic [4:0]         exponent;
  logic [44:0]        extended;
  logic [13:0]        window;
  logic [12:0]        mantissa;
  logic [15:0]        encoded;

  logic               stage1_clock;
  logic               stage2_clock;
  logic               stage3_clock;
  logic               stage4_clock;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  // STAGE 1: SCALE TO THE FIXED SCALE OF P AND DECODE P
  // v = rnd(pw << 2 eX, 13). The rounding half came in with the power, so
  // one right shift of pw << 11 covers both directions.
  assign scaled_power = {power, 11'd0} >> scale_shift;
  assign previous_value = 42'(previous[11:0]) << (2 * previous[15:12]);

  pcc_clock_gate u_stage1_gate (
    .clock       (clk),
    .enable      (in_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_power <= scaled_power;
    stage1_value <= previous_value;
  end

  // STAGE 2: DIFFERENCE WITH THE ROUNDING HALF
  assign half = (smooth == 4'd0) ? 45'd0 : 45'd1 << (smooth - 4'd1);
  assign difference = 45'(stage1_value) - 45'(stage1_power) + half;

  pcc_clock_gate u_stage2_gate (
    .clock       (clk),
    .enable      (valid[0]),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_difference <= difference;
    stage2_value <= stage1_value;
  end

  // STAGE 3: RISE AT ONCE OR FALL BY rnd(vP - v, SMOOTH)
  // The power rises when vP - v + half is at most the half. On a rise adding
  // the half back gives v exactly.
  assign grows = stage2_difference[44] | ((stage2_difference[43:16] == 28'd0) && (stage2_difference[15:0] <= half[15:0]));
  assign decay = grows ? stage2_difference : stage2_difference >>> smooth;
  assign new_value = 45'(stage2_value) - decay + (grows ? half : 45'd0);

  pcc_clock_gate u_stage3_gate (
    .clock       (clk),
    .enable      (valid[1]),
    .scan_enable (scan_enable),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_value <= new_value[42:0];
  end

  // STAGE 4: ENCODE
  // The exponent is the highest bit pair above the mantissa that holds a one.
  // Rounding can carry the mantissa to 4096, which moves to the next exponent.
  assign extended = {1'b0, stage3_value, 1'b0};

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

  pcc_clock_gate u_stage4_gate (
    .clock       (clk),
    .enable      (valid[2]),
    .scan_enable (scan_enable),
    .gated_clock (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    updated <= encoded;
  end

endmodule
