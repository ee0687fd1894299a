// Four-state check of pcc after reset, for Icarus Verilog on a netlist.
//
// Every register and memory of the netlist starts unknown. Both clocks run,
// scan_en and test_mode are held low and every other input is driven to a
// known idle value. After a few cycles both resets are asserted for their
// specified minimum (four cycles of their own clock, doc/interface.rst) and
// released. From the first sampling edge after each release on, every
// one-bit output of its domain must be 0 or 1:
//   clk_core: ref_ready, out_valid, out_tag, scan_out_core[15:0]
//   clk_dec:  pt_out_valid, pt_credit_out[3:0], scan_out_dec
// Outputs are sampled at the falling edge of their clock, half a cycle after
// the rising edge that updates them.
//
// Plusargs (all optional):
//   +core_reset_cycles=N  clk_core cycles with rst_core_n low (default 4; 0: never asserted)
//   +dec_reset_cycles=N   clk_dec cycles with rst_dec_n low (default 4; 0: never asserted)
//   +pre_cycles=N         clk_core cycles with both resets high before they are asserted (default 3)
//   +cycles=N             clk_core cycles checked after the core reset ends (default 4000)
//   +no_scan_outputs      leave scan_out_core and scan_out_dec out of the check
//
// The last line is FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 12.2;
  localparam real DEC_PERIOD = 10.4;
  localparam integer MAX_REPORTS = 20;

  reg          clk_core;
  reg          rst_core_n;
  reg  [31:0]  rx_data;
  reg          rx_valid;
  reg  [31:0]  ref_data;
  reg          ref_tag;
  reg          ref_valid;
  wire         ref_ready;
  wire [31:0]  out_data;
  wire         out_tag;
  wire         out_valid;
  reg          clk_dec;
  reg          rst_dec_n;
  reg  [127:0] pt_in_data;
  reg          pt_in_valid;
  wire [127:0] pt_out_data;
  wire         pt_out_valid;
  reg  [3:0]   pt_credit_in;
  wire [3:0]   pt_credit_out;
  reg  [15:0]  scan_in_core;
  wire [15:0]  scan_out_core;
  reg          scan_in_dec;
  wire         scan_out_dec;
  reg          scan_en;
  reg          test_mode;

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

  integer core_reset_cycles;
  integer dec_reset_cycles;
  integer pre_cycles;
  integer cycles;
  reg     check_scan;

  // SETTINGS AND IDLE INPUTS
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 4;
    if (!$value$plusargs("dec_reset_cycles=%d", dec_reset_cycles)) dec_reset_cycles = 4;
    if (!$value$plusargs("pre_cycles=%d", pre_cycles)) pre_cycles = 3;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    check_scan = !$test$plusargs("no_scan_outputs");
    $display("fourstate: core reset %0d cycles, decoder reset %0d cycles, %0d cycles before, %0d after",
             core_reset_cycles, dec_reset_cycles, pre_cycles, cycles);
    if (!check_scan)
      $display("fourstate: scan_out_core and scan_out_dec are not checked");
    scan_en = 1'b0;
    test_mode = 1'b0;
    rx_data = 32'd0;
    rx_valid = 1'b0;
    ref_data = 32'd0;
    ref_tag = 1'b0;
    ref_valid = 1'b0;
    pt_in_data = 128'd0;
    pt_in_valid = 1'b0;
    pt_credit_in = 4'd0;
    scan_in_core = 16'd0;
    scan_in_dec = 1'b0;
    rst_core_n = 1'b1;
    rst_dec_n = 1'b1;
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_dec = 1'b0;
    #(DEC_PERIOD / 4.0);
    forever #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec;
  end

  // RESETS
  // Each reset changes just after a falling edge of its clock and is held
  // low over the given number of rising edges.
  reg core_released;
  reg dec_released;

  initial begin
    core_released = 1'b0;
    #1;
    repeat (pre_cycles) @(negedge clk_core);
    if (core_reset_cycles > 0) begin
      @(negedge clk_core);
      #1 rst_core_n = 1'b0;
      repeat (core_reset_cycles) @(posedge clk_core);
      @(negedge clk_core);
      #1 rst_core_n = 1'b1;
      $display("fourstate: rst_core_n released at %0.1f ns", $realtime);
    end else begin
      @(negedge clk_core);
      $display("fourstate: rst_core_n never asserted");
    end
    core_released = 1'b1;
  end

  initial begin
    dec_released = 1'b0;
    #1;
    repeat (pre_cycles) @(negedge clk_dec);
    if (dec_reset_cycles > 0) begin
      @(negedge clk_dec);
      #1 rst_dec_n = 1'b0;
      repeat (dec_reset_cycles) @(posedge clk_dec);
      @(negedge clk_dec);
      #1 rst_dec_n = 1'b1;
      $display("fourstate: rst_dec_n released at %0.1f ns", $realtime);
    end else begin
      @(negedge clk_dec);
      $display("fourstate: rst_dec_n never asserted");
    end
    dec_released = 1'b1;
  end

  // CHECKS
  reg     finished = 1'b0;
  integer core_samples = 0;
  integer dec_samples = 0;
  integer unknown_samples = 0;
  integer reports = 0;
  integer unknown_ref_ready = 0;
  integer unknown_out_valid = 0;
  integer unknown_out_tag = 0;
  integer unknown_scan_out_core = 0;
  integer unknown_pt_out_valid = 0;
  integer unknown_pt_credit_out = 0;
  integer unknown_scan_out_dec = 0;
  integer ready_high = 0;
  real    first_unknown = -1.0;

  task report_unknown(input [8*16-1:0] name, input [15:0] value, input integer width);
    begin
      unknown_samples = unknown_samples + 1;
      if (first_unknown < 0.0)
        first_unknown = $realtime;
      if (reports < MAX_REPORTS) begin
        reports = reports + 1;
        case (width)
          1: $display("fourstate: %0s is %b at %0.1f ns", name, value[0], $realtime);
          4: $display("fourstate: %0s is %b at %0.1f ns", name, value[3:0], $realtime);
          default: $display("fourstate: %0s is %b at %0.1f ns", name, value, $realtime);
        endcase
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_released) begin
      core_samples = core_samples + 1;
      if (ref_ready === 1'b1)
        ready_high = ready_high + 1;
      if (^ref_ready === 1'bx) begin
        unknown_ref_ready = unknown_ref_ready + 1;
        report_unknown("ref_ready", {15'd0, ref_ready}, 1);
      end
      if (^out_valid === 1'bx) begin
        unknown_out_valid = unknown_out_valid + 1;
        report_unknown("out_valid", {15'd0, out_valid}, 1);
      end
      if (^out_tag === 1'bx) begin
        unknown_out_tag = unknown_out_tag + 1;
        report_unknown("out_tag", {15'd0, out_tag}, 1);
      end
      if (check_scan && ^scan_out_core === 1'bx) begin
        unknown_scan_out_core = unknown_scan_out_core + 1;
        report_unknown("scan_out_core", scan_out_core, 16);
      end
    end
  end

  always @(negedge clk_dec) begin
    if (dec_released && !finished) begin
      dec_samples = dec_samples + 1;
      if (^pt_out_valid === 1'bx) begin
        unknown_pt_out_valid = unknown_pt_out_valid + 1;
        report_unknown("pt_out_valid", {15'd0, pt_out_valid}, 1);
      end
      if (^pt_credit_out === 1'bx) begin
        unknown_pt_credit_out = unknown_pt_credit_out + 1;
        report_unknown("pt_credit_out", {12'd0, pt_credit_out}, 4);
      end
      if (check_scan && ^scan_out_dec === 1'bx) begin
        unknown_scan_out_dec = unknown_scan_out_dec + 1;
        report_unknown("scan_out_dec", {15'd0, scan_out_dec}, 1);
      end
    end
  end

  // END
  initial begin
    wait (core_released === 1'b1);
    repeat (cycles) @(negedge clk_core);
    #1;
    finished = 1'b1;
    $display("fourstate: %0d clk_core and %0d clk_dec samples after the resets; ref_ready high in %0d",
             core_samples, dec_samples, ready_high);
    $display("fourstate: unknown samples: ref_ready %0d, out_valid %0d, out_tag %0d, scan_out_core %0d, pt_out_valid %0d, pt_credit_out %0d, scan_out_dec %0d",
             unknown_ref_ready, unknown_out_valid, unknown_out_tag, unknown_scan_out_core,
             unknown_pt_out_valid, unknown_pt_credit_out, unknown_scan_out_dec);
    if (unknown_samples != 0) begin
      $display("FOURSTATE FAIL: %0d samples with an unknown control output, the first at %0.1f ns",
               unknown_samples, first_unknown);
      $finish;
    end
    if (core_samples < cycles || dec_samples < cycles) begin
      $display("FOURSTATE FAIL: too few samples");
      $finish;
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((cycles + 100 + 4 * pre_cycles + 4 * core_reset_cycles) * CORE_PERIOD * 2.0);
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
