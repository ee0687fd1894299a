`timescale 1ns/1ps

module pcc_tb;

  localparam int BLOCK = 256;
  localparam int FRAME = BLOCK + 4;         // error samples and status words of one block
  localparam int LEAD = 448;
  localparam int LATENCY_LIMIT = 3500;
  localparam int SWEEP = 512;
  localparam int RESET_CYCLES = 4;
  localparam int DEPTH = 16384;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_ERRORS = 8;

  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_DEC_RESET = 2;
  localparam int EVENT_RANDOM_START = 3;

  // PORTS
  logic         clk_core;
  logic         rst_core_n;
  logic [31:0]  rx_data;
  logic         rx_valid;
  logic [31:0]  ref_data;
  logic         ref_tag;
  logic         ref_valid;
  logic         ref_ready;
  logic [31:0]  out_data;
  logic         out_tag;
  logic         out_valid;
  logic         clk_dec;
  logic         rst_dec_n;
  logic [127:0] pt_in_data;
  logic         pt_in_valid;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;
  logic [3:0]   pt_credit_in;
  logic [3:0]   pt_credit_out;
  logic [15:0]  scan_in_core;
  logic [15:0]  scan_out_core;
  logic         scan_in_dec;
  logic         scan_out_dec;
  logic         scan_en;
  logic         test_mode;

  pcc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .ref_data      (ref_data),
    .ref_tag       (ref_tag),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_valid     (out_valid),
    .clk_dec       (clk_dec),
    .rst_dec_n     (rst_dec_n),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .pt_credit_in  (pt_credit_in),
    .pt_credit_out (pt_credit_out),
    .scan_in_core  (scan_in_core),
    .scan_out_core (scan_out_core),
    .scan_in_dec   (scan_in_dec),
    .scan_out_dec  (scan_out_dec),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // CASE DATA
  string       test_name;
  real         core_period;
  logic [31:0] params [0:15];
  logic [31:0] rx_memory [0:DEPTH-1];
  logic [63:0] ref_memory [0:DEPTH-1];
  logic [63:0] out_memory [0:DEPTH-1];

  int interval;
  int event_kind;
  int event_cycle;
  int watchdog_cycles;
  int print_figures;
  int minimum_before_event;
  int segment_rx [0:1];
  int segment_ref [0:1];
  int segment_out [0:1];

  // ERRORS
  int error_count = 0;

  task automatic finish_fail();
    $display("BENCH FAIL (%0d errors)", error_count);
    $fatal(1, "pcc_tb: %s failed", test_name);
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (error_count >= MAX_ERRORS)
      finish_fail();
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.2;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // SEGMENT STATE
  int  segment = 0;
  int  rx_base = 0;
  int  ref_base = 0;
  int  out_base = 0;
  bit  waiting = 1'b1;                    // reset or sweep: rx follows ref_ready
  bit  judging = 1'b0;                    // core outputs judged from here on
  int  cycle = 0;
  int  rx_count = 0;
  int  ref_count = 0;
  int  ref_index = 0;
  int  out_index = 0;
  int  delay_now = 0;
  int  delay_next = 0;
  int  delay_switch_cycle = -1;           // a new D enters the ready rule at t(k) + 5
  int  blocks_seen = 0;
  int  boundary_cycle [0:MAX_BLOCKS-1];
  int  last_out_cycle = -1;
  int  wait_cycles = 0;
  int  latency_max = 0;
  int  busy_max = 0;
  bit  finished = 1'b0;
  real dec_reset_time = 0.0;
  logic [31:0] first_sample = '0;
  logic [31:0] junk_sample = '0;
  logic [31:0] rx_drive = '0;
  logic        rx_valid_drive = 1'b0;

  // Sample 0 must meet the first cycle with ref_ready high, which is not
  // known ahead, so the received port follows ref_ready while the sweep runs.
  assign rx_valid = waiting ? 1'b1 : rx_valid_drive;
  assign rx_data = waiting ? (ref_ready === 1'b1 ? first_sample : junk_sample) : rx_drive;

  function automatic int rx_cycle(input int n);
    return n * interval;
  endfunction

  function automatic logic [63:0] ref_word(input int index);
    return ref_memory[ref_base + index];
  endfunction

  function automatic int delay_of_block(input int k);
    logic [63:0] word;
    word = out_memory[out_base + k * FRAME + BLOCK + 3];
    return int'($signed(word[15:0]));
  endfunction

  task automatic start_segment(input int which);
    segment = which;
    rx_base = (which == 0) ? 0 : segment_rx[0];
    ref_base = (which == 0) ? 0 : segment_ref[0];
    out_base = (which == 0) ? 0 : segment_out[0];
    cycle = 0;
    rx_count = 0;
    ref_count = 0;
    ref_index = 0;
    out_index = 0;
    delay_now = 0;
    delay_switch_cycle = -1;
    blocks_seen = 0;
    last_out_cycle = -1;
    first_sample = rx_memory[rx_base];
  endtask

  task automatic assert_dec_reset();
    rst_dec_n = 1'b0;
    dec_reset_time = $realtime;
  endtask

  // CORE STIMULUS
  task automatic drive_random_inputs();
    rx_valid_drive = 1'($urandom);
    rx_drive = $urandom;
    junk_sample = $urandom;
    ref_valid = 1'($urandom);
    ref_tag = 1'($urandom);
    ref_data = $urandom;
    scan_in_core = 16'($urandom);
  endtask

  task automatic drive_segment_inputs();
    logic [63:0] word;
    junk_sample = $urandom;
    scan_in_core = 16'($urandom);
    if (rx_count < segment_rx[segment] && rx_cycle(rx_count) == cycle) begin
      rx_valid_drive = 1'b1;
      rx_drive = rx_memory[rx_base + rx_count];
    end else begin
      rx_valid_drive = 1'b0;
      rx_drive = $urandom;
    end
    word = ref_word(ref_index);
    if (ref_index < segment_ref[segment] && cycle >= int'(word[59:32])) begin
      ref_valid = 1'b1;
      ref_tag = word[60];
      ref_data = word[31:0];
    end else begin
      ref_valid = 1'b0;
      ref_tag = 1'($urandom);
      ref_data = $urandom;
    end
  endtask

  // Reference word 0 is offered through reset and sweep, as an eager memory
  // controller would, so that it is taken in the first ready cycle.
  task automatic drive_sweep_inputs();
    logic [63:0] word;
    rx_valid_drive = 1'b0;
    rx_drive = $urandom;
    junk_sample = $urandom;
    scan_in_core = 16'($urandom);
    word = ref_word(0);
    ref_valid = (word[59:32] == 0);
    ref_tag = word[60];
    ref_data = word[31:0];
  endtask

  // CORE CHECKS
  task automatic check_quiet(input string phase);
    if (ref_ready !== 1'b0)
      report_error($sformatf("ref_ready high during %s", phase));
    if (out_valid !== 1'b0)
      report_error($sformatf("out_valid high during %s", phase));
  endtask

  task automatic check_output();
    logic [63:0] expected;
    logic [31:0] mask;
    logic [31:0] data;
    int position;
    int block;
    position = out_index % FRAME;
    block = out_index / FRAME;
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0)
        report_error($sformatf("out_valid unknown in cycle %0d", cycle));
      if (position != 0 && last_out_cycle == cycle - 1)
        report_error($sformatf("segment %0d block %0d: gap after word %0d in cycle %0d",
                               segment, block, position, cycle));
      return;
    end
    if (out_index >= segment_out[segment]) begin
      report_error($sformatf("unexpected output word %08h tag %0b in cycle %0d", out_data, out_tag, cycle));
      return;
    end
    if (position == 0) begin
      if (block >= blocks_seen) begin
        report_error($sformatf("block %0d output starts in cycle %0d, before its boundary", block, cycle));
      end else begin
        if (cycle - boundary_cycle[block] > latency_max)
          latency_max = cycle - boundary_cycle[block];
        if (cycle - boundary_cycle[block] > LATENCY_LIMIT)
          report_error($sformatf("block %0d output starts %0d cycles after t(k)", block,
                                 cycle - boundary_cycle[block]));
      end
    end else if (last_out_cycle != cycle - 1) begin
      report_error($sformatf("segment %0d block %0d word %0d does not follow the previous word",
                             segment, block, position));
    end
    expected = out_memory[out_base + out_index];
    mask = expected[63:32];
    data = out_data;
    if (out_tag !== (position >= BLOCK))
      report_error($sformatf("segment %0d block %0d word %0d: tag %0b", segment, block, position, out_tag));
    if (((data ^ expected[31:0]) & mask) != 0 || $isunknown(data & mask))
      report_error($sformatf("segment %0d block %0d word %0d: expected %08h (mask %08h) got %08h",
                             segment, block, position, expected[31:0], mask, data));
    if (position == BLOCK + 2 && block >= 2 && int'(data[15:0]) > busy_max)
      busy_max = int'(data[15:0]);
    last_out_cycle = cycle;
    out_index++;
  endtask

  task automatic observe_segment();
    int limit;
    bit expected_ready;
    if (delay_switch_cycle >= 0 && cycle >= delay_switch_cycle) begin
      delay_now = delay_next;
      delay_switch_cycle = -1;
    end
    limit = rx_count - delay_now + LEAD;
    expected_ready = (ref_count - limit) < 0;
    if (ref_ready !== expected_ready)
      report_error($sformatf("segment %0d cycle %0d: ref_ready %0b, expected %0b (ref_count %0d rx_count %0d D %0d)",
                             segment, cycle, ref_ready, expected_ready, ref_count, rx_count, delay_now));
    check_output();

    if (ref_valid && ref_ready === 1'b1) begin
      if (!ref_tag)
        ref_count++;
      ref_index++;
    end
    if (rx_valid_drive) begin
      rx_count++;
      if (rx_count % BLOCK == 0) begin
        if (blocks_seen < MAX_BLOCKS)
          boundary_cycle[blocks_seen] = cycle;
        if ((blocks_seen + 1) * FRAME <= segment_out[segment])
        begin
          delay_next = delay_of_block(blocks_seen);
          delay_switch_cycle = cycle + 5;
        end
        blocks_seen++;
      end
    end
  endtask

  // CORE SEQUENCE
  task automatic core_cycle();
    @(posedge clk_core);
    #1;
  endtask

  // Entered just after a rising edge; leaves just after the edge that
  // follows four edges with the reset low.
  task automatic hold_core_reset(input bit both);
    waiting = 1'b1;
    rst_core_n = 1'b0;
    if (both)
      assert_dec_reset();
    for (int i = 0; i < RESET_CYCLES; i++) begin
      drive_sweep_inputs();
      @(negedge clk_core);
      if (judging || i > 0)
        check_quiet("core reset");
      core_cycle();
    end
    rst_core_n = 1'b1;
    judging = 1'b1;
  endtask

  task automatic sweep_until_ready();
    wait_cycles = 0;
    forever begin
      drive_sweep_inputs();
      @(negedge clk_core);
      if (ref_ready === 1'b1)
        break;
      check_quiet("reset sweep");
      wait_cycles++;
      if (wait_cycles > 4 * SWEEP) begin
        report_error("ref_ready never rises after reset");
        finish_fail();
      end
      core_cycle();
    end
    if (wait_cycles < SWEEP)
      report_error($sformatf("ref_ready rises %0d cycles after reset release, before the sweep ends", wait_cycles));
    $display("segment %0d starts %0d cycles after reset release", segment, wait_cycles);
    rx_valid_drive = 1'b1;
    cycle = 0;
    observe_segment();
    waiting = 1'b0;
    rx_drive = first_sample;
  endtask

  task automatic run_segment(input bit stop_at_event);
    int tail;
    tail = 0;
    forever begin
      core_cycle();
      cycle++;
      if (stop_at_event && cycle == event_cycle) begin
        if (out_index < minimum_before_event)
          report_error($sformatf("only %0d output words before the reset, %0d due", out_index,
                                 minimum_before_event));
        return;
      end
      if (event_kind == EVENT_DEC_RESET && cycle == event_cycle)
        assert_dec_reset();
      drive_segment_inputs();
      @(negedge clk_core);
      observe_segment();
      if (out_index >= segment_out[segment] && rx_count >= segment_rx[segment])
        tail++;
      if (tail > 400)
        return;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $fatal(1, "pcc_tb: no test");
    end
    $readmemh({"tests/cases/", test_name, "/params.hex"}, params);
    $readmemh({"tests/cases/", test_name, "/rx.hex"}, rx_memory);
    $readmemh({"tests/cases/", test_name, "/ref.hex"}, ref_memory);
    $readmemh({"tests/cases/", test_name, "/out.hex"}, out_memory);
    if ($isunknown(params[0]) || params[0] == 0) begin
      $display("BENCH FAIL: case %s has no parameters", test_name);
      $fatal(1, "pcc_tb: no case");
    end
    interval = params[0];
    segment_rx[0] = params[1];
    segment_ref[0] = params[2];
    segment_out[0] = params[3];
    segment_rx[1] = params[4];
    segment_ref[1] = params[5];
    segment_out[1] = params[6];
    event_kind = params[7];
    event_cycle = params[8];
    watchdog_cycles = params[9];
    print_figures = params[10];
    minimum_before_event = params[11];
    $display("test %s: interval %0d, output words %0d and %0d, event %0d at cycle %0d",
             test_name, interval, segment_out[0], segment_out[1], event_kind, event_cycle);

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in_core = '0;
    rx_valid_drive = 1'b0;
    ref_valid = 1'b0;
    ref_tag = 1'b0;
    ref_data = '0;

    // START
    if (event_kind == EVENT_RANDOM_START) begin
      rst_core_n = 1'b1;
      rst_dec_n = 1'b1;
      waiting = 1'b0;
      for (int i = 0; i < event_cycle; i++) begin
        drive_random_inputs();
        core_cycle();
      end
      start_segment(1);
      hold_core_reset(1'b1);
    end else begin
      rst_core_n = 1'b0;
      assert_dec_reset();
      start_segment(0);
      core_cycle();
      hold_core_reset(1'b0);
    end

    // SEGMENTS
    sweep_until_ready();
    if (event_kind == EVENT_CORE_RESET) begin
      run_segment(1'b1);
      start_segment(1);
      hold_core_reset(1'b0);
      sweep_until_ready();
    end
    run_segment(1'b0);

    if (out_index < segment_out[segment])
      report_error($sformatf("segment %0d ends with %0d of %0d output words", segment, out_index,
                             segment_out[segment]));
    finished = 1'b1;
    if (print_figures != 0) begin
      $display("FIGURE block_cycles %0d", busy_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("largest latency %0d cycles, largest busy field %0d", latency_max, busy_max);
    $display("pass-through: %0d words and %0d credit cycles checked", passthrough_words, passthrough_credits);
    if (passthrough_words < 100)
      report_error("pass-through carried fewer than 100 words");
    if (error_count != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_cycles != 0);
    #(watchdog_cycles * core_period);
    $display("watchdog after %0d cycles: segment %0d at cycle %0d, %0d output words", watchdog_cycles,
             segment, cycle, out_index);
    $display("BENCH FAIL");
    $fatal(1, "pcc_tb: watchdog");
  end

  // PASS-THROUGH
  localparam real DEC_PERIOD = 10.4;

  int           passthrough_words = 0;
  int           passthrough_credits = 0;
  bit           dec_judging = 1'b0;
  int           dec_low_edges = 0;
  int           dec_reset_edges = 0;
  int           dec_hold = 0;
  bit           first_allowed = 1'b0;
  bit           stage1_valid = 1'b0;
  bit           stage2_valid = 1'b0;
  logic [127:0] stage1_data = '0;
  logic [127:0] stage2_data = '0;
  bit           stage1_known = 1'b0;
  bit           stage2_known = 1'b0;
  logic [3:0]   credit1 = '0;
  logic [3:0]   credit2 = '0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    clk_dec = 1'b0;
    forever #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    pt_credit_in = '0;
    scan_in_dec = 1'b0;
    forever begin
      @(posedge clk_dec);
      #1;

      // release after four edges and four periods low
      if (rst_dec_n === 1'b0) begin
        dec_low_edges++;
        if (dec_low_edges >= RESET_CYCLES && $realtime - dec_reset_time >= RESET_CYCLES * DEC_PERIOD) begin
          rst_dec_n = 1'b1;
          dec_low_edges = 0;
        end
      end

      // In reset and in the two cycles after it every word and credit is
      // offered, so that any leak shows; the first allowed cycle carries a word.
      pt_in_data = random_word();
      scan_in_dec = 1'($urandom);
      if (rst_dec_n === 1'b0 || dec_hold > 0) begin
        pt_in_valid = 1'b1;
        pt_credit_in = 4'hF;
      end else if (first_allowed) begin
        pt_in_valid = 1'b1;
        pt_credit_in = 4'h9;
        first_allowed = 1'b0;
      end else begin
        pt_in_valid = ($urandom % 3) != 0;
        pt_credit_in = 4'($urandom);
      end

      @(negedge clk_dec);
      if (rst_dec_n === 1'b0) begin
        stage1_valid = 1'b0;
        stage2_valid = 1'b0;
        credit1 = '0;
        credit2 = '0;
        dec_hold = 2;
        if (!dec_judging) begin
          stage1_known = 1'b0;
          stage2_known = 1'b0;
        end
        dec_reset_edges++;
        if (dec_reset_edges >= 2)
          dec_judging = 1'b1;
      end

      if (dec_judging && !finished) begin
        if (pt_out_valid !== stage2_valid)
          report_error($sformatf("pt_out_valid %0b, expected %0b", pt_out_valid, stage2_valid));
        if (pt_credit_out !== credit2)
          report_error($sformatf("pt_credit_out %h, expected %h", pt_credit_out, credit2));
        if (stage2_known && pt_out_data !== stage2_data)
          report_error($sformatf("pt_out_data %h, expected %h", pt_out_data, stage2_data));
        if (stage2_valid)
          passthrough_words++;
        if (credit2 != 0)
          passthrough_credits++;
      end

      // model state after the coming edge
      if (rst_dec_n === 1'b0) begin
        dec_hold = 2;
      end else if (dec_hold > 0) begin
        stage2_valid = stage1_valid;
        credit2 = credit1;
        stage1_valid = 1'b0;
        credit1 = '0;
        dec_hold--;
        first_allowed = (dec_hold == 0);
      end else begin
        if (stage1_valid) begin
          stage2_data = stage1_data;
          stage2_known = stage1_known;
        end
        stage2_valid = stage1_valid;
        credit2 = credit1;
        if (pt_in_valid) begin
          stage1_data = pt_in_data;
          stage1_known = 1'b1;
        end
        stage1_valid = pt_in_valid;
        credit1 = pt_credit_in;
      end
    end
  end

endmodule
