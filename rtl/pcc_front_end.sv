// Received and reference stream capture, reference pacing and the rotated window read path.
module pcc_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic [31:0] ref_data,
  input  logic        ref_tag,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic        streams_enable,
  input  logic [15:0] delay,
  input  logic [31:0] doppler_rate,
  output logic        block_end,
  output logic [31:0] block_index,
  output logic        sample_taken,
  output logic        config_valid,
  output logic [31:0] config_data,
  output logic        w2_write_enable,
  output logic [8:0]  w2_write_address,
  output logic [31:0] w2_write_data,
  output logic        v_write_enable,
  output logic [9:0]  v_write_address,
  output logic [31:0] v_write_data,
  input  logic        window_begin,
  output logic        window_complete,
  input  logic        window_enable,
  input  logic [8:0]  window_index,
  output logic        window_valid,
  output logic [31:0] window_data,
  output logic        v_read_enable,
  output logic [9:0]  v_read_address,
  input  logic [31:0] v_read_data
);

  import pcc_pkg::*;

  localparam int WINDOW_LATENCY = 1 + SRAM_READ_LATENCY + ROTATOR_LATENCY;

  // PIN REGISTERS
  logic        running;          // sweep has ended
  logic        rx_taken;         // rx transfer in the previous cycle
  logic        ref_taken;        // ref transfer in the previous cycle
  logic        ref_tag_held;
  logic [31:0] rx_word;
  logic [31:0] ref_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rx_taken <= 1'b0;
      ref_taken <= 1'b0;
      ref_tag_held <= 1'b0;
    end else begin
      running <= streams_enable;
      rx_taken <= rx_valid & running;
      ref_taken <= ref_valid & ref_ready;
      ref_tag_held <= ref_tag;
    end
  end

  always_ff @(posedge clk) begin
    rx_word <= rx_data;
    ref_word <= ref_data;
  end

  logic reference_sample;

  assign reference_sample = ref_taken & ~ref_tag_held;

  // SAMPLE COUNTS
  logic [31:0] rx_count;
  logic [31:0] ref_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
      ref_count <= '0;
    end else begin
      rx_count <= rx_count + {31'd0, rx_taken};
      ref_count <= ref_count + {31'd0, reference_sample};
    end
  end

  // REFERENCE PACING
  // The counts above trail the pins by one cycle. The ready register is
  // therefore loaded through a small mux from the pin transfers of the
  // current cycle, so that each cycle's ref_ready sees the counts at its
  // start. A change of D reaches the slack through a registered step, which
  // keeps the adders short. A new D thus enters the rule three cycles after
  // it appears on the delay input.
  logic [15:0] delay_held;       // D of the previous cycle
  logic [16:0] delay_step;       // D of the previous cycle less D of this cycle
  logic [16:0] delay_step_less;  // the same less one, for a reference sample
  logic [31:0] slack;            // rx_count - ref_count - D two cycles back + WINDOW_LEAD
  logic [16:0] slack_step;       // step of the update in this cycle
  logic [16:0] step_held;        // delay step of the previous cycle
  logic [16:0] step_less_held;   // the same less one
  logic        sample_held;      // reference sample at the pins in the previous cycle
  logic        slack_from_minus_1;
  logic        slack_from_0;
  logic        slack_from_1;
  logic        slack_from_2;
  logic        slack_from_3;
  logic        rx_pin_taken;
  logic        ref_pin_sample;
  logic        ready_next;

  assign slack_from_minus_1 = ~slack[31] | (&slack);
  assign slack_from_0 = ~slack[31];
  assign slack_from_1 = ~slack[31] & (|slack[30:0]);
  assign slack_from_2 = ~slack[31] & (|slack[30:1]);
  assign slack_from_3 = ~slack[31] & ((|slack[30:2]) | (&slack[1:0]));

  assign rx_pin_taken = rx_valid & running;
  assign ref_pin_sample = ref_valid & ~ref_tag & ref_ready;

  // ready for the next cycle from this cycle's and the pins' transfers
  always_comb begin
    case ({rx_taken, reference_sample, rx_pin_taken, ref_pin_sample})
      4'b1010: ready_next = slack_from_minus_1;
      4'b1000,
      4'b1110,
      4'b1011,
      4'b0010: ready_next = slack_from_0;
      4'b0101: ready_next = slack_from_3;
      4'b0100,
      4'b0111,
      4'b1101,
      4'b0001: ready_next = slack_from_2;
      default: ready_next = slack_from_1;
    endcase
  end

  // A reference sample takes the step less one, and the received sample
  // enters as the carry, so the update is a single addition. The pin
  // transfer, which is the reference sample of the next cycle, is registered
  // alone and both steps beside it, and the choice is made after the
  // registers. Choosing before them let synthesis fold the select into the
  // step's carry chain, 17 bits deep behind the ref_valid pin.
  assign delay_step = {delay_held[15], delay_held} - {delay[15], delay};
  assign delay_step_less = {delay_held[15], delay_held} + {~delay[15], ~delay};

  // Above bit 17 the step is only its sign, so the high part of the sum is
  // the high part of the slack, one more or one less, chosen by the sign and
  // the carry of the low part.
  logic [17:0] slack_low;
  logic [14:0] slack_high_up;
  logic [14:0] slack_high_down;
  logic [14:0] slack_high_next;
  logic [31:0] slack_next;

  pcc_carry_select_add #(
    .WIDTH (18)
  ) u_slack_add (
    .a        ({1'b0, slack[16:0]}),
    .b        ({1'b0, slack_step}),
    .carry_in (rx_taken),
    .sum      (slack_low)
  );

  assign slack_high_up = slack[31:17] + 15'd1;
  assign slack_high_down = slack[31:17] - 15'd1;

  always_comb begin
    if (slack_step[16] == slack_low[17]) begin
      slack_high_next = slack[31:17];
    end else if (slack_low[17]) begin
      slack_high_next = slack_high_up;
    end else begin
      slack_high_next = slack_high_down;
    end
  end

  assign slack_next = {slack_high_next, slack_low[16:0]};
  assign slack_step = sample_held ? step_less_held : step_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_held <= '0;
      step_held <= '0;
      step_less_held <= '0;
      sample_held <= 1'b0;
      slack <= 32'(WINDOW_LEAD);
      ref_ready <= 1'b0;
    end else begin
      delay_held <= delay;
      step_held <= delay_step;
      step_less_held <= delay_step_less;
      sample_held <= ref_pin_sample;
      slack <= slack_next;
      ref_ready <= streams_enable & ready_next;
    end
  end

  // BLOCK BOUNDARY
  logic        block_clock;
  logic [23:0] block_held;       // k of the last block_end
  logic [23:0] block_ahead;      // k + 2

  assign block_end = rx_taken & (&rx_count[7:0]);

  // This gate and the window gate below are also open while rst_n is low,
  // so that their registers take the reset from a clock edge when the reset
  // has no falling edge, as at power-up.
  pcc_clock_gate u_block_gate (
    .clock(clk),
    .enable(block_end | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_held <= '0;
      block_ahead <= 24'd2;
    end else begin
      block_held <= rx_count[31:8];
      block_ahead <= rx_count[31:8] + 24'd2;
    end
  end

  assign block_index = {8'd0, block_end ? rx_count[31:8] : block_held};

  // STREAM WRITES
  assign w2_write_enable = rx_taken;
  assign w2_write_address = rx_count[8:0];
  assign w2_write_data = rx_word;

  assign v_write_enable = reference_sample;
  assign v_write_address = ref_count[9:0];
  assign v_write_data = ref_word;

  assign sample_taken = reference_sample;
  assign config_valid = ref_taken & ref_tag_held;
  assign config_data = ref_word;

  // WINDOW START
  // 256 (k + 1) - 128 is {k, 8'h80}, so w0 + 512 is {k + 2, 8'h80} - D. Its
  // negative is kept in a register loaded every cycle, which window_begin
  // only latches. The register holds the values of the previous cycle, and D
  // and k change at block_end, so window_begin must come at least two cycles
  // after block_end. Only w0 mod 1024 is kept for the addresses.
  logic        window_clock;
  logic [31:0] window_bias;      // -(w0 + 512) of a window starting now
  logic [31:0] window_limit;     // -(w0 + 512) of the latched window
  logic [9:0]  window_offset;    // w0 mod 1024
  logic        block_recent;     // block_end in the previous cycle
  logic [31:0] window_bias_next;
  logic [31:0] remaining_next;   // ref_count - (w0 + 512) of the next cycle

  pcc_carry_select_add #(
    .WIDTH (32)
  ) u_bias_add (
    .a        ({{16{delay[15]}}, delay}),
    .b        (~{block_ahead, 8'h80}),
    .carry_in (1'b1),
    .sum      (window_bias_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bias <= -32'sd640;
      block_recent <= 1'b0;
    end else begin
      window_bias <= window_bias_next;
      block_recent <= block_end;
    end
  end

  pcc_clock_gate u_window_gate (
    .clock(clk),
    .enable(window_begin | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_offset <= '0;
      window_limit <= -32'sd512;
    end else begin
      window_offset <= {block_held[1:0], 8'h80} - delay[9:0];
      window_limit <= window_bias;
    end
  end

  // WINDOW COMPLETE
  // The sign of ref_count - (w0 + 512) of the next cycle is registered, so
  // that window_complete leaves a register. It takes the new window two
  // cycles after window_begin; the scheduler asks for it only after the
  // read-out of the block, hundreds of cycles later.
  pcc_carry_select_add #(
    .WIDTH (32)
  ) u_remaining_add (
    .a        (ref_count),
    .b        (window_limit),
    .carry_in (reference_sample),
    .sum      (remaining_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_complete <= 1'b0;
    end else begin
      window_complete <= ~remaining_next[31];
    end
  end

  // WINDOW START CHECK
  // The check waits for a cycle with rst_n low, since the state before the
  // first reset is arbitrary. The flag exists only for the assertion.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && window_begin) begin
      assert (!(block_end | block_recent));
    end
  end

  // WINDOW READ
  logic       request_valid;
  logic [8:0] request_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= window_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= window_index;
  end

  assign v_read_enable = request_valid;
  assign v_read_address = window_offset + {1'b0, request_index};

  // DOPPLER ROTATION
  logic [9:0] phase;

  pcc_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .window_begin(window_begin),
    .doppler_rate(doppler_rate),
    .request_valid(request_valid),
    .request_index(request_index),
    .phase(phase)
  );

  pcc_rotator u_rotator (
    .clk(clk),
    .sample_in(v_read_data),
    .phase(phase),
    .sample_out(window_data)
  );

  logic [WINDOW_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[WINDOW_LATENCY-2:0], window_enable};
    end
  end

  assign window_valid = valid_pipe[WINDOW_LATENCY-1];

endmodule
