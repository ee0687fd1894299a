// Output port: the 256 error samples of a block followed by its four status words.
module pcc_output_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [127:0] status,
  output logic         idle,
  output logic [31:0]  out_data,
  output logic         out_tag,
  output logic         out_valid
);

  import pcc_pkg::*;

  // The unit has no scan enable, so its banks load through plain enables
  // rather than clock gates, which would stop the scan clock in shift.

  // SAMPLE COUNT
  logic [7:0] sample_count;
  logic       first_sample;
  logic       last_sample;

  assign first_sample = sample_valid & idle;
  assign last_sample = sample_valid & (&sample_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 8'd0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 8'd1;
    end
  end

  // STATUS LATCH
  logic [127:0] status_held;

  always_ff @(posedge clk) begin
    if (first_sample) begin
      status_held <= status;
    end
  end

  // STATUS SEQUENCE
  logic       sending_status;
  logic [1:0] status_index;
  logic       last_status;
  logic [31:0] status_word;

  assign last_status = sending_status & (status_index == 2'(STATUS_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_status <= 1'b0;
      status_index <= 2'd0;
    end else if (last_sample) begin
      sending_status <= 1'b1;
      status_index <= 2'd0;
    end else if (sending_status) begin
      status_index <= status_index + 2'd1;
      if (last_status) begin
        sending_status <= 1'b0;
      end
    end
  end

  always_comb begin
    case (status_index)
      2'd0:    status_word = status_held[127:96];
      2'd1:    status_word = status_held[95:64];
      2'd2:    status_word = status_held[63:32];
      default: status_word = status_held[31:0];
    endcase
  end

  // OUTPUT REGISTERS
  logic final_word;              // last status word on the port

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 1'b0;
      out_data <= '0;
      final_word <= 1'b0;
    end else begin
      out_valid <= sample_valid | sending_status;
      final_word <= last_status;
      if (sample_valid) begin
        out_tag <= 1'b0;
        out_data <= sample_data;
      end else if (sending_status) begin
        out_tag <= 1'b1;
        out_data <= status_word;
      end
    end
  end

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (first_sample) begin
      idle <= 1'b0;
    end else if (final_word) begin
      idle <= 1'b1;
    end
  end

endmodule
