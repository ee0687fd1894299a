// In-place 512-point transform engine working on one array in three passes of radix-2^3 groups.
module pcc_fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        start,
  input  logic        inverse,
  input  logic [1:0]  zero_half,
  input  logic        window_source,
  input  logic [3:0]  input_peak,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [3:0]  shift_total,
  output logic [3:0]  output_peak,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        window_enable,
  output logic [8:0]  window_index,
  input  logic        window_valid,
  input  logic [31:0] window_data
);

  // TRANSFORM CONTROL
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] LAST = 2'd2;   // last write request of the transform goes out
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]  state;
  logic [1:0]  pass;
  logic        transform_inverse;
  logic [1:0]  transform_zero_half;
  logic        transform_window_source;
  logic [4:0]  shift_select;           // pass shift s (0..4), one-hot
  logic [14:0] peak;                   // OR of |part| over the words written in this pass
  logic [14:0] written_peak;           // the same with the word in the write register
  logic        peak_taken;             // the pass's last word is in the write register
  logic        clear;
  logic        write_next;
  logic        write_last;
  logic        pass_end;
  logic        pass_start;
  logic [3:0]  peak_bits;
  logic [2:0]  input_shift;
  logic [2:0]  next_shift;

  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  function automatic logic [2:0] pass_shift(input logic [3:0] peak_in);
    pass_shift = (peak_in > 4'd11) ? 3'(peak_in - 4'd11) : 3'd0;
  endfunction

  assign clear = start | abort;
  assign pass_end = (state == RUN) & write_next & write_last;
  assign pass_start = (start & ~abort) | (pass_end & (pass != 2'd2) & ~abort);
  assign peak_bits = bit_length(written_peak);
  assign input_shift = pass_shift(input_peak);
  assign next_shift = pass_shift(peak_bits);

  // The next pass starts reading at once; its shift is needed only by its first writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_taken <= 1'b0;
    end else begin
      peak_taken <= pass_end & ~clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 2'd0;
      transform_inverse <= 1'b0;
      transform_zero_half <= 2'd0;
      transform_window_source <= 1'b0;
      shift_select <= 5'd1;
      shift_total <= 4'd0;
      output_peak <= 4'd0;
    end else if (abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= RUN;
      pass <= 2'd0;
      transform_inverse <= inverse;
      transform_zero_half <= zero_half;
      transform_window_source <= window_source & ~inverse;
      shift_select <= 5'd1 << input_shift;
      shift_total <= {1'b0, input_shift};
    end else begin
      case (state)
        RUN: begin
          if (pass_end) begin
            if (pass == 2'd2) begin
              state <= LAST;
            end else begin
              pass <= pass + 2'd1;
            end
          end
          if (peak_taken) begin
            shift_select <= 5'd1 << next_shift;
            shift_total <= shift_total + {1'b0, next_shift};
          end
        end
        LAST: begin
          state <= DONE;
          output_peak <= peak_bits;
        end
        DONE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == DONE);

  // SEQUENCER
  logic       sequencer_read_enable;
  logic       sequencer_window_enable;
  logic       load_enable;
  logic       load_from_window;
  logic       load_lane;
  logic [2:0] load_slot;
  logic       issue_valid;
  logic       issue_lane;
  logic [1:0] issue_stage;
  logic [1:0] issue_butterfly;
  logic [2:0] issue_slot_a;
  logic [2:0] issue_slot_b;
  logic       issue_zero_a;
  logic       issue_zero_b;
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic       cosine_negative;
  logic [8:0] next_write_address;

  pcc_fft_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .pass_start(pass_start),
    .running(state == RUN),
    .pass(pass),
    .inverse(transform_inverse),
    .zero_half(transform_zero_half),
    .window_source(transform_window_source),
    .read_enable(sequencer_read_enable),
    .read_address(read_address),
    .read_valid(read_valid),
    .window_enable(sequencer_window_enable),
    .window_index(window_index),
    .window_valid(window_valid),
    .load_enable(load_enable),
    .load_from_window(load_from_window),
    .load_lane(load_lane),
    .load_slot(load_slot),
    .issue_valid(issue_valid),
    .issue_lane(issue_lane),
    .issue_stage(issue_stage),
    .issue_butterfly(issue_butterfly),
    .issue_slot_a(issue_slot_a),
    .issue_slot_b(issue_slot_b),
    .issue_zero_a(issue_zero_a),
    .issue_zero_b(issue_zero_b),
    .sine_index(sine_index),
    .cosine_index(cosine_index),
    .cosine_negative(cosine_negative),
    .write_next(write_next),
    .write_address(next_write_address),
    .write_last(write_last));

  // Requests stop in the cycle of start or abort itself.
  assign read_enable = sequencer_read_enable & ~clear;
  assign window_enable = sequencer_window_enable & ~clear;

  // GROUP BUFFERS
  // Two lanes of eight 20-bit complex words. Returned words enter through the load port,
  // butterfly k of stages 0 and 1 writes its results back into slots 2k and 2k + 1.
  logic [31:0]        load_word;
  logic               result_valid;
  logic               result_lane;
  logic [1:0]         result_stage;
  logic [1:0]         result_butterfly;
  logic signed [19:0] result0_re;
  logic signed [19:0] result0_im;
  logic signed [19:0] result1_re;
  logic signed [19:0] result1_im;
  logic signed [19:0] buffer_re [16];
  logic signed [19:0] buffer_im [16];

  assign load_word = load_from_window ? window_data : read_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic               load_hit;
      logic               result_hit;
      logic               clock_word;
      logic signed [19:0] word_re;
      logic signed [19:0] word_im;

      assign load_hit = load_enable && load_lane == lane[0] && load_slot == slot[2:0];
      assign result_hit = result_valid && result_stage != 2'd2 && result_lane == lane[0] && result_butterfly == slot[2:1];

      pcc_clock_gate u_gate_word (
        .clock(clk),
        .enable(load_hit | result_hit),
        .scan_enable(scan_enable),
        .gated_clock(clock_word));

      always_ff @(posedge clock_word) begin
        if (load_hit) begin
          word_re <= 20'(signed'(load_word[31:16]));
          word_im <= 20'(signed'(load_word[15:0]));
        end else if (slot[0]) begin
          word_re <= result1_re;
          word_im <= result1_im;
        end else begin
          word_re <= result0_re;
          word_im <= result0_im;
        end
      end

      assign buffer_re[lane * 8 + slot] = word_re;
      assign buffer_im[lane * 8 + slot] = word_im;
    end
  end

  // OPERAND FETCH
  logic signed [19:0] operand_a_re;
  logic signed [19:0] operand_a_im;
  logic signed [19:0] operand_b_re;
  logic signed [19:0] operand_b_im;

  assign operand_a_re = issue_zero_a ? 20'sd0 : buffer_re[{issue_lane, issue_slot_a}];
  assign operand_a_im = issue_zero_a ? 20'sd0 : buffer_im[{issue_lane, issue_slot_a}];
  assign operand_b_re = issue_zero_b ? 20'sd0 : buffer_re[{issue_lane, issue_slot_b}];
  assign operand_b_im = issue_zero_b ? 20'sd0 : buffer_im[{issue_lane, issue_slot_b}];

  // BUTTERFLY
  pcc_butterfly u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .flush(clear),
    .inverse(transform_inverse),
    .valid_in(issue_valid),
    .a_re(operand_a_re),
    .a_im(operand_a_im),
    .b_re(operand_b_re),
    .b_im(operand_b_im),
    .sine_index(sine_index),
    .cosine_index(cosine_index),
    .cosine_negative(cosine_negative),
    .valid_out(result_valid),
    .out0_re(result0_re),
    .out0_im(result0_im),
    .out1_re(result1_re),
    .out1_im(result1_im));

  // Butterfly tags follow the five register stages of the butterfly.
  logic [4:0] tag_input;
  logic [4:0] tag_operand;
  logic [4:0] tag_product;
  logic [4:0] tag_sum;
  logic [4:0] tag_result;

  always_ff @(posedge clk) begin
    tag_input <= {issue_lane, issue_stage, issue_butterfly};
    tag_operand <= tag_input;
    tag_product <= tag_operand;
    tag_sum <= tag_product;
    tag_result <= tag_sum;
  end

  assign result_lane = tag_result[4];
  assign result_stage = tag_result[3:2];
  assign result_butterfly = tag_result[1:0];

  // PASS SCALING
  // rnd(v, s) is taken as (v >>> s) plus bit s - 1 of v, in two register stages. The sums of
  // a pass stay below 2**19, so the shift never leaves 20 bits. Saturation is decided from
  // the upper bits and the carry out of the lower fifteen, beside the 16-bit increment.
  function automatic logic [20:0] shift_part(input logic signed [19:0] value, input logic [4:0] select);
    logic signed [19:0] shifted;
    logic               round_bit;
    shifted = value;
    round_bit = 1'b0;
    if (select[1]) begin
      shifted = value >>> 1;
      round_bit = value[0];
    end
    if (select[2]) begin
      shifted = value >>> 2;
      round_bit = value[1];
    end
    if (select[3]) begin
      shifted = value >>> 3;
      round_bit = value[2];
    end
    if (select[4]) begin
      shifted = value >>> 4;
      round_bit = value[3];
    end
    shift_part = {round_bit, shifted};
  endfunction

  function automatic logic [15:0] round_part(input logic [20:0] shifted);
    logic [4:0] upper;
    logic       carry;
    logic       in_range;
    upper = shifted[19:15];
    carry = shifted[20] & (&shifted[14:0]);
    in_range = (upper == 5'b00000 && !carry) || upper == 5'b11111 || (upper == 5'b11110 && carry);
    if (in_range) begin
      round_part = shifted[15:0] + 16'(shifted[20]);
    end else if (upper[4]) begin
      round_part = 16'h8000;
    end else begin
      round_part = 16'h7fff;
    end
  endfunction

  logic        shift_load;
  logic        final_valid;
  logic [1:0]  final_butterfly;
  logic [20:0] shifted0_re;
  logic [20:0] shifted0_im;
  logic [20:0] shifted1_re;
  logic [20:0] shifted1_im;
  logic        clock_shifted;
  logic [31:0] scaled0;
  logic [31:0] scaled1;

  assign shift_load = result_valid && result_stage == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= shift_load & ~clear;
    end
  end

  pcc_clock_gate u_gate_shifted (
    .clock(clk),
    .enable(shift_load),
    .scan_enable(scan_enable),
    .gated_clock(clock_shifted));

  always_ff @(posedge clock_shifted) begin
    final_butterfly <= result_butterfly;
    shifted0_re <= shift_part(result0_re, shift_select);
    shifted0_im <= shift_part(result0_im, shift_select);
    shifted1_re <= shift_part(result1_re, shift_select);
    shifted1_im <= shift_part(result1_im, shift_select);
  end

  assign scaled0 = {round_part(shifted0_re), round_part(shifted0_im)};
  assign scaled1 = {round_part(shifted1_re), round_part(shifted1_im)};

  // WRITE QUEUE
  // The first results of a stage-2 burst are written at once, the second ones are held and
  // follow in the next four cycles. Bursts come at least twelve cycles apart.
  logic [31:0] held [4];
  logic        drain_active;
  logic [1:0]  drain_index;
  logic [31:0] next_write_data;

  for (genvar index = 0; index < 4; index++) begin : g_held
    logic        clock_held;
    logic        held_load;
    logic [31:0] held_word;

    assign held_load = final_valid && final_butterfly == index[1:0];

    pcc_clock_gate u_gate_held (
      .clock(clk),
      .enable(held_load),
      .scan_enable(scan_enable),
      .gated_clock(clock_held));

    always_ff @(posedge clock_held) begin
      held_word <= scaled1;
    end

    assign held[index] = held_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_index <= 2'd0;
    end else if (clear) begin
      drain_active <= 1'b0;
      drain_index <= 2'd0;
    end else if (final_valid && final_butterfly == 2'd3) begin
      drain_active <= 1'b1;
      drain_index <= 2'd0;
    end else if (drain_active) begin
      drain_index <= drain_index + 2'd1;
      if (drain_index == 2'd3) begin
        drain_active <= 1'b0;
      end
    end
  end

  assign write_next = final_valid | drain_active;
  assign next_write_data = final_valid ? scaled0 : held[drain_index];

  // WRITE PORT
  logic write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= write_next & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= next_write_address;
    write_data <= next_write_data;
  end

  assign write_enable = write_request & ~clear;

  // OUTPUT PEAK
  // The peak is taken from the write register, so the last word of a pass is counted in the
  // cycle of its write request, one cycle after the pass has ended.
  function automatic logic [14:0] magnitude_bits(input logic [15:0] part);
    magnitude_bits = part[14:0] ^ {15{part[15]}};
  endfunction

  assign written_peak = peak | (write_request ? (magnitude_bits(write_data[31:16]) | magnitude_bits(write_data[15:0])) : 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 15'd0;
    end else if (start | peak_taken) begin
      peak <= 15'd0;
    end else begin
      peak <= written_peak;
    end
  end

endmodule
