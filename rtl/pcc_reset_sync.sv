// Reset synchronizer with asynchronous assertion and synchronous release.
module pcc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,   // raw pin reset
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the registers' resets straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
