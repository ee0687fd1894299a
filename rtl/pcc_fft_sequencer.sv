// Butterfly issue, group reads and write addresses of one transform pass.
module pcc_fft_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,             // start or abort: forget the reads in flight
  input  logic       pass_start,        // counters restart for the next pass
  input  logic       running,
  input  logic [1:0] pass,
  input  logic       inverse,
  input  logic [1:0] zero_half,
  input  logic       window_source,

  // READS
  output logic       read_enable,
  output logic [8:0] read_address,
  input  logic       read_valid,
  output logic       window_enable,
  output logic [8:0] window_index,
  input  logic       window_valid,
  output logic       load_enable,       // a returned word goes into the group buffers
  output logic       load_from_window,
  output logic       load_lane,
  output logic [2:0] load_slot,

  // ISSUE
  output logic       issue_valid,
  output logic       issue_lane,
  output logic [1:0] issue_stage,       // 0, 1, 2 in the order of the pass
  output logic [1:0] issue_butterfly,
  output logic [2:0] issue_slot_a,
  output logic [2:0] issue_slot_b,
  output logic       issue_zero_a,
  output logic       issue_zero_b,
  output logic [7:0] sine_index,
  output logic [7:0] cosine_index,
  output logic       cosine_negative,

  // WRITES
  input  logic       write_next,        // the engine takes the next word of the pass
  output logic [8:0] write_address,
  output logic       write_last         // that word is the last one of the pass
);

  // A pass runs as 64 groups of eight words in two lanes, one group buffer each.
  // Half-frame n (12 butterfly cycles) issues stage 0 of group n, stage 2 of group n - 1,
  // then stage 1 of group n. Butterfly k of a stage always writes its results to buffer
  // slots 2k and 2k + 1, and the tables below say where each word sits after each stage.

  // PASS GEOMETRY
  logic [1:0] geometry;   // forward pass number whose groups and twiddles the pass uses

  assign geometry = inverse ? 2'd2 - pass : pass;

  function automatic logic [8:0] word_address(input logic [1:0] shape, input logic [5:0] group, input logic [2:0] word);
    case (shape)
      2'd0: word_address = {word, group};
      2'd1: word_address = {group[5:3], word, group[2:0]};
      default: word_address = {group, word};
    endcase
  endfunction

  // BUTTERFLY TABLES
  // Buffer slots and logical words (0..7 in address order inside the group) of each butterfly,
  // as {slot a, slot b, word a, word b}.
  function automatic logic [11:0] butterfly_table(input logic backward, input logic [1:0] stage, input logic [1:0] butterfly);
    logic       high;
    logic       low;
    high = butterfly[1];
    low = butterfly[0];
    case ({backward, stage})
      3'b000: butterfly_table = {high, low, 1'b0, high, low, 1'b1, 1'b0, high, low, 1'b1, high, low};
      3'b001: butterfly_table = {1'b0, low, high, 1'b1, low, high, high, 1'b0, low, high, 1'b1, low};
      3'b010: butterfly_table = {high, 1'b0, low, high, 1'b1, low, high, low, 1'b0, high, low, 1'b1};
      3'b100: butterfly_table = {high, low, 1'b0, high, low, 1'b1, high, low, 1'b0, high, low, 1'b1};
      3'b101: butterfly_table = {high, 1'b0, low, high, 1'b1, low, high, 1'b0, low, high, 1'b1, low};
      default: butterfly_table = {1'b0, high, low, 1'b1, high, low, 1'b0, low, high, 1'b1, low, high};
    endcase
  endfunction

  logic [1:0] table_stage;
  logic [1:0] table_butterfly;
  logic [2:0] slot_a;
  logic [2:0] slot_b;
  logic [2:0] word_a;
  logic [2:0] word_b;

  assign {slot_a, slot_b, word_a, word_b} = butterfly_table(inverse, table_stage, table_butterfly);

  // ISSUE POSITION
  logic [6:0] frame;      // half-frame 0..64
  logic [3:0] step;       // butterfly cycle 0..11 in the half-frame
  logic       issuing;    // the pass still has butterflies to issue

  logic [1:0] slot_kind;
  logic [5:0] issue_group;
  logic       slot_used;
  logic       stage0_ready;
  logic       advance;

  assign slot_kind = step[3:2];
  assign issue_group = (slot_kind == 2'd1) ? frame[5:0] - 6'd1 : frame[5:0];
  assign slot_used = (slot_kind == 2'd1) ? (frame != 7'd0) : (frame != 7'd64);
  assign table_stage = (slot_kind == 2'd0) ? 2'd0 : (slot_kind == 2'd2) ? 2'd1 : 2'd2;
  assign table_butterfly = step[1:0];

  // STAGE-0 OPERANDS
  logic [7:0] loaded [2];   // slot holds the group's input word (valid)
  logic [7:0] arriving;     // word of the issuing lane that returns this cycle
  logic       return_taken;
  logic       return_lane;
  logic [2:0] return_slot;

  assign arriving = (return_taken && return_lane == issue_group[0]) ? 8'd1 << return_slot : 8'd0;

  assign stage0_ready = (loaded[issue_group[0]][slot_a] | arriving[slot_a]) & (loaded[issue_group[0]][slot_b] | arriving[slot_b]);
  assign advance = running & issuing & ((slot_kind != 2'd0) | ~slot_used | stage0_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 7'd0;
      step <= 4'd0;
      issuing <= 1'b0;
    end else if (clear | pass_start) begin
      frame <= 7'd0;
      step <= 4'd0;
      issuing <= pass_start;
    end else if (advance) begin
      if (frame == 7'd64 && step == 4'd7) begin
        issuing <= 1'b0;
      end
      if (step == 4'd11) begin
        step <= 4'd0;
        frame <= frame + 7'd1;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // TWIDDLE INDEX
  // j = ({word_a[1:0], group bits} << stage) mod 256 for the forward pass of the same geometry.
  logic [1:0] twiddle_stage;
  logic [5:0] twiddle_group;
  logic [7:0] twiddle_base;
  logic [7:0] twiddle;

  assign twiddle_stage = inverse ? 2'd2 - table_stage : table_stage;

  assign twiddle_group = (geometry == 2'd0) ? issue_group : (geometry == 2'd1) ? {issue_group[2:0], 3'b000} : 6'd0;

  assign twiddle_base = {word_a[1:0], twiddle_group};
  assign twiddle = twiddle_base << twiddle_stage;

  // INPUT ZEROS
  logic zero_pass;
  logic upper_a;
  logic upper_b;

  assign zero_pass = (pass == 2'd0) && (zero_half != 2'd0);
  assign upper_a = word_address(geometry, issue_group, word_a) >= 9'd256;
  assign upper_b = word_address(geometry, issue_group, word_b) >= 9'd256;

  // ISSUE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= advance & slot_used & ~clear & ~pass_start;
    end
  end

  always_ff @(posedge clk) begin
    issue_lane <= issue_group[0];
    issue_stage <= table_stage;
    issue_butterfly <= table_butterfly;
    issue_slot_a <= slot_a;
    issue_slot_b <= slot_b;
    issue_zero_a <= zero_pass && (table_stage == 2'd0) && (upper_a == (zero_half == 2'd2));
    issue_zero_b <= zero_pass && (table_stage == 2'd0) && (upper_b == (zero_half == 2'd2));
    sine_index <= twiddle[7] ? 8'd0 - twiddle : twiddle;
    cosine_index <= twiddle[7] ? {1'b0, twiddle[6:0]} : 8'd128 - twiddle;
    cosine_negative <= twiddle[7];
  end

  // READ POINTER
  // Group m + 2 may only be requested into slots that stage 2 of group m has read. A request
  // decided at step 1 + k returns no earlier than the fetch of butterfly k of that stage, as long
  // as stage 0 of the other lane's group cannot stall in between, hence the wait for its words.
  logic [6:0] read_group;
  logic [2:0] read_slot;
  logic [2:0] read_word;
  logic [8:0] next_read_address;
  logic       read_zero;
  logic       read_from_window;
  logic       other_lane_complete;
  logic       read_allowed;
  logic       read_issue;
  logic [3:0] outstanding [2];   // words requested and not yet returned, by lane
  logic [4:0] tag_count;

  assign read_word = inverse ? read_slot : {read_slot[0], read_slot[2:1]};
  assign next_read_address = word_address(geometry, read_group[5:0], read_word);
  assign read_zero = zero_pass && ((next_read_address >= 9'd256) == (zero_half == 2'd2));
  assign read_from_window = window_source && (pass == 2'd0);

  assign other_lane_complete = (outstanding[~read_group[0]] == 4'd0) ||
                               (outstanding[~read_group[0]] == 4'd1 && return_taken && return_lane != read_group[0]);

  always_comb begin
    read_allowed = 1'b0;
    if (running && read_group != 7'd64 && tag_count != 5'd16) begin
      if (read_group < 7'd2 || frame >= read_group) begin
        read_allowed = 1'b1;
      end else if (frame + 7'd1 == read_group && step >= {1'b0, read_slot} + 4'd1) begin
        read_allowed = (step >= 4'd4) || other_lane_complete;
      end
    end
  end

  assign read_issue = read_allowed & ~read_zero & ~clear & ~pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= 7'd0;
      read_slot <= 3'd0;
    end else if (clear | pass_start) begin
      read_group <= 7'd0;
      read_slot <= 3'd0;
    end else if (read_allowed) begin
      read_slot <= read_slot + 3'd1;
      if (read_slot == 3'd7) begin
        read_group <= read_group + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      window_enable <= 1'b0;
    end else begin
      read_enable <= read_issue & ~read_from_window;
      window_enable <= read_issue & read_from_window;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= next_read_address;
    window_index <= next_read_address;
  end

  // RETURN TAGS
  // Words return in request order, so a FIFO of {lane, slot} names the buffer slot of each.
  // After a clear the words still in flight on each port are counted out and dropped. A tag
  // is pushed a cycle ahead of its request, so the request cancelled by the clear is not counted.
  logic [3:0] tag_fifo [16];
  logic [4:0] in_flight;
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic [4:0] stale_read;
  logic [4:0] stale_window;
  logic       fifo_window;     // the words in the FIFO were requested on the window port
  logic       return_read;
  logic       return_window;
  logic [3:0] tag_head;

  assign return_read = read_valid && stale_read == 5'd0;
  assign return_window = window_valid && stale_window == 5'd0;
  assign return_taken = (return_read | return_window) && tag_count != 5'd0;
  assign tag_head = tag_fifo[tag_read];
  assign in_flight = tag_count - {4'd0, return_taken} - {4'd0, read_enable | window_enable};
  assign return_lane = tag_head[3];
  assign return_slot = tag_head[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
      tag_count <= 5'd0;
      stale_read <= 5'd0;
      stale_window <= 5'd0;
      fifo_window <= 1'b0;
    end else if (clear) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
      tag_count <= 5'd0;
      if (fifo_window) begin
        stale_window <= stale_window + in_flight - {4'd0, window_valid && stale_window != 5'd0};
        stale_read <= stale_read - {4'd0, read_valid && stale_read != 5'd0};
      end else begin
        stale_read <= stale_read + in_flight - {4'd0, read_valid && stale_read != 5'd0};
        stale_window <= stale_window - {4'd0, window_valid && stale_window != 5'd0};
      end
    end else begin
      if (read_issue) begin
        tag_write <= tag_write + 4'd1;
        fifo_window <= read_from_window;
      end
      if (return_taken) begin
        tag_read <= tag_read + 4'd1;
      end
      tag_count <= tag_count + {4'd0, read_issue} - {4'd0, return_taken};
      if (read_valid && stale_read != 5'd0) begin
        stale_read <= stale_read - 5'd1;
      end
      if (window_valid && stale_window != 5'd0) begin
        stale_window <= stale_window - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      tag_fifo[tag_write] <= {read_group[0], read_slot};
    end
  end

  assign load_enable = return_taken;
  assign load_from_window = fifo_window;
  assign load_lane = return_lane;
  assign load_slot = return_slot;

  // LOADED WORDS AND OUTSTANDING READS
  // A skipped zero word counts as loaded; the butterfly forces it to zero.
  logic issue_stage0;

  assign issue_stage0 = advance & slot_used & (slot_kind == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded[0] <= 8'd0;
      loaded[1] <= 8'd0;
      outstanding[0] <= 4'd0;
      outstanding[1] <= 4'd0;
    end else if (clear | pass_start) begin
      loaded[0] <= 8'd0;
      loaded[1] <= 8'd0;
      outstanding[0] <= 4'd0;
      outstanding[1] <= 4'd0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [7:0] next_loaded;
        next_loaded = loaded[lane];
        if (return_taken && return_lane == lane[0]) begin
          next_loaded[return_slot] = 1'b1;
        end
        if (read_allowed && read_zero && read_group[0] == lane[0]) begin
          next_loaded[read_slot] = 1'b1;
        end
        if (issue_stage0 && issue_group[0] == lane[0]) begin
          next_loaded[slot_a] = 1'b0;
          next_loaded[slot_b] = 1'b0;
        end
        loaded[lane] <= next_loaded;
        outstanding[lane] <= outstanding[lane] + {3'd0, read_issue && read_group[0] == lane[0]} - {3'd0, return_taken && return_lane == lane[0]};
      end
    end
  end

  // WRITE ADDRESSES
  // Stage 2 results leave as the first results of the four butterflies, then the second ones.
  logic [5:0] write_group;
  logic [2:0] write_position;
  logic [2:0] write_word;
  logic [1:0] write_butterfly;

  assign write_butterfly = write_position[1:0];

  assign write_word = inverse ? {write_position[2], write_butterfly[0], write_butterfly[1]} : {write_butterfly, write_position[2]};

  assign write_address = word_address(geometry, write_group, write_word);
  assign write_last = (write_group == 6'd63) && (write_position == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= 6'd0;
      write_position <= 3'd0;
    end else if (clear | pass_start) begin
      write_group <= 6'd0;
      write_position <= 3'd0;
    end else if (write_next) begin
      write_position <= write_position + 3'd1;
      if (write_position == 3'd7) begin
        write_group <= write_group + 6'd1;
      end
    end
  end

endmodule
