// Reset sweep, block schedule, block exponents and status words of the canceller.
module pcc_scheduler
  import pcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  // SWEEP AND STREAMS
  output logic                      sweep_enable,
  output logic [8:0]                sweep_address,
  output logic                      streams_enable,

  // FRONT END
  input  logic                      block_end,
  input  logic [31:0]               block_index,
  output logic                      window_begin,
  input  logic                      window_complete,

  // CONFIGURATION
  input  logic [15:0]               adapt,
  input  logic [15:0]               delay,
  input  logic [7:0]                frac,
  input  logic                      dropped,

  // SUBTRACTOR
  output logic                      subtractor_start,
  output logic                      subtractor_buffer,
  output logic [7:0]                subtractor_exp_y,
  input  logic                      subtractor_busy,
  input  logic                      subtractor_done,
  input  logic [3:0]                subtractor_peak,

  // ENGINES
  output logic [ENGINES-1:0]        engine_start,
  output logic [ENGINES-1:0]        engine_inverse,
  output logic [ENGINES-1:0][1:0]   engine_zero_half,
  output logic [ENGINES-1:0]        engine_window_source,
  output logic [ENGINES-1:0][3:0]   engine_input_peak,
  output logic [ENGINES-1:0]        engine_abort,
  input  logic [ENGINES-1:0]        engine_busy,
  input  logic [ENGINES-1:0]        engine_done,
  input  logic [ENGINES-1:0][3:0]   engine_shift_total,
  input  logic [ENGINES-1:0][3:0]   engine_output_peak,
  output logic                      engine0_on_w1,   // engine 0 works in W1, single engine only

  // BIN PROCESSOR
  output logic                      bin_start,
  output logic [1:0]                bin_pass,
  output logic                      bin_abort,
  input  logic                      bin_busy,
  input  logic                      bin_done,
  input  logic [3:0]                bin_peak,
  output logic [3:0]                step,
  output logic [3:0]                smooth,
  output logic                      freeze,
  output logic [2:0]                leak,
  output logic [7:0]                frac_applied,
  output logic [7:0]                exp_x,
  output logic [7:0]                exp_r,
  output logic [7:0]                exp_gc,

  // OUTPUT FRAMER
  input  logic                      framer_idle,
  output logic [127:0]              status
);

  // STEPS OF A PERIOD
  localparam int READ_OUT = 0;
  localparam int WINDOW_FFT = 1;
  localparam int ERROR_FFT = 2;
  localparam int PASS_B = 3;
  localparam int PASS_A = 4;
  localparam int INVERSE_Y = 5;
  localparam int INVERSE_G = 6;
  localparam int CONSTRAINT_FFT = 7;
  localparam int PASS_C = 8;
  localparam int STEPS = 9;

  localparam int FORWARD_ENGINE = 0;
  localparam int GRADIENT_ENGINE = ENGINES - 1;

  localparam int TRANSFORMS = 5;

  // A single engine takes its transforms in this order of preference, which
  // lets pass B, pass A and pass C overlap the window, gradient inverse and
  // Y inverse transforms.
  function automatic int transform_at(input int rank);
    case (rank)
      0: return ERROR_FFT;
      1: return WINDOW_FFT;
      2: return INVERSE_G;
      3: return CONSTRAINT_FFT;
      default: return INVERSE_Y;
    endcase
  endfunction

  localparam logic [1:0] CODE_PASS_A = 2'd0;
  localparam logic [1:0] CODE_PASS_B = 2'd1;
  localparam logic [1:0] CODE_PASS_C = 2'd2;

  // RESET SWEEP
  logic sweep_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= 9'd0;
      streams_enable <= 1'b0;
    end else begin
      if (!streams_enable && !sweep_active) begin
        sweep_active <= 1'b1;
      end
      if (sweep_active) begin
        sweep_address <= sweep_address + 9'd1;
        if (&sweep_address) begin
          sweep_active <= 1'b0;
          streams_enable <= 1'b1;
        end
      end
    end
  end

  assign sweep_enable = sweep_active;

  // PERIOD STATE
  logic             period_active;     // a block boundary has passed since the sweep
  logic             configured;        // configuration and status of the period are latched
  logic             boundary_delayed;
  logic [STEPS-1:0] step_started;
  logic [STEPS-1:0] step_done;
  logic [STEPS-1:0] step_running;
  logic             period_finished;
  logic             overrun;
  logic             period_late;
  logic [15:0]      busy_count;

  assign step_running = step_started & ~step_done;
  assign period_finished = &step_done;
  assign overrun = period_active & ~period_finished;

  // RESOURCES
  logic               forward_owned;
  logic               gradient_owned;
  logic [ENGINES-1:0] engine_owned;
  logic [ENGINES-1:0] engine_free;
  logic               bin_free;
  logic               subtractor_free;

  assign forward_owned = step_running[WINDOW_FFT] | step_running[INVERSE_Y];
  assign gradient_owned = step_running[ERROR_FFT] | step_running[INVERSE_G] | step_running[CONSTRAINT_FFT];

  if (ENGINES == 1) begin : g_one_engine
    assign engine_owned = forward_owned | gradient_owned;
  end else begin : g_two_engines
    assign engine_owned = {gradient_owned, forward_owned};
  end

  assign engine_free = ~engine_owned & ~engine_busy;
  assign bin_free = ~(step_running[PASS_A] | step_running[PASS_B] | step_running[PASS_C]) & ~bin_busy;
  assign subtractor_free = ~step_running[READ_OUT] & ~subtractor_busy;

  // DEPENDENCIES
  logic [STEPS-1:0] prerequisites;
  logic [STEPS-1:0] prepared;
  logic             schedule_open;

  assign prerequisites[READ_OUT] = framer_idle;
  assign prerequisites[WINDOW_FFT] = step_done[READ_OUT];
  assign prerequisites[ERROR_FFT] = step_done[READ_OUT];
  assign prerequisites[PASS_B] = step_done[ERROR_FFT];
  assign prerequisites[PASS_A] = step_done[WINDOW_FFT] & step_done[PASS_B];
  assign prerequisites[INVERSE_Y] = step_done[PASS_A];
  assign prerequisites[INVERSE_G] = step_done[PASS_B];
  assign prerequisites[CONSTRAINT_FFT] = step_done[INVERSE_G];
  assign prerequisites[PASS_C] = step_done[CONSTRAINT_FFT] & step_done[PASS_A];

  assign schedule_open = period_active & configured & ~block_end;
  assign prepared = prerequisites & ~step_started & {STEPS{schedule_open}};

  // LAUNCH
  logic [STEPS-1:0]   unit_launch;
  logic [STEPS-1:0]   transform_launch;
  logic [STEPS-1:0]   launch;
  logic [ENGINES-1:0] engine_claimed;
  logic               window_waiting;

  assign unit_launch[READ_OUT] = prepared[READ_OUT] & subtractor_free;
  assign unit_launch[WINDOW_FFT] = 1'b0;
  assign unit_launch[ERROR_FFT] = 1'b0;
  assign unit_launch[PASS_B] = prepared[PASS_B] & bin_free;
  assign unit_launch[PASS_A] = prepared[PASS_A] & bin_free;
  assign unit_launch[INVERSE_Y] = 1'b0;
  assign unit_launch[INVERSE_G] = 1'b0;
  assign unit_launch[CONSTRAINT_FFT] = 1'b0;
  assign unit_launch[PASS_C] = prepared[PASS_C] & bin_free;

  always_comb begin
    transform_launch = '0;
    engine_claimed = '0;
    window_waiting = 1'b0;
    for (int rank = 0; rank < TRANSFORMS; rank++) begin
      int number;
      int engine;
      number = transform_at(rank);
      engine = (number == WINDOW_FFT || number == INVERSE_Y) ? FORWARD_ENGINE : GRADIENT_ENGINE;
      if (prepared[number] && engine_free[engine] && !engine_claimed[engine]) begin
        if (number == WINDOW_FFT && !window_complete) begin
          window_waiting = 1'b1;
        end else begin
          transform_launch[number] = 1'b1;
          engine_claimed[engine] = 1'b1;
        end
      end
    end
  end

  assign launch = unit_launch | transform_launch;

  // COMPLETION
  logic [STEPS-1:0] completion;
  logic [STEPS-1:0] finish;

  assign completion[READ_OUT] = subtractor_done;
  assign completion[WINDOW_FFT] = engine_done[FORWARD_ENGINE];
  assign completion[ERROR_FFT] = engine_done[GRADIENT_ENGINE];
  assign completion[PASS_B] = bin_done;
  assign completion[PASS_A] = bin_done;
  assign completion[INVERSE_Y] = engine_done[FORWARD_ENGINE];
  assign completion[INVERSE_G] = engine_done[GRADIENT_ENGINE];
  assign completion[CONSTRAINT_FFT] = engine_done[GRADIENT_ENGINE];
  assign completion[PASS_C] = bin_done;

  // A transform that ends in the boundary cycle itself was still running at
  // t(k), so it counts as stopped and leaves the exponents alone.
  assign finish = completion & step_running & {STEPS{~block_end}};

  // STEP FLAGS AND BUSY COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_active <= 1'b0;
      configured <= 1'b0;
      boundary_delayed <= 1'b0;
      window_begin <= 1'b0;
      step_started <= '0;
      step_done <= '0;
      period_late <= 1'b0;
      busy_count <= 16'd0;
    end else begin
      boundary_delayed <= block_end;

      // The front end derives the window start from the block index and the
      // D applied with block_end, a cycle later, so window_begin follows
      // block_end by two cycles.
      window_begin <= boundary_delayed;

      if (block_end) begin
        period_active <= 1'b1;
        configured <= 1'b0;
        step_started <= '0;
        step_done <= '0;
        period_late <= 1'b0;
        busy_count <= 16'd1;
      end else begin
        if (boundary_delayed) begin
          configured <= 1'b1;
        end
        step_started <= step_started | launch;
        step_done <= step_done | finish;
        if (window_waiting) begin
          period_late <= 1'b1;
        end
        if (period_active && !period_finished && busy_count != 16'hFFFF) begin
          busy_count <= busy_count + 16'd1;
        end
      end
    end
  end

  // CONFIGURATION OF THE PERIOD
  logic        config_clock;
  logic [11:0] config_adapt;
  logic [15:0] config_delay;
  logic [7:0]  config_frac;

  pcc_clock_gate u_config_gate (
    .clock       (clk),
    .enable      (boundary_delayed),
    .scan_enable (scan_enable),
    .gated_clock (config_clock)
  );

  // The parser applies its staged writes with block_end, so the values of
  // the period are taken one cycle later.
  always_ff @(posedge config_clock) begin
    config_adapt <= adapt[11:0];
    config_delay <= delay;
    config_frac <= frac;
  end

  assign step = config_adapt[3:0];
  assign smooth = config_adapt[7:4];
  assign freeze = config_adapt[8];
  assign leak = config_adapt[11:9];
  assign frac_applied = config_frac;

  // PEAKS BETWEEN STEPS
  logic [3:0] peak_e;                  // error block
  logic [3:0] peak_y;                  // Y spectrum
  logic [3:0] peak_g;                  // G spectrum
  logic [3:0] peak_g_time;             // gradient inverse output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_e <= 4'd0;
      peak_y <= 4'd0;
      peak_g <= 4'd0;
      peak_g_time <= 4'd0;
    end else begin
      if (finish[READ_OUT]) begin
        peak_e <= subtractor_peak;
      end
      if (finish[PASS_A]) begin
        peak_y <= bin_peak;
      end
      if (finish[PASS_B]) begin
        peak_g <= bin_peak;
      end
      if (finish[INVERSE_G]) begin
        peak_g_time <= engine_output_peak[GRADIENT_ENGINE];
      end
    end
  end

  // BLOCK EXPONENTS
  logic [7:0] exponent_x;              // eX
  logic [7:0] exponent_r;              // eR
  logic [7:0] exponent_y_spectrum;     // eY
  logic [7:0] exponent_y_time;         // ey
  logic [7:0] exponent_e;              // eE
  logic [7:0] exponent_g;              // eG
  logic [7:0] exponent_g_time;         // gradient inverse output
  logic [7:0] exponent_gc;             // eGc
  logic [7:0] forward_shift;
  logic [7:0] gradient_shift;

  assign forward_shift = {4'd0, engine_shift_total[FORWARD_ENGINE]};
  assign gradient_shift = {4'd0, engine_shift_total[GRADIENT_ENGINE]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_x <= 8'd0;
      exponent_r <= 8'd0;
      exponent_y_spectrum <= 8'd0;
      exponent_y_time <= 8'd0;
      exponent_e <= 8'd0;
      exponent_g <= 8'd0;
      exponent_g_time <= 8'd0;
      exponent_gc <= 8'd0;
    end else begin
      if (finish[WINDOW_FFT]) begin
        exponent_x <= forward_shift;
      end
      if (launch[PASS_A]) begin
        exponent_r <= exponent_x;
        exponent_y_spectrum <= exponent_x + 8'd2;
      end
      if (finish[INVERSE_Y]) begin
        exponent_y_time <= exponent_y_spectrum + forward_shift - 8'd9;
      end
      if (finish[ERROR_FFT]) begin
        exponent_e <= gradient_shift;
      end
      if (launch[PASS_B]) begin
        exponent_g <= exponent_e - exponent_r - 8'd13;
      end
      if (finish[INVERSE_G]) begin
        exponent_g_time <= exponent_g + gradient_shift - 8'd9;
      end
      if (finish[CONSTRAINT_FFT]) begin
        exponent_gc <= exponent_g_time + gradient_shift;
      end
    end
  end

  assign exp_x = exponent_x;
  assign exp_r = exponent_r;
  assign exp_gc = exponent_gc;
  assign subtractor_exp_y = exponent_y_time;
  assign subtractor_buffer = block_index[0];

  // STARTS AND ABORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtractor_start <= 1'b0;
      bin_start <= 1'b0;
      bin_pass <= CODE_PASS_A;
      bin_abort <= 1'b0;
      engine_start <= '0;
      engine_inverse <= '0;
      engine_zero_half <= '0;
      engine_window_source <= '0;
      engine_input_peak <= '0;
      engine_abort <= '0;
    end else begin
      subtractor_start <= launch[READ_OUT];
      bin_start <= launch[PASS_A] | launch[PASS_B] | launch[PASS_C];
      bin_abort <= block_end & overrun;
      engine_start <= '0;
      engine_abort <= {ENGINES{block_end & overrun}};

      if (launch[PASS_A]) begin
        bin_pass <= CODE_PASS_A;
      end
      if (launch[PASS_B]) begin
        bin_pass <= CODE_PASS_B;
      end
      if (launch[PASS_C]) begin
        bin_pass <= CODE_PASS_C;
      end

      if (launch[WINDOW_FFT]) begin
        engine_start[FORWARD_ENGINE] <= 1'b1;
        engine_inverse[FORWARD_ENGINE] <= 1'b0;
        engine_zero_half[FORWARD_ENGINE] <= 2'd0;
        engine_window_source[FORWARD_ENGINE] <= 1'b1;
        engine_input_peak[FORWARD_ENGINE] <= 4'd15;
      end
      if (launch[INVERSE_Y]) begin
        engine_start[FORWARD_ENGINE] <= 1'b1;
        engine_inverse[FORWARD_ENGINE] <= 1'b1;
        engine_zero_half[FORWARD_ENGINE] <= 2'd0;
        engine_window_source[FORWARD_ENGINE] <= 1'b0;
        engine_input_peak[FORWARD_ENGINE] <= peak_y;
      end
      if (launch[ERROR_FFT]) begin
        engine_start[GRADIENT_ENGINE] <= 1'b1;
        engine_inverse[GRADIENT_ENGINE] <= 1'b0;
        engine_zero_half[GRADIENT_ENGINE] <= 2'd1;
        engine_window_source[GRADIENT_ENGINE] <= 1'b0;
        engine_input_peak[GRADIENT_ENGINE] <= peak_e;
      end
      if (launch[INVERSE_G]) begin
        engine_start[GRADIENT_ENGINE] <= 1'b1;
        engine_inverse[GRADIENT_ENGINE] <= 1'b1;
        engine_zero_half[GRADIENT_ENGINE] <= 2'd0;
        engine_window_source[GRADIENT_ENGINE] <= 1'b0;
        engine_input_peak[GRADIENT_ENGINE] <= peak_g;
      end
      if (launch[CONSTRAINT_FFT]) begin
        engine_start[GRADIENT_ENGINE] <= 1'b1;
        engine_inverse[GRADIENT_ENGINE] <= 1'b0;
        engine_zero_half[GRADIENT_ENGINE] <= 2'd2;
        engine_window_source[GRADIENT_ENGINE] <= 1'b0;
        engine_input_peak[GRADIENT_ENGINE] <= peak_g_time;
      end
    end
  end

  // ARRAY OF ENGINE 0
  // With two engines the select is tied low instead of being a register that only its reset
  // assigns, because yosys-slang reads such a register as undefined.
  if (ENGINES == 1) begin : g_one_engine_array
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine0_on_w1 <= 1'b0;
      end else begin
        if (launch[WINDOW_FFT] || launch[INVERSE_Y]) begin
          engine0_on_w1 <= 1'b0;
        end
        if (launch[ERROR_FFT] || launch[INVERSE_G] || launch[CONSTRAINT_FFT]) begin
          engine0_on_w1 <= 1'b1;
        end
      end
    end
  end else begin : g_two_engine_arrays
    assign engine0_on_w1 = 1'b0;
  end

  // STATUS OF THE BLOCK
  logic        status_clock;
  logic [15:0] status_block;
  logic [31:0] status_exponents;
  logic [3:0]  status_flags;
  logic [15:0] status_busy;
  logic [3:0]  closing_flags;
  logic [15:0] closing_busy;

  // Block 0 follows the sweep, not a period, so it reports zero flags and busy cycles
  assign closing_flags = period_active ? {config_adapt[8], dropped, period_late, overrun} : 4'd0;
  assign closing_busy = !period_active ? 16'd0 : overrun ? 16'hFFFF : busy_count;

  pcc_clock_gate u_status_gate (
    .clock       (clk),
    .enable      (block_end),
    .scan_enable (scan_enable),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_block <= block_index[15:0];
    status_exponents <= {exponent_r, exponent_y_time, exponent_e, exponent_gc};
    status_flags <= closing_flags;
    status_busy <= closing_busy;
  end

  assign status = {8'h5A, 8'h03, status_block,
                   status_exponents,
                   4'd0, status_flags, 8'd0, status_busy,
                   4'd0, config_adapt, config_delay};

endmodule
