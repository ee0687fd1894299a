// Behavioural model of the kit's clock gate sky130_fd_sc_hd__sdlclkp_1 for Verilator runs of the bench
// on the RTL (scripts/bench_starts.sh): a latch, open while CLK is low, holds GATE | SCE, and the gated
// clock is CLK and the latch.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
