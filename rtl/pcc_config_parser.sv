// Configuration packet checks, four-entry staging buffer and the registers applied at block_end.
module pcc_config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        config_valid,
  input  logic [31:0] config_data,
  input  logic        sample_taken,
  input  logic        block_end,
  output logic [15:0] adapt,
  output logic [31:0] doppler_rate,
  output logic [15:0] delay,
  output logic [7:0]  frac,
  output logic        dropped
);

  localparam logic [2:0] ADDRESS_ADAPT = 3'd0;
  localparam logic [2:0] ADDRESS_DOPPLER_LOW = 3'd1;
  localparam logic [2:0] ADDRESS_DOPPLER_HIGH = 3'd2;
  localparam logic [2:0] ADDRESS_DELAY = 3'd3;
  localparam logic [2:0] ADDRESS_FRAC = 3'd4;

  // WORD CHECKS
  logic       header_good;
  logic       write_good;
  logic [2:0] word_address;
  logic [2:0] header_length;

  assign header_length = config_data[18:16];

  assign header_good = (config_data[31:24] == 8'hC3)
                     & (config_data[23:20] == 4'd0)
                     & (config_data[19:16] >= 4'd1)
                     & (config_data[19:16] <= 4'd4)
                     & (config_data[15:0] == 16'd0);

  assign word_address = config_data[18:16];

  always_comb begin
    write_good = (config_data[31:20] == 12'd0) & (config_data[19:16] <= 4'd4);
    if (word_address == ADDRESS_ADAPT) begin
      write_good = write_good & (config_data[3:0] != 4'd0) & (config_data[7:4] <= 4'd8);
    end
  end

  // PACKET STATE
  logic       collecting;        // header taken, writes expected
  logic [2:0] packet_length;     // N
  logic [1:0] write_count;       // writes taken so far
  logic       last_write;
  logic       header_taken;
  logic       write_taken;
  logic       packet_complete;
  logic       packet_fits;
  logic [2:0] staged_count;
  logic [2:0] staged_base;       // entries that survive this cycle
  logic       drop;

  assign last_write = ({1'b0, write_count} == packet_length - 3'd1);
  assign header_taken = config_valid & ~collecting & header_good;
  assign write_taken = config_valid & collecting & write_good;
  assign packet_complete = write_taken & last_write;

  // Staged writes apply at block_end before a packet that completes in the
  // same cycle is staged, so the packet then finds an empty buffer.
  assign staged_base = block_end ? 3'd0 : staged_count;
  assign packet_fits = ({1'b0, staged_base} + {1'b0, packet_length}) <= 4'd4;

  assign drop = (config_valid & ~collecting & ~header_good)
              | (config_valid & collecting & ~write_good)
              | (packet_complete & ~packet_fits)
              | (sample_taken & collecting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      packet_length <= 3'd1;
      write_count <= 2'd0;
    end else begin
      if (header_taken) begin
        collecting <= 1'b1;
        packet_length <= header_length;
        write_count <= 2'd0;
      end else if (write_taken & ~last_write) begin
        write_count <= write_count + 2'd1;
      end

      if (drop | packet_complete) begin
        collecting <= 1'b0;
      end
    end
  end

  // PACKET BUFFER
  // Holds the first three writes of a packet. The last write goes straight
  // to the staging buffer together with them.
  logic [2:0][18:0] packet_entry;
  logic [18:0] incoming_entry;   // {address, value}

  assign incoming_entry = {word_address, config_data[15:0]};

  for (genvar slot = 0; slot < 3; slot++) begin : g_packet
    logic        packet_load;
    logic        packet_clock;
    logic [18:0] entry;

    assign packet_load = write_taken & (write_count == 2'(slot));

    pcc_clock_gate u_gate (
      .clock(clk),
      .enable(packet_load),
      .scan_enable(scan_enable),
      .gated_clock(packet_clock)
    );

    always_ff @(posedge packet_clock) begin
      entry <= incoming_entry;
    end

    assign packet_entry[slot] = entry;
  end

  // STAGING BUFFER
  logic        stage_packet;
  logic [3:0][18:0] staged_entry;

  assign stage_packet = packet_complete & packet_fits;

  for (genvar slot = 0; slot < 4; slot++) begin : g_staged
    logic [2:0]  offset;           // position of this slot inside the packet
    logic        staged_load;
    logic        staged_clock;
    logic [18:0] staged_source;
    logic [18:0] entry;

    assign offset = 3'(slot) - staged_base;
    assign staged_load = stage_packet & (3'(slot) >= staged_base) & (offset < packet_length);

    always_comb begin
      if (offset == packet_length - 3'd1) begin
        staged_source = incoming_entry;
      end else begin
        case (offset[1:0])
          2'd0:    staged_source = packet_entry[0];
          2'd1:    staged_source = packet_entry[1];
          default: staged_source = packet_entry[2];
        endcase
      end
    end

    pcc_clock_gate u_gate (
      .clock(clk),
      .enable(staged_load),
      .scan_enable(scan_enable),
      .gated_clock(staged_clock)
    );

    always_ff @(posedge staged_clock) begin
      entry <= staged_source;
    end

    assign staged_entry[slot] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_count <= 3'd0;
    end else if (stage_packet) begin
      staged_count <= staged_base + packet_length;
    end else if (block_end) begin
      staged_count <= 3'd0;
    end
  end

  // APPLICATION AT THE BOUNDARY
  // Entries are scanned in arrival order, so the latest write to a register wins.
  logic        adapt_write;
  logic        doppler_low_write;
  logic        doppler_high_write;
  logic        delay_write;
  logic        frac_write;
  logic [15:0] adapt_value;
  logic [15:0] doppler_low_value;
  logic [15:0] doppler_high_value;
  logic [15:0] delay_value;
  logic [15:0] frac_value;
  logic [18:0] scanned_entry;

  always_comb begin
    adapt_write = 1'b0;
    doppler_low_write = 1'b0;
    doppler_high_write = 1'b0;
    delay_write = 1'b0;
    frac_write = 1'b0;
    adapt_value = '0;
    doppler_low_value = '0;
    doppler_high_value = '0;
    delay_value = '0;
    frac_value = '0;
    scanned_entry = '0;
    for (int slot = 0; slot < 4; slot++) begin
      scanned_entry = staged_entry[slot];
      if (3'(slot) < staged_count) begin
        case (scanned_entry[18:16])
          ADDRESS_ADAPT: begin
            adapt_write = 1'b1;
            adapt_value = scanned_entry[15:0];
          end
          ADDRESS_DOPPLER_LOW: begin
            doppler_low_write = 1'b1;
            doppler_low_value = scanned_entry[15:0];
          end
          ADDRESS_DOPPLER_HIGH: begin
            doppler_high_write = 1'b1;
            doppler_high_value = scanned_entry[15:0];
          end
          ADDRESS_DELAY: begin
            delay_write = 1'b1;
            delay_value = scanned_entry[15:0];
          end
          ADDRESS_FRAC: begin
            frac_write = 1'b1;
            frac_value = scanned_entry[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // REGISTERS
  logic        adapt_clock;
  logic        doppler_low_clock;
  logic        doppler_high_clock;
  logic        delay_clock;
  logic        frac_clock;
  logic [11:0] adapt_fields;     // ADAPT[11:0], reset STEP 4 and SMOOTH 4
  logic [15:0] doppler_low;
  logic [15:0] doppler_high;

  // Each gate is also open while rst_n is low. A reset that is already low
  // at power-up has no falling edge, and the register then takes its reset
  // value from a clock edge.
  pcc_clock_gate u_adapt_gate (
    .clock(clk),
    .enable((block_end & adapt_write) | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(adapt_clock)
  );

  pcc_clock_gate u_doppler_low_gate (
    .clock(clk),
    .enable((block_end & doppler_low_write) | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(doppler_low_clock)
  );

  pcc_clock_gate u_doppler_high_gate (
    .clock(clk),
    .enable((block_end & doppler_high_write) | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(doppler_high_clock)
  );

  pcc_clock_gate u_delay_gate (
    .clock(clk),
    .enable((block_end & delay_write) | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(delay_clock)
  );

  pcc_clock_gate u_frac_gate (
    .clock(clk),
    .enable((block_end & frac_write) | ~rst_n),
    .scan_enable(scan_enable),
    .gated_clock(frac_clock)
  );

  always_ff @(posedge adapt_clock or negedge rst_n) begin
    if (!rst_n) begin
      adapt_fields <= 12'h044;
    end else begin
      adapt_fields <= adapt_value[11:0];
    end
  end

  always_ff @(posedge doppler_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      doppler_low <= '0;
    end else begin
      doppler_low <= doppler_low_value;
    end
  end

  always_ff @(posedge doppler_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      doppler_high <= '0;
    end else begin
      doppler_high <= doppler_high_value;
    end
  end

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= delay_value;
    end
  end

  always_ff @(posedge frac_clock or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
    end else begin
      frac <= frac_value[7:0];
    end
  end

  assign adapt = {4'd0, adapt_fields};
  assign doppler_rate = {doppler_high, doppler_low};

  // DROPPED FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= (dropped & ~block_end) | drop;
    end
  end

endmodule
