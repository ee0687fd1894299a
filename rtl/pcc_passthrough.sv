// Two-stage pass-through of the soft-decision bus and its credit return on clk_dec.
module pcc_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic [3:0]   credit_in,
  output logic [3:0]   credit_out
);

  logic         entry_valid;
  logic [127:0] entry_data;
  logic         exit_valid;
  logic [127:0] exit_data;
  logic [3:0]   credit_entry;
  logic [3:0]   credit_exit;
  logic         entry_clock;
  logic         exit_clock;

  // VALID AND CREDIT STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      exit_valid <= 1'b0;
      credit_entry <= 4'd0;
      credit_exit <= 4'd0;
    end else begin
      entry_valid <= in_valid;
      exit_valid <= entry_valid;
      credit_entry <= credit_in;
      credit_exit <= credit_entry;
    end
  end

  // DATA STAGES
  pcc_clock_gate u_entry_gate (
    .clock       (clk),
    .enable      (in_valid),
    .scan_enable (scan_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_data <= in_data;
  end

  pcc_clock_gate u_exit_gate (
    .clock       (clk),
    .enable      (entry_valid),
    .scan_enable (scan_enable),
    .gated_clock (exit_clock)
  );

  always_ff @(posedge exit_clock) begin
    exit_data <= entry_data;
  end

  assign out_data = exit_data;
  assign out_valid = exit_valid;
  assign credit_out = credit_exit;

endmodule
