// Sizes and fixed latencies shared by the canceller units.
package pcc_pkg;

  // SIZING
  localparam int ENGINES = 2;             // transform engines, 1 or 2

  // TRANSFORM
  localparam int POINTS = 512;
  localparam int BLOCK = 256;
  localparam int ADDRESS_BITS = 9;

  // MEMORY LATENCIES
  localparam int SRAM_READ_LATENCY = 3;   // request cycle to capture register
  localparam int FAR_READ_LATENCY = 4;    // user across the macro, one register more

  // ROTATOR
  localparam int ROTATOR_LATENCY = 3;

  // STREAMS
  localparam int WINDOW_LEAD = 448;       // reference lead over rx_count - D
  localparam int WINDOW_OFFSET = 128;     // echo lands on this weight tap
  localparam int SWEEP_CYCLES = 512;
  localparam int STATUS_WORDS = 4;

endpackage
