// Wrapper of one 512x32 dual-port SRAM macro with registers at its pins.
module pcc_sram #(
  parameter bit PORT0_READS = 1'b1,    // 0: port 0 only writes, no read capture
  parameter bit PORT1_READS = 1'b1     // 0: port 1 of the macro stays idle
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,         // bit 0 writes data[7:0]
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,
  input  logic        p1_enable,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_read_data
);

  logic        p0_select_n;            // csb0
  logic        p0_write_n;             // web0
  logic [3:0]  p0_mask_pin;
  logic [8:0]  p0_address_pin;
  logic [31:0] p0_data_pin;
  logic        p0_request_clock;
  logic [31:0] p0_dout;
  logic        p1_select_n;            // csb1
  logic [8:0]  p1_address_pin;
  logic [31:0] p1_dout;

  // PORT 0 REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_select_n <= 1'b1;
    end else begin
      p0_select_n <= ~p0_enable;
    end
  end

  pcc_clock_gate u_p0_request_gate (
    .clock       (clk),
    .enable      (p0_enable),
    .scan_enable (scan_enable),
    .gated_clock (p0_request_clock)
  );

  always_ff @(posedge p0_request_clock) begin
    p0_write_n <= ~p0_write;
    p0_mask_pin <= p0_mask;
    p0_address_pin <= p0_address;
    p0_data_pin <= p0_write_data;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (p0_write_n),
    .wmask0 (p0_mask_pin),
    .addr0  (p0_address_pin),
    .din0   (p0_data_pin),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_address_pin),
    .dout1  (p1_dout)
  );

  // The macro reads on the falling edge of the cycle after it takes the
  // request, so read data is captured at the rising edge that closes that
  // cycle, two cycles after the request.

  // PORT 0 READ CAPTURE
  if (PORT0_READS) begin : g_port0_reads
    logic        read_issued;
    logic        read_pending;
    logic        capture_clock;
    logic [31:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        read_issued <= p0_enable & ~p0_write;
        read_pending <= read_issued;
      end
    end

    pcc_clock_gate u_p0_capture_gate (
      .clock       (clk),
      .enable      (read_pending),
      .scan_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture <= p0_dout;
    end

    assign p0_read_data = capture;
  end else begin : g_port0_writes_only
    assign p0_read_data = 32'd0;
  end

  // PORT 1
  if (PORT1_READS) begin : g_port1_reads
    logic        read_issued;
    logic        read_pending;
    logic        request_clock;
    logic        capture_clock;
    logic [31:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_select_n <= 1'b1;
        read_issued <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        p1_select_n <= ~p1_enable;
        read_issued <= p1_enable;
        read_pending <= read_issued;
      end
    end

    pcc_clock_gate u_p1_request_gate (
      .clock       (clk),
      .enable      (p1_enable),
      .scan_enable (scan_enable),
      .gated_clock (request_clock)
    );

    always_ff @(posedge request_clock) begin
      p1_address_pin <= p1_address;
    end

    pcc_clock_gate u_p1_capture_gate (
      .clock       (clk),
      .enable      (read_pending),
      .scan_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture <= p1_dout;
    end

    assign p1_read_data = capture;
  end else begin : g_port1_idle
    assign p1_select_n = 1'b1;
    assign p1_address_pin = 9'd0;
    assign p1_read_data = 32'd0;
  end

endmodule
