// Paired-carrier canceller top level with its memories and the pass-through.
module pcc
  import pcc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  input  logic [31:0]  ref_data,
  input  logic         ref_tag,
  input  logic         ref_valid,
  output logic         ref_ready,
  output logic [31:0]  out_data,
  output logic         out_tag,
  output logic         out_valid,
  input  logic         clk_dec,
  input  logic         rst_dec_n,
  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic [3:0]   pt_credit_in,
  output logic [3:0]   pt_credit_out,
  input  logic [15:0]  scan_in_core,
  output logic [15:0]  scan_out_core,
  input  logic         scan_in_dec,
  output logic         scan_out_dec,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int REQUEST_BITS = 46;    // {write, mask, address, data} of a port 0 request

  // RESETS
  logic core_rst_n;
  logic dec_rst_n;

  pcc_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  pcc_reset_sync u_reset_sync_dec (
    .clk         (clk_dec),
    .reset_in_n  (rst_dec_n),
    .test_mode   (test_mode),
    .reset_out_n (dec_rst_n)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out_core = 16'd0;
  assign scan_out_dec = 1'b0;

  // PASS-THROUGH
  pcc_passthrough u_passthrough (
    .clk         (clk_dec),
    .rst_n       (dec_rst_n),
    .scan_enable (scan_en),
    .in_data     (pt_in_data),
    .in_valid    (pt_in_valid),
    .out_data    (pt_out_data),
    .out_valid   (pt_out_valid),
    .credit_in   (pt_credit_in),
    .credit_out  (pt_credit_out)
  );

  // SCHEDULER SIGNALS
  logic                     sweep_enable;
  logic [8:0]               sweep_address;
  logic                     streams_enable;
  logic                     window_begin;
  logic                     window_complete;
  logic                     subtractor_start;
  logic                     subtractor_buffer;
  logic [7:0]               subtractor_exp_y;
  logic                     subtractor_busy;
  logic                     subtractor_done;
  logic [3:0]               subtractor_peak;
  logic [ENGINES-1:0]       engine_start;
  logic [ENGINES-1:0]       engine_inverse;
  logic [ENGINES-1:0][1:0]  engine_zero_half;
  logic [ENGINES-1:0]       engine_window_source;
  logic [ENGINES-1:0][3:0]  engine_input_peak;
  logic [ENGINES-1:0]       engine_abort;
  logic [ENGINES-1:0]       engine_busy;
  logic [ENGINES-1:0]       engine_done;
  logic [ENGINES-1:0][3:0]  engine_shift_total;
  logic [ENGINES-1:0][3:0]  engine_output_peak;
  logic                     engine0_on_w1;
  logic                     bin_start;
  logic [1:0]               bin_pass;
  logic                     bin_abort;
  logic                     bin_busy;
  logic                     bin_done;
  logic [3:0]               bin_peak;
  logic [3:0]               step;
  logic [3:0]               smooth;
  logic                     freeze;
  logic [2:0]               leak;
  logic [7:0]               frac_applied;
  logic [7:0]               exp_x;
  logic [7:0]               exp_r;
  logic [7:0]               exp_gc;
  logic                     framer_idle;
  logic [127:0]             status;

  // FRONT END AND PARSER SIGNALS
  logic        block_end;
  logic [31:0] block_index;
  logic        sample_taken;
  logic        config_valid;
  logic [31:0] config_data;
  logic [15:0] adapt;
  logic [31:0] doppler_rate;
  logic [15:0] delay;
  logic [7:0]  frac;
  logic        dropped;
  logic        fe_w2_write_enable;
  logic [8:0]  fe_w2_write_address;
  logic [31:0] fe_w2_write_data;
  logic        fe_v_write_enable;
  logic [9:0]  fe_v_write_address;
  logic [31:0] fe_v_write_data;
  logic        fe_v_read_enable;
  logic [9:0]  fe_v_read_address;
  logic [31:0] fe_v_read_data;
  logic        window_enable;
  logic [8:0]  window_index;
  logic        window_valid;
  logic [31:0] window_data;

  // ENGINE MEMORY SIGNALS
  logic        e0_read_enable;
  logic [8:0]  e0_read_address;
  logic        e0_read_valid;
  logic [31:0] e0_read_data;
  logic        e0_write_enable;
  logic [8:0]  e0_write_address;
  logic [31:0] e0_write_data;
  logic        e1_read_enable;
  logic [8:0]  e1_read_address;
  logic        e1_read_valid;
  logic [31:0] e1_read_data;
  logic        e1_write_enable;
  logic [8:0]  e1_write_address;
  logic [31:0] e1_write_data;

  // SUBTRACTOR AND FRAMER SIGNALS
  logic        sub_w0_read_enable;
  logic [8:0]  sub_w0_read_address;
  logic        sub_w2_read_enable;
  logic [8:0]  sub_w2_read_address;
  logic        sub_w1_write_enable;
  logic [8:0]  sub_w1_write_address;
  logic [31:0] sub_w1_write_data;
  logic        sample_valid;
  logic [31:0] sample_data;

  // BIN PROCESSOR MEMORY SIGNALS
  logic        bin_w0_read_enable;
  logic [8:0]  bin_w0_read_address;
  logic        bin_w0_write_enable;
  logic [8:0]  bin_w0_write_address;
  logic [31:0] bin_w0_write_data;
  logic        bin_r_enable;
  logic        bin_r_write;
  logic [8:0]  bin_r_address;
  logic [31:0] bin_r_write_data;
  logic        bin_m_enable;
  logic        bin_m_write;
  logic [3:0]  bin_m_mask;
  logic [8:0]  bin_m_address;
  logic [31:0] bin_m0_write_data;
  logic [31:0] bin_m1_write_data;
  logic        bin_w1_read_enable;
  logic [8:0]  bin_w1_read_address;
  logic        bin_w1_write_enable;
  logic [8:0]  bin_w1_write_address;
  logic [31:0] bin_w1_write_data;

  // MACRO PORT SIGNALS
  logic        v0_p0_enable;
  logic        v1_p0_enable;
  logic        w0_p0_enable;
  logic        w1_p0_enable;
  logic        w2_p0_enable;
  logic        r_p0_enable;
  logic        m0_p0_enable;
  logic        m1_p0_enable;
  logic [REQUEST_BITS-1:0] v0_p0_request;
  logic [REQUEST_BITS-1:0] v1_p0_request;
  logic [REQUEST_BITS-1:0] w0_p0_request;
  logic [REQUEST_BITS-1:0] w1_p0_request;
  logic [REQUEST_BITS-1:0] w2_p0_request;
  logic [REQUEST_BITS-1:0] r_p0_request;
  logic [REQUEST_BITS-1:0] m0_p0_request;
  logic [REQUEST_BITS-1:0] m1_p0_request;
  logic        w0_p1_enable;
  logic        w1_p1_enable;
  logic [8:0]  w0_p1_address;
  logic [8:0]  w1_p1_address;
  logic [31:0] v0_p1_read_data;
  logic [31:0] v1_p1_read_data;
  logic [31:0] w0_p1_read_data;
  logic [31:0] w1_p1_read_data;
  logic [31:0] w2_p1_read_data;
  logic [31:0] r_p0_read_data;
  logic [31:0] m0_p0_read_data;
  logic [31:0] m1_p0_read_data;
  logic [31:0] unused_v0_p0_read_data;
  logic [31:0] unused_v1_p0_read_data;
  logic [31:0] unused_w0_p0_read_data;
  logic [31:0] unused_w1_p0_read_data;
  logic [31:0] unused_w2_p0_read_data;
  logic [31:0] unused_r_p1_read_data;
  logic [31:0] unused_m0_p1_read_data;
  logic [31:0] unused_m1_p1_read_data;

  logic [REQUEST_BITS-1:0] sweep_zero_request;
  logic [REQUEST_BITS-1:0] sweep_power_request;

  // The sweep presets the P byte of M0 and M1 to 8'hFF, so P reads 16'hFFFF
  assign sweep_zero_request = {1'b1, 4'hF, sweep_address, 32'h0000_0000};
  assign sweep_power_request = {1'b1, 4'hF, sweep_address, 32'h0000_00FF};

  // SCHEDULER
  pcc_scheduler u_scheduler (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .sweep_enable         (sweep_enable),
    .sweep_address        (sweep_address),
    .streams_enable       (streams_enable),
    .block_end            (block_end),
    .block_index          (block_index),
    .window_begin         (window_begin),
    .window_complete      (window_complete),
    .adapt                (adapt),
    .delay                (delay),
    .frac                 (frac),
    .dropped              (dropped),
    .subtractor_start     (subtractor_start),
    .subtractor_buffer    (subtractor_buffer),
    .subtractor_exp_y     (subtractor_exp_y),
    .subtractor_busy      (subtractor_busy),
    .subtractor_done      (subtractor_done),
    .subtractor_peak      (subtractor_peak),
    .engine_start         (engine_start),
    .engine_inverse       (engine_inverse),
    .engine_zero_half     (engine_zero_half),
    .engine_window_source (engine_window_source),
    .engine_input_peak    (engine_input_peak),
    .engine_abort         (engine_abort),
    .engine_busy          (engine_busy),
    .engine_done          (engine_done),
    .engine_shift_total   (engine_shift_total),
    .engine_output_peak   (engine_output_peak),
    .engine0_on_w1        (engine0_on_w1),
    .bin_start            (bin_start),
    .bin_pass             (bin_pass),
    .bin_abort            (bin_abort),
    .bin_busy             (bin_busy),
    .bin_done             (bin_done),
    .bin_peak             (bin_peak),
    .step                 (step),
    .smooth               (smooth),
    .freeze               (freeze),
    .leak                 (leak),
    .frac_applied         (frac_applied),
    .exp_x                (exp_x),
    .exp_r                (exp_r),
    .exp_gc               (exp_gc),
    .framer_idle          (framer_idle),
    .status               (status)
  );

  // FRONT END
  pcc_front_end u_front_end (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .ref_data         (ref_data),
    .ref_tag          (ref_tag),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .streams_enable   (streams_enable),
    .delay            (delay),
    .doppler_rate     (doppler_rate),
    .block_end        (block_end),
    .block_index      (block_index),
    .sample_taken     (sample_taken),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .w2_write_enable  (fe_w2_write_enable),
    .w2_write_address (fe_w2_write_address),
    .w2_write_data    (fe_w2_write_data),
    .v_write_enable   (fe_v_write_enable),
    .v_write_address  (fe_v_write_address),
    .v_write_data     (fe_v_write_data),
    .window_begin     (window_begin),
    .window_complete  (window_complete),
    .window_enable    (window_enable),
    .window_index     (window_index),
    .window_valid     (window_valid),
    .window_data      (window_data),
    .v_read_enable    (fe_v_read_enable),
    .v_read_address   (fe_v_read_address),
    .v_read_data      (fe_v_read_data)
  );

  // CONFIGURATION PARSER
  pcc_config_parser u_config_parser (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_en),
    .config_valid (config_valid),
    .config_data  (config_data),
    .sample_taken (sample_taken),
    .block_end    (block_end),
    .adapt        (adapt),
    .doppler_rate (doppler_rate),
    .delay        (delay),
    .frac         (frac),
    .dropped      (dropped)
  );

  // ENGINE 0
  pcc_fft_engine u_engine0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .start         (engine_start[0]),
    .inverse       (engine_inverse[0]),
    .zero_half     (engine_zero_half[0]),
    .window_source (engine_window_source[0]),
    .input_peak    (engine_input_peak[0]),
    .abort         (engine_abort[0]),
    .busy          (engine_busy[0]),
    .done          (engine_done[0]),
    .shift_total   (engine_shift_total[0]),
    .output_peak   (engine_output_peak[0]),
    .read_enable   (e0_read_enable),
    .read_address  (e0_read_address),
    .read_valid    (e0_read_valid),
    .read_data     (e0_read_data),
    .write_enable  (e0_write_enable),
    .write_address (e0_write_address),
    .write_data    (e0_write_data),
    .window_enable (window_enable),
    .window_index  (window_index),
    .window_valid  (window_valid),
    .window_data   (window_data)
  );

  pcc_far_read u_far_read0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .read_enable   (e0_read_enable),
    .source_select (engine0_on_w1),
    .first_data    (w0_p1_read_data),
    .second_data   (w1_p1_read_data),
    .read_valid    (e0_read_valid),
    .read_data     (e0_read_data)
  );

  // ENGINE 1
  if (ENGINES > 1) begin : g_engine1
    pcc_fft_engine u_engine1 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_enable   (scan_en),
      .start         (engine_start[ENGINES-1]),
      .inverse       (engine_inverse[ENGINES-1]),
      .zero_half     (engine_zero_half[ENGINES-1]),
      .window_source (engine_window_source[ENGINES-1]),
      .input_peak    (engine_input_peak[ENGINES-1]),
      .abort         (engine_abort[ENGINES-1]),
      .busy          (engine_busy[ENGINES-1]),
      .done          (engine_done[ENGINES-1]),
      .shift_total   (engine_shift_total[ENGINES-1]),
      .output_peak   (engine_output_peak[ENGINES-1]),
      .read_enable   (e1_read_enable),
      .read_address  (e1_read_address),
      .read_valid    (e1_read_valid),
      .read_data     (e1_read_data),
      .write_enable  (e1_write_enable),
      .write_address (e1_write_address),
      .write_data    (e1_write_data),
      .window_enable (),
      .window_index  (),
      .window_valid  (1'b0),
      .window_data   (32'd0)
    );

    pcc_far_read u_far_read1 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_enable   (scan_en),
      .read_enable   (e1_read_enable),
      .source_select (1'b1),
      .first_data    (w0_p1_read_data),
      .second_data   (w1_p1_read_data),
      .read_valid    (e1_read_valid),
      .read_data     (e1_read_data)
    );
  end else begin : g_single_engine
    assign e1_read_enable = 1'b0;
    assign e1_read_address = 9'd0;
    assign e1_read_valid = 1'b0;
    assign e1_read_data = 32'd0;
    assign e1_write_enable = 1'b0;
    assign e1_write_address = 9'd0;
    assign e1_write_data = 32'd0;
  end

  // BIN PROCESSOR
  pcc_bin_processor u_bin_processor (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .start            (bin_start),
    .pass             (bin_pass),
    .abort            (bin_abort),
    .busy             (bin_busy),
    .done             (bin_done),
    .step             (step),
    .smooth           (smooth),
    .freeze           (freeze),
    .leak             (leak),
    .frac             (frac_applied),
    .exp_x            (exp_x),
    .exp_r            (exp_r),
    .exp_gc           (exp_gc),
    .output_peak      (bin_peak),
    .w0_read_enable   (bin_w0_read_enable),
    .w0_read_address  (bin_w0_read_address),
    .w0_read_data     (w0_p1_read_data),
    .w0_write_enable  (bin_w0_write_enable),
    .w0_write_address (bin_w0_write_address),
    .w0_write_data    (bin_w0_write_data),
    .r_enable         (bin_r_enable),
    .r_write          (bin_r_write),
    .r_address        (bin_r_address),
    .r_write_data     (bin_r_write_data),
    .r_read_data      (r_p0_read_data),
    .m_enable         (bin_m_enable),
    .m_write          (bin_m_write),
    .m_mask           (bin_m_mask),
    .m_address        (bin_m_address),
    .m0_write_data    (bin_m0_write_data),
    .m1_write_data    (bin_m1_write_data),
    .m0_read_data     (m0_p0_read_data),
    .m1_read_data     (m1_p0_read_data),
    .w1_read_enable   (bin_w1_read_enable),
    .w1_read_address  (bin_w1_read_address),
    .w1_read_data     (w1_p1_read_data),
    .w1_write_enable  (bin_w1_write_enable),
    .w1_write_address (bin_w1_write_address),
    .w1_write_data    (bin_w1_write_data)
  );

  // SUBTRACTOR
  pcc_subtractor u_subtractor (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .start            (subtractor_start),
    .buffer           (subtractor_buffer),
    .exp_y            (subtractor_exp_y),
    .busy             (subtractor_busy),
    .done             (subtractor_done),
    .w0_read_enable   (sub_w0_read_enable),
    .w0_read_address  (sub_w0_read_address),
    .w0_read_data     (w0_p1_read_data),
    .w2_read_enable   (sub_w2_read_enable),
    .w2_read_address  (sub_w2_read_address),
    .w2_read_data     (w2_p1_read_data),
    .w1_write_enable  (sub_w1_write_enable),
    .w1_write_address (sub_w1_write_address),
    .w1_write_data    (sub_w1_write_data),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .output_peak      (subtractor_peak)
  );

  // OUTPUT FRAMER
  pcc_output_framer u_output_framer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .status       (status),
    .idle         (framer_idle),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .out_valid    (out_valid)
  );

  // V0 AND V1 PORTS
  // Address bit 9 of the front end picks the macro of the reference window.
  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_v0_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, fe_v_write_enable & ~fe_v_write_address[9]}),
    .user_request ({sweep_zero_request, {1'b1, 4'hF, fe_v_write_address[8:0], fe_v_write_data}}),
    .enable       (v0_p0_enable),
    .request      (v0_p0_request)
  );

  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_v1_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, fe_v_write_enable & fe_v_write_address[9]}),
    .user_request ({sweep_zero_request, {1'b1, 4'hF, fe_v_write_address[8:0], fe_v_write_data}}),
    .enable       (v1_p0_enable),
    .request      (v1_p0_request)
  );

  logic [2:0] v_read_upper;            // address bit 9 of reads in flight

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      v_read_upper <= 3'd0;
    end else begin
      v_read_upper <= {v_read_upper[1:0], fe_v_read_address[9]};
    end
  end

  assign fe_v_read_data = v_read_upper[2] ? v1_p1_read_data : v0_p1_read_data;

  // W0 PORTS
  pcc_port_select #(.USERS(3), .WIDTH(REQUEST_BITS)) u_w0_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, bin_w0_write_enable, e0_write_enable & ~engine0_on_w1}),
    .user_request ({sweep_zero_request,
                    {1'b1, 4'hF, bin_w0_write_address, bin_w0_write_data},
                    {1'b1, 4'hF, e0_write_address, e0_write_data}}),
    .enable       (w0_p0_enable),
    .request      (w0_p0_request)
  );

  pcc_port_select #(.USERS(3), .WIDTH(9)) u_w0_p1_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({bin_w0_read_enable, sub_w0_read_enable, e0_read_enable & ~engine0_on_w1}),
    .user_request ({bin_w0_read_address, sub_w0_read_address, e0_read_address}),
    .enable       (w0_p1_enable),
    .request      (w0_p1_address)
  );

  // W1 PORTS
  pcc_port_select #(.USERS(5), .WIDTH(REQUEST_BITS)) u_w1_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, bin_w1_write_enable, sub_w1_write_enable, e1_write_enable,
                    e0_write_enable & engine0_on_w1}),
    .user_request ({sweep_zero_request,
                    {1'b1, 4'hF, bin_w1_write_address, bin_w1_write_data},
                    {1'b1, 4'hF, sub_w1_write_address, sub_w1_write_data},
                    {1'b1, 4'hF, e1_write_address, e1_write_data},
                    {1'b1, 4'hF, e0_write_address, e0_write_data}}),
    .enable       (w1_p0_enable),
    .request      (w1_p0_request)
  );

  pcc_port_select #(.USERS(3), .WIDTH(9)) u_w1_p1_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({bin_w1_read_enable, e1_read_enable, e0_read_enable & engine0_on_w1}),
    .user_request ({bin_w1_read_address, e1_read_address, e0_read_address}),
    .enable       (w1_p1_enable),
    .request      (w1_p1_address)
  );

  // W2 PORTS
  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_w2_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, fe_w2_write_enable}),
    .user_request ({sweep_zero_request, {1'b1, 4'hF, fe_w2_write_address, fe_w2_write_data}}),
    .enable       (w2_p0_enable),
    .request      (w2_p0_request)
  );

  // R PORTS
  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_r_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, bin_r_enable}),
    .user_request ({sweep_zero_request, {bin_r_write, 4'hF, bin_r_address, bin_r_write_data}}),
    .enable       (r_p0_enable),
    .request      (r_p0_request)
  );

  // M0 AND M1 PORTS
  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_m0_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, bin_m_enable}),
    .user_request ({sweep_power_request, {bin_m_write, bin_m_mask, bin_m_address, bin_m0_write_data}}),
    .enable       (m0_p0_enable),
    .request      (m0_p0_request)
  );

  pcc_port_select #(.USERS(2), .WIDTH(REQUEST_BITS)) u_m1_p0_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .user_enable  ({sweep_enable, bin_m_enable}),
    .user_request ({sweep_power_request, {bin_m_write, bin_m_mask, bin_m_address, bin_m1_write_data}}),
    .enable       (m1_p0_enable),
    .request      (m1_p0_request)
  );

  // MEMORIES
  pcc_sram #(.PORT0_READS(1'b0)) u_sram_v0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (v0_p0_enable),
    .p0_write      (v0_p0_request[45]),
    .p0_mask       (v0_p0_request[44:41]),
    .p0_address    (v0_p0_request[40:32]),
    .p0_write_data (v0_p0_request[31:0]),
    .p0_read_data  (unused_v0_p0_read_data),
    .p1_enable     (fe_v_read_enable & ~fe_v_read_address[9]),
    .p1_address    (fe_v_read_address[8:0]),
    .p1_read_data  (v0_p1_read_data)
  );

  pcc_sram #(.PORT0_READS(1'b0)) u_sram_v1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (v1_p0_enable),
    .p0_write      (v1_p0_request[45]),
    .p0_mask       (v1_p0_request[44:41]),
    .p0_address    (v1_p0_request[40:32]),
    .p0_write_data (v1_p0_request[31:0]),
    .p0_read_data  (unused_v1_p0_read_data),
    .p1_enable     (fe_v_read_enable & fe_v_read_address[9]),
    .p1_address    (fe_v_read_address[8:0]),
    .p1_read_data  (v1_p1_read_data)
  );

  pcc_sram #(.PORT0_READS(1'b0)) u_sram_w0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (w0_p0_enable),
    .p0_write      (w0_p0_request[45]),
    .p0_mask       (w0_p0_request[44:41]),
    .p0_address    (w0_p0_request[40:32]),
    .p0_write_data (w0_p0_request[31:0]),
    .p0_read_data  (unused_w0_p0_read_data),
    .p1_enable     (w0_p1_enable),
    .p1_address    (w0_p1_address),
    .p1_read_data  (w0_p1_read_data)
  );

  pcc_sram #(.PORT0_READS(1'b0)) u_sram_w1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (w1_p0_enable),
    .p0_write      (w1_p0_request[45]),
    .p0_mask       (w1_p0_request[44:41]),
    .p0_address    (w1_p0_request[40:32]),
    .p0_write_data (w1_p0_request[31:0]),
    .p0_read_data  (unused_w1_p0_read_data),
    .p1_enable     (w1_p1_enable),
    .p1_address    (w1_p1_address),
    .p1_read_data  (w1_p1_read_data)
  );

  pcc_sram #(.PORT0_READS(1'b0)) u_sram_w2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (w2_p0_enable),
    .p0_write      (w2_p0_request[45]),
    .p0_mask       (w2_p0_request[44:41]),
    .p0_address    (w2_p0_request[40:32]),
    .p0_write_data (w2_p0_request[31:0]),
    .p0_read_data  (unused_w2_p0_read_data),
    .p1_enable     (sub_w2_read_enable),
    .p1_address    (sub_w2_read_address),
    .p1_read_data  (w2_p1_read_data)
  );

  pcc_sram #(.PORT1_READS(1'b0)) u_sram_r (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (r_p0_enable),
    .p0_write      (r_p0_request[45]),
    .p0_mask       (r_p0_request[44:41]),
    .p0_address    (r_p0_request[40:32]),
    .p0_write_data (r_p0_request[31:0]),
    .p0_read_data  (r_p0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'd0),
    .p1_read_data  (unused_r_p1_read_data)
  );

  pcc_sram #(.PORT1_READS(1'b0)) u_sram_m0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (m0_p0_enable),
    .p0_write      (m0_p0_request[45]),
    .p0_mask       (m0_p0_request[44:41]),
    .p0_address    (m0_p0_request[40:32]),
    .p0_write_data (m0_p0_request[31:0]),
    .p0_read_data  (m0_p0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'd0),
    .p1_read_data  (unused_m0_p1_read_data)
  );

  pcc_sram #(.PORT1_READS(1'b0)) u_sram_m1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .p0_enable     (m1_p0_enable),
    .p0_write      (m1_p0_request[45]),
    .p0_mask       (m1_p0_request[44:41]),
    .p0_address    (m1_p0_request[40:32]),
    .p0_write_data (m1_p0_request[31:0]),
    .p0_read_data  (m1_p0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'd0),
    .p1_read_data  (unused_m1_p1_read_data)
  );

endmodule
