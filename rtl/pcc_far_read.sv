// Far-side read register and read valid for an engine reading its array's port 1.
module pcc_far_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        read_enable,     // request in cycle c
  input  logic        source_select,   // 1 takes the second array
  input  logic [31:0] first_data,      // wrapper capture, cycle c + 3
  input  logic [31:0] second_data,
  output logic        read_valid,      // cycle c + 4
  output logic [31:0] read_data
);

  logic [2:0]  pending;
  logic [2:0]  pending_select;
  logic        far_clock;
  logic [31:0] far_data;

  // REQUEST PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
      pending_select <= 3'd0;
      read_valid <= 1'b0;
    end else begin
      pending <= {pending[1:0], read_enable};
      pending_select <= {pending_select[1:0], source_select};
      read_valid <= pending[2];
    end
  end

  // FAR REGISTER
  pcc_clock_gate u_far_gate (
    .clock       (clk),
    .enable      (pending[2]),
    .scan_enable (scan_enable),
    .gated_clock (far_clock)
  );

  always_ff @(posedge far_clock) begin
    far_data <= pending_select[2] ? second_data : first_data;
  end

  assign read_data = far_data;

endmodule
