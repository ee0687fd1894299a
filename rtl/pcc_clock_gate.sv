// Clock gate wrapper around the kit's scan-enabled latch gate.
module pcc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_1 u_icg (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
