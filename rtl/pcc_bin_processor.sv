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
  localparam int TABLE_LOOKUP = 2;
  localparam int A_WEIGHT_READ = 2;
  localparam int OPERAND_ARRIVAL = 3;
  localparam int PRODUCT_TOTAL = 4;
  localparam int RESULT_READY = 5;
  localparam int A_WEIGHT_ARRIVAL = 5;
  localparam int A_R_WRITE = 6;
  localparam int A_OUTPUT_REAL = 6;
  localparam int A_POWER_SLOT = 6;
  localparam int A_OUTPUT_IMAG = 7;
  localparam int A_POWER_START = 7;
  localparam int A_W0_WRITE = 9;
  localparam int A_P_WRITE = 15;
  localparam int B_W1_WRITE = 6;
  localparam int C_WEIGHT_WRITE = 7;
  localparam int HISTORY = 15;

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
  logic [31:0] power_half;
  logic signed [9:0] gain_offset;      // -2 eR - 9
  logic [8:0]  alignment;              // eGc + 22 - STEP
  logic [3:0]  smooth_active;
  logic        freeze_active;
  logic [2:0]  leak_active;
  logic [7:0]  frac_active;
  logic [1:0]  multiplicand_from_w0;   // pass A, one copy for each half of the multiplicand select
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
      // The copies reset to different values, which keeps synthesis from
      // merging them; both are loaded at start before any use.
      multiplicand_from_w0 <= 2'b10;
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
        power_half <= (exp_x_clamped > 5'd6) ? 32'd0 : 32'd1 << (5'd12 - 2 * exp_x_clamped);
        gain_offset <= -10'(2 * $signed(exp_r)) - 10'sd9;
        alignment <= 9'($signed(exp_gc)) + 9'sd22 - 9'(step);
        smooth_active <= smooth;
        freeze_active <= freeze;
        leak_active <= leak;
        frac_active <= frac;
        multiplicand_from_w0 <= {2{pass == PASS_A}};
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

  assign r_enable = (pass_a & issue[A_R_WRITE]) | m_b_read;
  assign r_write = pass_a;
  assign r_address = pass_a ? bitrev9(paired_bin(count, A_R_WRITE)) : bitrev9(single_bin(count, 0));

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

  // Both magnitudes are looked up in cycle t+2, and in odd quadrants they swap.
  logic [14:0] direct_value;           // T[r]
  logic [14:0] mirrored_value;         // T[256 - r]

  pcc_sine_rom u_direct_table (
    .index ({1'b0, ramp_phase[14:7]}),
    .value (direct_value)
  );

  pcc_sine_rom u_mirrored_table (
    .index (9'd256 - {1'b0, ramp_phase[14:7]}),
    .value (mirrored_value)
  );

  // GAIN SHIFT OF PASS B
  // n = max(L - 2 eR, 9), kept as n - 9 and cut at 24: from n = 33 on every
  // sum of two products rounds to zero. P is taken from the M capture
  // registers in cycle t+2. Pass A carries its fixed shift of 6 through the
  // same registers.
  logic [15:0]       stored_power;
  logic [3:0]        mantissa_lead;
  logic signed [9:0] lead_position;    // L
  logic signed [9:0] gain_excess;
  logic [4:0]        gain_value;

  assign stored_power = {m0_read_data[7:0], m1_read_data[7:0]};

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
  assign gain_value = pass_a ? 5'd6 : (gain_excess < 0) ? 5'd0 : (gain_excess > 10'sd24) ? 5'd24 : gain_excess[4:0];

  // PRODUCT SETTINGS
  // The multipliers (table magnitudes in pass A, X' in pass B, whose R read
  // goes out a cycle before the bin's other reads), the table signs, the
  // rounding bias and the result shift of a bin are registered in cycle t+2,
  // so that the products start from registers and capture registers only.
  logic        settings_clock;
  logic [15:0] multiplier_high;        // cs magnitude or X'r
  logic [15:0] multiplier_low;         // sn magnitude or X'i
  logic        cosine_negative;
  logic        sine_negative;
  logic [33:0] product_bias;
  logic [4:0]  gain_shift;
  logic [4:0]  gain_shift_delayed;
  logic [4:0]  result_shift;

  pcc_clock_gate u_settings_gate (
    .clock       (clk),
    .enable      ((pass_a | pass_b) & issue[TABLE_LOOKUP]),
    .scan_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    multiplier_high <= pass_a ? {1'b0, ramp_phase[15] ? direct_value : mirrored_value} : r_read_data[31:16];
    multiplier_low <= pass_a ? {1'b0, ramp_phase[15] ? mirrored_value : direct_value} : r_read_data[15:0];
    cosine_negative <= pass_a & (ramp_phase[16] ^ ramp_phase[15]);
    sine_negative <= ~pass_a | ramp_phase[16];
    product_bias <= 34'd1 << (6'd8 + 6'(gain_value));
    gain_shift <= gain_value;
  end

  always_ff @(posedge clk) begin
    if ((pass_a | pass_b) & issue[OPERAND_ARRIVAL]) begin
      gain_shift_delayed <= gain_shift;
    end
    if ((pass_a | pass_b) & issue[PRODUCT_TOTAL]) begin
      result_shift <= gain_shift_delayed;
    end
  end

  // COMPLEX PRODUCTS
  // Pass A: X times (cs, sn). Pass B: E conj(X'). The table signs and the
  // conjugate are negations of Booth digits. The multiplicand comes straight
  // from the W0 or W1 capture register in cycle t+3, through a select that is
  // set at start.
  logic [31:0] multiplicand;           // X or E
  logic        product_clock;
  logic [33:0] real_sum_row;
  logic [33:0] real_carry_row;
  logic [33:0] imag_sum_row;
  logic [33:0] imag_carry_row;

  assign multiplicand[31:16] = multiplicand_from_w0[1] ? w0_read_data[31:16] : w1_read_data[31:16];
  assign multiplicand[15:0] = multiplicand_from_w0[0] ? w0_read_data[15:0] : w1_read_data[15:0];

  pcc_clock_gate u_product_gate (
    .clock       (clk),
    .enable      ((pass_a | pass_b) & issue[OPERAND_ARRIVAL]),
    .scan_enable (scan_enable),
    .gated_clock (product_clock)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (34)
  ) u_product_real (
    .clk            (product_clock),
    .multiplicand_0 (multiplicand[31:16]),
    .multiplier_0   (multiplier_high),
    .negate_0       (cosine_negative),
    .multiplicand_1 (multiplicand[15:0]),
    .multiplier_1   (multiplier_low),
    .negate_1       (~sine_negative),
    .bias           (product_bias),
    .sum_row        (real_sum_row),
    .carry_row      (real_carry_row)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (34)
  ) u_product_imag (
    .clk            (product_clock),
    .multiplicand_0 (multiplicand[31:16]),
    .multiplier_0   (multiplier_low),
    .negate_0       (sine_negative),
    .multiplicand_1 (multiplicand[15:0]),
    .multiplier_1   (multiplier_high),
    .negate_1       (cosine_negative),
    .bias           (product_bias),
    .sum_row        (imag_sum_row),
    .carry_row      (imag_carry_row)
  );

  // PRODUCT TOTALS
  // The carry-propagate sum is split at bit 17 over cycles t+4 and t+5. In
  // t+4 the low half is added and the high half is formed for both carries.
  logic [17:0] real_low;
  logic [16:0] real_high;
  logic [16:0] real_high_carried;
  logic [17:0] imag_low;
  logic [16:0] imag_high;
  logic [16:0] imag_high_carried;

  pcc_carry_select_add #(
    .WIDTH (18)
  ) u_real_low_add (
    .a        ({1'b0, real_sum_row[16:0]}),
    .b        ({1'b0, real_carry_row[16:0]}),
    .carry_in (1'b0),
    .sum      (real_low)
  );

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_real_high_add (
    .a        (real_sum_row[33:17]),
    .b        (real_carry_row[33:17]),
    .carry_in (1'b0),
    .sum      (real_high)
  );

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_real_high_carried_add (
    .a        (real_sum_row[33:17]),
    .b        (real_carry_row[33:17]),
    .carry_in (1'b1),
    .sum      (real_high_carried)
  );

  pcc_carry_select_add #(
    .WIDTH (18)
  ) u_imag_low_add (
    .a        ({1'b0, imag_sum_row[16:0]}),
    .b        ({1'b0, imag_carry_row[16:0]}),
    .carry_in (1'b0),
    .sum      (imag_low)
  );

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_imag_high_add (
    .a        (imag_sum_row[33:17]),
    .b        (imag_carry_row[33:17]),
    .carry_in (1'b0),
    .sum      (imag_high)
  );

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_imag_high_carried_add (
    .a        (imag_sum_row[33:17]),
    .b        (imag_carry_row[33:17]),
    .carry_in (1'b1),
    .sum      (imag_high_carried)
  );

  logic        total_clock;
  logic [42:0] split_real;             // {high + 1, high, low carry, low bits 16:9}
  logic [42:0] split_imag;
  logic signed [24:0] total_real;      // bits 33:9 of the sums
  logic signed [24:0] total_imag;

  pcc_clock_gate u_total_gate (
    .clock       (clk),
    .enable      ((pass_a | pass_b) & issue[PRODUCT_TOTAL]),
    .scan_enable (scan_enable),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    split_real <= {real_high_carried, real_high, real_low[17:9]};
    split_imag <= {imag_high_carried, imag_high, imag_low[17:9]};
  end

  assign total_real = {split_real[8] ? split_real[42:26] : split_real[25:9], split_real[7:0]};
  assign total_imag = {split_imag[8] ? split_imag[42:26] : split_imag[25:9], split_imag[7:0]};

  // ROUND AND SATURATE TO X' OR G
  logic [31:0] result;                 // X' or G
  logic signed [24:0] shifted_real;
  logic signed [24:0] shifted_imag;
  logic [15:0] result_real;
  logic [15:0] result_imag;
  logic        result_clock;

  assign shifted_real = total_real >>> result_shift;
  assign shifted_imag = total_imag >>> result_shift;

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

  // WEIGHT REGISTERS
  // Pass A keeps P for the power update, pass C both parts of W.
  logic [63:0] weight_data;            // {M0, M1}
  logic        weight_clock;

  pcc_clock_gate u_weight_gate (
    .clock       (clk),
    .enable      ((pass_a & issue[A_WEIGHT_ARRIVAL]) | (pass_c & issue[OPERAND_ARRIVAL])),
    .scan_enable (scan_enable),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_data <= {m0_read_data, m1_read_data};
  end

  // OUTPUT PRODUCT Y = W X'
  // The multipliers stay X'r and X'i in both slots. The weight parts are
  // loaded as (Wr, Wi) for the real slot and swapped for the imaginary one,
  // which leaves no select in front of the Booth rows.
  logic        output_weight_clock;
  logic [23:0] output_weight_0;        // Wr, then Wi
  logic [23:0] output_weight_1;        // Wi, then Wr
  logic        output_clock;
  logic [40:0] output_sum_row;
  logic [40:0] output_carry_row;
  logic [40:0] output_sum;
  logic        output_real_clock;
  logic        output_imag_clock;
  logic [16:0] output_real_sum;        // bits 40:24, saturated at the write
  logic [16:0] output_imag_sum;
  logic [15:0] output_real;
  logic [15:0] output_imag;

  pcc_clock_gate u_output_weight_gate (
    .clock       (clk),
    .enable      (pass_a & (issue[A_WEIGHT_ARRIVAL] | issue[A_OUTPUT_REAL])),
    .scan_enable (scan_enable),
    .gated_clock (output_weight_clock)
  );

  always_ff @(posedge output_weight_clock) begin
    if (issue[A_OUTPUT_REAL]) begin
      output_weight_0 <= output_weight_1;
      output_weight_1 <= output_weight_0;
    end else begin
      output_weight_0 <= m0_read_data[31:8];
      output_weight_1 <= m1_read_data[31:8];
    end
  end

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
    .multiplicand_0 (output_weight_0),
    .multiplier_0   (result[31:16]),
    .negate_0       (1'b0),
    .multiplicand_1 (output_weight_1),
    .multiplier_1   (result[15:0]),
    .negate_1       (~issue[A_OUTPUT_IMAG]),
    .bias           (41'd8388608),
    .sum_row        (output_sum_row),
    .carry_row      (output_carry_row)
  );

  pcc_carry_select_add #(
    .WIDTH (41)
  ) u_output_add (
    .a        (output_sum_row),
    .b        (output_carry_row),
    .carry_in (1'b0),
    .sum      (output_sum)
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
    output_real_sum <= output_sum[40:24];
  end

  always_ff @(posedge output_imag_clock) begin
    output_imag_sum <= output_sum[40:24];
  end

  pcc_saturate #(
    .WIDTH (17)
  ) u_output_real_saturate (
    .value     (output_real_sum),
    .saturated (output_real)
  );

  pcc_saturate #(
    .WIDTH (17)
  ) u_output_imag_saturate (
    .value     (output_imag_sum),
    .saturated (output_imag)
  );

  assign w0_write_data = {output_real, output_imag};

  // POWER |X'|**2
  logic        power_clock;
  logic [31:0] power_sum_row;
  logic [31:0] power_carry_row;
  logic [31:0] power_sum;

  pcc_clock_gate u_power_gate (
    .clock       (clk),
    .enable      (pass_a & issue[A_POWER_SLOT]),
    .scan_enable (scan_enable),
    .gated_clock (power_clock)
  );

  pcc_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (32)
  ) u_power_product (
    .clk            (power_clock),
    .multiplicand_0 (result[31:16]),
    .multiplier_0   (result[31:16]),
    .negate_0       (1'b0),
    .multiplicand_1 (result[15:0]),
    .multiplier_1   (result[15:0]),
    .negate_1       (1'b0),
    .bias           (power_half),
    .sum_row        (power_sum_row),
    .carry_row      (power_carry_row)
  );

  pcc_carry_select_add #(
    .WIDTH (32)
  ) u_power_add (
    .a        (power_sum_row),
    .b        (power_carry_row),
    .carry_in (1'b0),
    .sum      (power_sum)
  );

  // POWER UPDATE
  logic [15:0] updated_power;

  pcc_power_update u_power_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (pass_a & issue[A_POWER_START]),
    .power       (power_sum),
    .previous    ({weight_data[39:32], weight_data[7:0]}),
    .scale_shift (power_shift),
    .smooth      (smooth_active),
    .updated     (updated_power)
  );

  // WEIGHT UPDATE
  logic [31:0] gradient_data;          // Gc
  logic        gradient_clock;
  logic [23:0] weight_real;
  logic [23:0] weight_imag;
  logic        weight_imag_slot;

  pcc_clock_gate u_gradient_gate (
    .clock       (clk),
    .enable      (pass_c & issue[OPERAND_ARRIVAL]),
    .scan_enable (scan_enable),
    .gated_clock (gradient_clock)
  );

  always_ff @(posedge gradient_clock) begin
    gradient_data <= w1_read_data;
  end

  assign weight_imag_slot = issue[OPERAND_ARRIVAL+2];

  pcc_weight_update u_weight_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .in_valid     (pass_c & (issue[OPERAND_ARRIVAL+1] | issue[OPERAND_ARRIVAL+2])),
    .in_imag      (weight_imag_slot),
    .gradient     (weight_imag_slot ? gradient_data[15:0] : gradient_data[31:16]),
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
