// Read-out of y(k) and d(k), error e = d - y to the framer and into W1.
module pcc_subtractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        start,
  input  logic        buffer,
  input  logic [7:0]  exp_y,
  output logic        busy,
  output logic        done,
  output logic        w0_read_enable,
  output logic [8:0]  w0_read_address,
  input  logic [31:0] w0_read_data,
  output logic        w2_read_enable,
  output logic [8:0]  w2_read_address,
  input  logic [31:0] w2_read_data,
  output logic        w1_write_enable,
  output logic [8:0]  w1_write_address,
  output logic [31:0] w1_write_data,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic [3:0]  output_peak
);

  import pcc_pkg::*;

  // Stage timing, counted from the W0 read request of a word:
  //   0  W0 read (y)
  //   2  W2 read (d), late so that d arrives with the aligned y
  //   3  y arrives, shift
  //   4  round and saturate
  //   5  d arrives, subtract and saturate
  //   6  e on the output and the W1 write request
  localparam int STAGES = SRAM_READ_LATENCY + 3;

  // SHIFT SETTING
  // align(y, ey) is taken as y << (ey + 16) with 16 fraction bits, then
  // rounded. Shifts beyond 0 and 32 change nothing after saturation, so the
  // setting is clamped to that range.
  logic [8:0] shift_wide;
  logic [5:0] shift_setting;
  logic [5:0] shift;             // ey + 16, clamped to 0..32
  logic       read_buffer;       // W2 half of block k

  assign shift_wide = {exp_y[7], exp_y} + 9'sd16;

  always_comb begin
    if (shift_wide[8]) begin
      shift_setting = 6'd0;
    end else if (shift_wide[7:0] > 8'd32) begin
      shift_setting = 6'd32;
    end else begin
      shift_setting = shift_wide[5:0];
    end
  end

  // READ SEQUENCE
  logic       reading;
  logic [7:0] read_index;
  logic       last_read;

  assign last_read = reading & (&read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 8'd0;
      shift <= 6'd0;
      read_buffer <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_index <= 8'd0;
        shift <= shift_setting;
        read_buffer <= buffer;
      end else if (reading) begin
        read_index <= read_index + 8'd1;
        if (last_read) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign w0_read_enable = reading;
  assign w0_read_address = {1'b1, read_index};

  // STAGE VALIDS
  logic [STAGES:1] stage_valid;
  logic [7:0]      d_index_1;
  logic [7:0]      d_index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    d_index_1 <= read_index;
    d_index_2 <= d_index_1;
  end

  assign w2_read_enable = stage_valid[2];
  assign w2_read_address = {read_buffer, d_index_2};

  // ALIGN SHIFT
  logic        shift_clock;
  logic [32:0] shifted_real;     // bits 47:15 of y << shift
  logic [32:0] shifted_imaginary;
  logic [47:0] extended_real;
  logic [47:0] extended_imaginary;

  assign extended_real = {{32{w0_read_data[31]}}, w0_read_data[31:16]} << shift;
  assign extended_imaginary = {{32{w0_read_data[15]}}, w0_read_data[15:0]} << shift;

  pcc_clock_gate u_shift_gate (
    .clock(clk),
    .enable(stage_valid[SRAM_READ_LATENCY]),
    .scan_enable(scan_enable),
    .gated_clock(shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shifted_real <= extended_real[47:15];
    shifted_imaginary <= extended_imaginary[47:15];
  end

  // ROUND AND SATURATE
  logic        aligned_clock;
  logic [15:0] aligned_real;     // sat16(align(y, ey))
  logic [15:0] aligned_imaginary;

  function automatic logic [15:0] round_saturate(input logic [32:0] value);
    logic [33:0] rounded;
    rounded = {value[32], value} + 34'd1;
    if (rounded[33:16] == {18{rounded[33]}}) begin
      return rounded[16:1];
    end else if (rounded[33]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  pcc_clock_gate u_aligned_gate (
    .clock(clk),
    .enable(stage_valid[SRAM_READ_LATENCY+1]),
    .scan_enable(scan_enable),
    .gated_clock(aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_real <= round_saturate(shifted_real);
    aligned_imaginary <= round_saturate(shifted_imaginary);
  end

  // ERROR
  logic        error_clock;
  logic [15:0] error_real;
  logic [15:0] error_imaginary;

  logic [16:0] difference_real;
  logic [16:0] difference_imaginary;

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_real_subtract (
    .a        ({w2_read_data[31], w2_read_data[31:16]}),
    .b        (~{aligned_real[15], aligned_real}),
    .carry_in (1'b1),
    .sum      (difference_real)
  );

  pcc_carry_select_add #(
    .WIDTH (17)
  ) u_imaginary_subtract (
    .a        ({w2_read_data[15], w2_read_data[15:0]}),
    .b        (~{aligned_imaginary[15], aligned_imaginary}),
    .carry_in (1'b1),
    .sum      (difference_imaginary)
  );

  function automatic logic [15:0] saturate_difference(input logic [16:0] difference);
    if (difference[16] == difference[15]) begin
      return difference[15:0];
    end else if (difference[16]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  pcc_clock_gate u_error_gate (
    .clock(clk),
    .enable(stage_valid[STAGES-1]),
    .scan_enable(scan_enable),
    .gated_clock(error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_real <= saturate_difference(difference_real);
    error_imaginary <= saturate_difference(difference_imaginary);
  end

  // OUTPUT AND W1 WRITE
  logic [7:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 8'd0;
    end else if (start) begin
      write_index <= 8'd0;
    end else if (stage_valid[STAGES]) begin
      write_index <= write_index + 8'd1;
    end
  end

  assign sample_valid = stage_valid[STAGES];
  assign sample_data = {error_real, error_imaginary};
  assign w1_write_enable = stage_valid[STAGES];
  assign w1_write_address = {1'b1, write_index};
  assign w1_write_data = {error_real, error_imaginary};

  // PEAK
  // The bit length of the OR of all magnitudes is the largest bit length.
  logic [14:0] magnitude_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_bits <= '0;
    end else if (start) begin
      magnitude_bits <= '0;
    end else if (stage_valid[STAGES]) begin
      magnitude_bits <= magnitude_bits
                      | (error_real[14:0] ^ {15{error_real[15]}})
                      | (error_imaginary[14:0] ^ {15{error_imaginary[15]}});
    end
  end

  always_comb begin
    output_peak = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        output_peak = 4'(bit_index + 1);
      end
    end
  end

  // BUSY AND DONE
  logic last_write;

  assign last_write = stage_valid[STAGES] & (&write_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_write;
      if (start) begin
        busy <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
