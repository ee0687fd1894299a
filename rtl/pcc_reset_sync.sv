// Reset synchronizer with asynchronous assertion and synchronous release.
module pcc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,   // raw pin reset
  input  logic test_mode,
  output logic reset_out_n
);

  // The stages hold the reset state as a one, so the output falls when the
  // reset arrives even from an all-zero start and every register with an
  // asynchronous reset sees the edge in a two-state simulation.
  logic holding;
  logic releasing;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      holding <= 1'b1;
      releasing <= 1'b1;
    end else begin
      holding <= 1'b0;
      releasing <= holding;
    end
  end

  // Scan test drives the registers' resets straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : ~releasing;

endmodule
