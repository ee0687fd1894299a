// Bin processor: passes A, B and C over the 512 bins of a spectrum.
module pcc_bin_processor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [1:0]  pass,            // 0: A, 1: B, 2: C
  input  logic        abort,
  output logic        busy,
  output logic        done,
  input  logic [3:0]  step,
  input  logic [3:0]  smooth,
  input  logic        freeze,
  input  logic [2:0]  leak,
  input  logic [7:0]  frac,            // signed
  input  logic [7:0]  exp_x,           // signed
  input  logic [7:0]  exp_r,           // signed
  input  logic [7:0]  exp_gc,          // signed
  output logic [3:0]  output_peak,
  output logic        w0_read_enable,
  output logic [8:0]  w0_read_address,
  input  logic [31:0] w0_read_data,
  output logic        w0_write_enable,
  output logic [8:0]  w0_write_address,
  output logic [31:0] w0_write_data,
  output logic        r_enable,
  output logic        r_write,
  output logic [8:0]  r_address,
  output logic [31:0] r_write_data,
  input  logic [31:0] r_read_data,
  output logic        m_enable,
  output logic        m_write,
  output logic [3:0]  m_mask,
  output logic [8:0]  m_address,
  output logic [31:0] m0_write_data,
  output logic [31:0] m1_write_data,
  input  logic [31:0] m0_read_data,
  input  logic [31:0] m1_read_data,
  output logic        w1_read_enable,
  output logic [8:0]  w1_read_address,
  input  logic [31:0] w1_read_data,
  output logic        w1_write_enable,
  output logic [8:0]  w1_write_address,
  output logic [31:0] w1_write_data
);

  localparam logic [1:0] PASS_A = 2'd0;
  localparam logic [1:0] PASS_B = 2'd1;
  localparam logic [1:0] PASS_C = 2'd2;

  // Pipeline offsets from the cycle t in which a bin's operand read is requested
  localparam int OPERAND_ARRIVAL = 3;
  localparam int A_COSINE_LOOKUP = 2;
  localparam int A_WEIGHT_READ = 2;
  localparam int A_WEIGHT_ARRIVAL = 5;
  localparam int PRODUCT_SLOT = 4;
  localparam int RESULT_READY = 5;
  localparam int A_R_WRITE = 6;
  localparam int A_OUTPUT_REAL = 6;
  localparam int A_POWER_SLOT = 7;
  localparam int A_OUTPUT_IMAG = 7;
  localparam int A_POWER_START = 8;
  localparam int A_W0_WRITE = 9;
  localparam int A_P_WRITE = 13;
  localparam int B_W1_WRITE = 6;
  localparam int C_WEIGHT_WRITE = 7;
  localparam int HISTORY = 13;

  // Count of the cycle after the last write request of each pass
  localparam logic [10:0] A_LAST = 11'(1022 + A_P_WRITE + 1);
  localparam logic [10:0] B_LAST = 11'(512 + B_W1_WRITE + 1);
  localparam logic [10:0] C_LAST = 11'(1022 + C_WEIGHT_WRITE + 1);

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bitrev9[i] = value[8-i];
    end
  endfunction

  function automatic logic [8:0] paired_bin(input logic [10:0] value, input int offset);
    logic [10:0] difference;
    difference = value - 11'(offset);
    return difference[9:1];
  endfunction

  function automatic logic [8:0] single_bin(input logic [10:0] value, input int offset);
    logic [10:0] difference;
    difference = value - 11'(offset);
    return difference[8:0];
  endfunction

  function automatic logic [14:0] peak_fold(input logic [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  // CONTROL
  logic [1:0]  pass_active;
  logic [10:0] count;
  logic        issue_now;
  logic [HISTORY:1] history;
  logic [HISTORY:0] issue;
  logic        pass_a;
  logic        pass_b;
  logic        pass_c;
  logic [10:0] last_count;

  // Settings and exponents of the pass, taken at start
  logic [5:0]  power_shift;            // 24 - 2 eX
  logic [33:0] power_half;
  logic signed [9:0] gain_offset;      // -2 eR - 9
  logic [8:0]  alignment;              // eGc + 22 - STEP
  logic [3:0]  smooth_active;
  logic        freeze_active;
  logic [2:0]  leak_active;
  logic [7:0]  frac_active;
  logic signed [7:0] exp_x_value;
  logic [4:0]  exp_x_clamped;

  assign pass_a = (pass_active == PASS_A);
  assign pass_b = (pass_active == PASS_B);
  assign pass_c = (pass_active == PASS_C);

  always_comb begin
    case (pass_active)
      PASS_A: last_count = A_LAST;
      PASS_B: last_count = B_LAST;
      default: last_count = C_LAST;
    endcase
  end

  assign done = busy & (count == last_count);

  // Passes A and C issue a bin every other cycle from count 0, pass B every
  // cycle from count 1 after the weight read that leads it.
  assign issue_now = busy & (pass_b ? (count >= 11'd1 && count <= 11'd512) : (count < 11'd1024 && !count[0]));
  assign issue = {history, issue_now};

  assign exp_x_value = $signed(exp_x);
  assign exp_x_clamped = (exp_x_value < 0) ? 5'd0 : (exp_x_value > 8'sd12) ? 5'd12 : exp_x_value[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_active <= PASS_A;
      count <= '0;
      history <= '0;
      power_shift <= '0;
      power_half <= '0;
      gain_offset <= '0;
      alignment <= '0;
      smooth_active <= '0;
      freeze_active <= 1'b0;
      leak_active <= '0;
      frac_active <= '0;
    end else begin
      if (abort || done) begin
        busy <= 1'b0;
        history <= '0;
      end else if (start) begin
        busy <= 1'b1;
        pass_active <= pass;
        count <= '0;
        history <= '0;
        power_shift <= 6'd24 - 6'(2 * exp_x_clamped);
        power_half <= (exp_x_clamped > 5'd6) ? 34'd0 : 34'd1 << (5'd12 - 2 * exp_x_clamped);
        gain_offset <= -10'(2 * $signed(exp_r)) - 10'sd9;
        alignment <= 9'($signed(exp_gc)) + 9'sd22 - 9'(step);
        smooth_active <= smooth;
        freeze_active <= freeze;
        leak_active <= leak;
        frac_active <= frac;
      end else if (busy) begin
        count <= count + 11'd1;
        history <= {history[HISTORY-1:1], issue_now};
      end
    end
  end

  // MEMORY REQUESTS
  // Address a holds bin bitrev9(a). Bins go in natural order, and a request
  // made d cycles after its bin's operand read finds the bin from the count.
  logic m_a_read;
  logic m_a_write;
  logic m_b_read;
  logic m_c_read;
  logic m_c_write;

  assign m_a_read = pass_a & issue[A_WEIGHT_READ];
  assign m_a_write = pass_a & issue[A_P_WRITE];
  assign m_b_read = busy & pass_b & (count < 11'd512);
  assign m_c_read = pass_c & issue[0];
  assign m_c_write = pass_c & issue[C_WEIGHT_WRITE];

  assign w0_read_enable = pass_a & issue[0];
  assign w0_read_address = bitrev9(paired_bin(count, 0));
  assign w0_write_enable = pass_a & issue[A_W0_WRITE];
  assign w0_write_address = bitrev9(paired_bin(count, A_W0_WRITE));

  assign r_enable = (pass_a & issue[A_R_WRITE]) | (pass_b & issue[0]);
  assign r_write = pass_a;
  assign r_address = pass_a ? bitrev9(paired_bin(count, A_R_WRITE)) : bitrev9(single_bin(count, 1));

  assign w1_read_enable = (pass_b | pass_c) & issue[0];
  assign w1_read_address = pass_b ? bitrev9(single_bin(count, 1)) : bitrev9(paired_bin(count, 0));
  assign w1_write_enable = pass_b & issue[B_W1_WRITE];
  assign w1_write_address = bitrev9(single_bin(count, B_W1_WRITE + 1));

  assign m_enable = m_a_read | m_a_write | m_b_read | m_c_read | m_c_write;
  assign m_write = m_a_write | m_c_write;
  assign m_mask = pass_a ? 4'b0001 : 4'b1110;

  always_comb begin
    if (pass_b) begin
      m_address = bitrev9(single_bin(count, 0));
    end else if (m_a_read) begin
      m_address = bitrev9(paired_bin(count, A_WEIGHT_READ));
    end else if (m_a_write) begin
      m_address = bitrev9(paired_bin(count, A_P_WRITE));
    end else if (m_c_write) begin
      m_address = bitrev9(paired_bin(count, C_WEIGHT_WRITE));
    end else begin
      m_address = bitrev9(paired_bin(count, 0));
    end
  end

  // RAMP PHASE
  // The phase of bin k is (-ks FRAC) mod 2**17, stepped by -FRAC from bin to
  // bin, with a jump to 256 FRAC where ks wraps to -256.
  logic [16:0] ramp_phase;
  logic        ramp_clock;
  logic [8:0]  table_index;
  logic [14:0] table_value;

  pcc_clock_gate u_ramp_gate (
    .clock       (clk),
    .enable      (start | (pass_a & issue[OPERAND_ARRIVAL])),
    .scan_enable (scan_enable),
    .gated_clock (ramp_clock)
  );

  always_ff @(posedge ramp_clock) begin
    if (start) begin
      ramp_phase <= '0;
    end else if (count == 11'(2 * 255 + OPERAND_ARRIVAL)) begin
      ramp_phase <= {frac_active[7], frac_active, 8'd0};
    end else begin
      ramp_phase <= ramp_phase - 17'($signed(frac_active));
    end
  end

  // The cosine magnitude is looked up in cycle t+2 and the sine in t+3.
  // In odd quadrants they swap.
  assign table_index = (ramp_phase[15] ^ issue[OPERAND_ARRIVAL]) ? {1'b0, ramp_phase[14:7]} : 9'd256 - {1'b0, ramp_phase[14:7]};

  pcc_sine_rom u_table (
    .index (table_index),
    .value (table_value)
  );

  // OPERAND REGISTERS
  logic [31:0] operand_a;              // X, E or Gc
  logic [15:0] operand_b_high;         // cs magnitude or X'r
  logic [15:0] operand_b_low;          // sn magnitude or X'i
  logic        cosine_negative;
  logic        sine_negative;
  logic [63:0] weight_data;            // {M0, M1}
  logic [15:0] delayed_power;
  logic        operand_a_clock;
  logic        operand_b_high_clock;
  logic        operand_b_low_clock;
  logic        weight_clock;
  logic        delayed_power_clock;
  logic        operand_a_load;
  logic        operand_b_high_load;
  logic        operand_b_low_load;
  logic        weight_load;

  assign operand_a_load = issue[OPERAND_ARRIVAL];
  assign operand_b_high_load = (pass_a & issue[A_COSINE_LOOKUP]) | (pass_b & issue[OPERAND_ARRIVAL]);
  assign operand_b_low_load = (pass_a | pass_b) & issue[OPERAND_ARRIVAL];
  assign weight_load = (pass_a & issue[A_WEIGHT_ARRIVAL]) | (pass_b & issue[2]) | (pass_c & issue[OPERAND_ARRIVAL]);

  pcc_clock_gate u_operand_a_gate (
    .clock       (clk),
    .enable      (operand_a_load),
    .scan_enable (scan_enable),
    .gated_clock (operand_a_clock)
  );

  always_ff @(posedge operand_a_clock) begin
    operand_a <= pass_a ? w0_read_data : w1_read_data;
  end

  pcc_clock_gate u_operand_b_high_gate (
    .clock       (clk),
    .enable      (operand_b_high_load),
    .scan_enable (scan_enable),
    .gated_clock (operand_b_high_clock)
  );

  always_ff @(posedge operand_b_high_clock) begin
    operand_b_high <= pass_a ? {1'b0, table_value} : r_read_data[31:16];
    cosine_negative <= pass_a & (ramp_phase[16] ^ ramp_phase[15]);
  end

  pcc_clock_gate u_operand_b_low_gate (
    .clock       (clk),
    .enable      (operand_b_low_load),
    .scan_enable (scan_enable),
    .gated_clock (operand_b_low_clock)
  );

  always_ff @(posedge operand_b_low_clock) begin
    operand_b_low <= pass_a ? {1'b0, table_value} : r_read_data[15:0];
    sine_negative <= ~pass_a | ramp_phase[16];
  end

  pcc_clock_gate u_weight_gate (
    .clock       (clk),
    .enable      (weight_load),
    .scan_enable (scan_enable),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_data <= {m0_read_data, m1_read_data};
  end

  pcc_clock_gate u_delayed_power_gate (
    .clock       (clk),
    .enable      (pass_a & issue[A_POWER_SLOT]),
    .scan_enable (scan_enable),
    .gated_clock (delayed_power_clock)
  );

  always_ff @(posedge delayed_power_clock) begin
    delayed_power <= {weight_data[39:32], weight_data[7:0]};
  end

  // GAIN SHIFT OF PASS B
  // n = max(L - 2 eR, 9), kept as n - 9 and cut at 24: from n = 33 on every
  // sum of two products rounds to zero.
  logic [15:0]       stored_power;
  logic [3:0]        mantissa_lead;
  logic signed [9:0] lead_position;    // L
  logic signed [9:0] gain_excess;
  logic [4:0]        gain_shift;
  logic [4:0]        gain_shift_delayed;
  logic [4:0]        result_shift;
  logic [33:0]       gain_half;

  assign stored_power = {weight_data[39:32], weight_data[7:0]};

  always_comb begin
    mantissa_lead = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (stored_power[i]) begin
        mantissa_lead = 4'(i);
      end
    end
  end

  assign lead_position = (stored_power[11:0] == 12'd0) ? -10'sd1 : 10'(mantissa_lead) + 10'(2 * stored_power[15:12]);
  assign gain_excess = lead_position + gain_offset;

  always_ff @(posedge clk) begin
    if (pass_b & issue[OPERAND_ARRIVAL]) begin
      gain_shift <= (gain_excess < 0) ? 5'd0 : (gain_excess > 10'sd24) ? 5'd24 : gain_excess[4:0];
    end
    if (pass_b & issue[PRODUCT_SLOT]) begin
      gain_shift_delayed <= gain_shift;
    end
  end

  assign gain_half = 34'd1 << (6'd8 + 6'(gain_shift));
  assign result_shift = pass_a ? 5'd6 : gain_shift_delayed;

  // COMPLEX PRODUCTS
  // Pass A: X times (cs, sn) in the even slot and |X'|**2 in the odd slot.
  // Pass B: E conj(X'). The table signs and the conjugate are negations of
  // Booth digits.
  logic        power_slot;
  logic        product_clock;
  logic [31:0] result;                 // X' or G
  logic [33:0] product_real;
  logic [33:0] product_imag;
  logic [33:0] product_bias;
  logic [15:0] result_real;
  logic [15:0] result_imag;
  logic        result_clock;

  assign power_slot = pass_a & issue[A_POWER_SLOT];
  assign product_bias = pass_a ? 34'd16384 : gain_half;

  pcc_clock_gate u_product_gate (
    .clock       (clk),
    .enable      ((pass_a & (issue[PRODUCT_SLOT] | issue[A_POWER_SLOT])) | (pass_b & issue[PRODUCT_SLOT])),
    .scan_enable (scan_enable),
    .gated_clock (product_clock)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (34)
  ) u_product_real (
    .clk            (product_clock),
    .multiplicand_0 (power_slot ? result[31:16] : operand_a[31:16]),
    .multiplier_0   (power_slot ? result[31:16] : operand_b_high),
    .negate_0       (~power_slot & cosine_negative),
    .multiplicand_1 (power_slot ? result[15:0] : operand_a[15:0]),
    .multiplier_1   (power_slot ? result[15:0] : operand_b_low),
    .negate_1       (~power_slot & ~sine_negative),
    .bias           (power_slot ? power_half : product_bias),
    .sum            (product_real)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (34)
  ) u_product_imag (
    .clk            (product_clock),
    .multiplicand_0 (operand_a[31:16]),
    .multiplier_0   (operand_b_low),
    .negate_0       (sine_negative),
    .multiplicand_1 (operand_a[15:0]),
    .multiplier_1   (operand_b_high),
    .negate_1       (cosine_negative),
    .bias           (product_bias),
    .sum            (product_imag)
  );

  // ROUND AND SATURATE TO X' OR G
  logic signed [24:0] shifted_real;
  logic signed [24:0] shifted_imag;

  assign shifted_real = $signed(product_real[33:9]) >>> result_shift;
  assign shifted_imag = $signed(product_imag[33:9]) >>> result_shift;

  pcc_saturate #(
    .WIDTH (25)
  ) u_result_real_saturate (
    .value     (shifted_real),
    .saturated (result_real)
  );

  pcc_saturate #(
    .WIDTH (25)
  ) u_result_imag_saturate (
    .value     (shifted_imag),
    .saturated (result_imag)
  );

  pcc_clock_gate u_result_gate (
    .clock       (clk),
    .enable      ((pass_a | pass_b) & issue[RESULT_READY]),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= {result_real, result_imag};
  end

  assign r_write_data = result;
  assign w1_write_data = result;

  // OUTPUT PRODUCT Y = W X'
  logic        output_clock;
  logic        output_imag_slot;
  logic [40:0] output_sum;
  logic [15:0] output_rounded;
  logic [15:0] output_real;
  logic [15:0] output_imag;
  logic        output_real_clock;
  logic        output_imag_clock;

  assign output_imag_slot = issue[A_OUTPUT_IMAG];

  pcc_clock_gate u_output_gate (
    .clock       (clk),
    .enable      (pass_a & (issue[A_OUTPUT_REAL] | issue[A_OUTPUT_IMAG])),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (24),
    .WIDTH              (41)
  ) u_output_product (
    .clk            (output_clock),
    .multiplicand_0 (weight_data[63:40]),
    .multiplier_0   (output_imag_slot ? result[15:0] : result[31:16]),
    .negate_0       (1'b0),
    .multiplicand_1 (weight_data[31:8]),
    .multiplier_1   (output_imag_slot ? result[31:16] : result[15:0]),
    .negate_1       (~output_imag_slot),
    .bias           (41'd8388608),
    .sum            (output_sum)
  );

  pcc_saturate #(
    .WIDTH (17)
  ) u_output_saturate (
    .value     (output_sum[40:24]),
    .saturated (output_rounded)
  );

  pcc_clock_gate u_output_real_gate (
    .clock       (clk),
    .enable      (pass_a & issue[A_OUTPUT_REAL+1]),
    .scan_enable (scan_enable),
    .gated_clock (output_real_clock)
  );

  pcc_clock_gate u_output_imag_gate (
    .clock       (clk),
    .enable      (pass_a & issue[A_OUTPUT_IMAG+1]),
    .scan_enable (scan_enable),
    .gated_clock (output_imag_clock)
  );

  always_ff @(posedge output_real_clock) begin
    output_real <= output_rounded;
  end

  always_ff @(posedge output_imag_clock) begin
    output_imag <= output_rounded;
  end

  assign w0_write_data = {output_real, output_imag};

  // POWER UPDATE
  logic [15:0] updated_power;

  pcc_power_update u_power_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (pass_a & issue[A_POWER_START]),
    .power       (product_real[31:0]),
    .previous    (delayed_power),
    .scale_shift (power_shift),
    .smooth      (smooth_active),
    .updated     (updated_power)
  );

  // WEIGHT UPDATE
  logic [23:0] weight_real;
  logic [23:0] weight_imag;
  logic        weight_imag_slot;

  assign weight_imag_slot = issue[OPERAND_ARRIVAL+2];

  pcc_weight_update u_weight_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .in_valid     (pass_c & (issue[OPERAND_ARRIVAL+1] | issue[OPERAND_ARRIVAL+2])),
    .in_imag      (weight_imag_slot),
    .gradient     (weight_imag_slot ? operand_a[15:0] : operand_a[31:16]),
    .weight       (weight_imag_slot ? weight_data[31:8] : weight_data[63:40]),
    .alignment    (alignment),
    .leak         (leak_active),
    .freeze       (freeze_active),
    .updated_real (weight_real),
    .updated_imag (weight_imag)
  );

  assign m0_write_data = {weight_real, updated_power[15:8]};
  assign m1_write_data = {weight_imag, updated_power[7:0]};

  // PEAK OF THE WRITTEN Y OR G PARTS
  logic [14:0] peak_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bits <= '0;
    end else if (start) begin
      peak_bits <= '0;
    end else if (w0_write_enable) begin
      peak_bits <= peak_bits | peak_fold(output_real) | peak_fold(output_imag);
    end else if (w1_write_enable) begin
      peak_bits <= peak_bits | peak_fold(result[31:16]) | peak_fold(result[15:0]);
    end
  end

  always_comb begin
    output_peak = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (peak_bits[i]) begin
        output_peak = 4'(i + 1);
      end
    end
  end

endmodule
