// Tile lane: entry FIFO, list control, bank request and four accumulators.
module tile_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         loaded,

  output logic         fetch_request,
  output logic [6:0]   fetch_word,
  input  logic         fetch_grant,
  input  logic         fifo_write,
  input  logic [127:0] fifo_data,

  output logic [15:0]  request,           // one line per bank
  output logic [7:0]   request_word,
  input  logic         grant,
  output logic [9:0]   entries_left,

  input  logic [511:0] bank_data,

  output logic         result_valid,
  output logic [104:0] result,            // {list, scale, sums}
  input  logic         result_taken,
  output logic         retire,
  output logic         region_error,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    TOTAL,
    SCALE,
    ENTRY
  } front_state_t;

  front_state_t state;

  // FIFO STATE
  logic [9:0]   entry_number;             // region entry at the FIFO head
  logic [7:0]   word_pointer;             // next region word to fetch
  logic [1:0]   words;                    // words held or in flight
  logic [1:0]   slot_valid;
  logic         write_slot;
  logic [127:0] slot_data [2];

  // LIST STATE
  logic [9:0]   list_count;
  logic [9:0]   list_number;
  logic [15:0]  list_scale;

  // REQUEST REGISTER
  logic         request_valid;
  logic [15:0]  request_bank;             // one-hot, zero for a null entry or no entry
  logic         request_null;
  logic         request_sign;
  logic         request_eol;
  logic [3:0]   request_index;

  // LANE PIPELINE
  logic [4:1]   stage_valid;
  logic [4:1]   stage_null;
  logic [4:1]   stage_sign;
  logic [4:1]   stage_eol;
  logic [3:0]   stage_index [1:3];
  logic [31:0]  lane_data;
  logic [19:0]  sums [4];

  // RESULT SLOT
  logic         result_owed;
  logic [8:0]   result_list;
  logic [15:0]  result_scale;
  logic [79:0]  result_sums;

  // FIFO STORAGE
  logic [1:0] slot_clock;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [127:0] storage;

    npu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      storage <= fifo_data;
    end

    assign slot_data[slot] = storage;
  end

  // FIFO HEAD
  logic [15:0] head;
  logic        head_ready;
  logic        front_active;
  logic        last_entry;
  logic        last_list;

  always_comb begin
    head = 16'd0;
    for (int position = 0; position < 16; position++) begin
      head = head | (slot_data[position / 8][16 * (position % 8) +: 16] & {16{entry_number[3:0] == 4'(position)}});
    end
  end

  assign head_ready   = slot_valid[entry_number[3]];
  assign front_active = state != IDLE;
  assign last_entry   = entry_number == 10'd1023;
  assign last_list    = list_number + 10'd1 == list_count;

  // ONE-CYCLE LOOP
  // An end-of-list entry waits in the request register while the result slot is taken, so the
  // accumulate stage never stalls.
  logic slot_blocked;
  logic hold;
  logic leave;
  logic pop;
  logic word_done;

  assign slot_blocked = request_eol && result_owed;
  assign request      = slot_blocked ? 16'd0 : request_bank;
  assign hold         = request_valid && (request_null ? slot_blocked : !grant);
  assign leave        = request_valid && !hold;
  assign pop          = !hold && head_ready && front_active;
  assign word_done    = pop && entry_number[2:0] == 3'd7;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset || start) begin
      request_valid <= 1'b0;
      request_bank  <= 16'd0;
    end else if (!hold) begin
      request_valid <= pop && state == ENTRY;
      request_bank  <= head_ready && state == ENTRY && !head[14] ? 16'd1 << head[3:0] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      request_null  <= head[14];
      request_sign  <= head[12];
      request_eol   <= head[13];
      request_index <= head[3:0];
      request_word  <= head[11:4];
    end
  end

  // LIST CONTROL
  logic region_stop;
  logic list_finished;

  assign list_finished = state == ENTRY && head[13] && last_list;
  assign region_stop   = pop && last_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (start && loaded) begin
      state <= COUNT;
    end else if (start || region_stop) begin
      state <= IDLE;
    end else if (pop) begin
      case (state)
        COUNT: begin
          state <= TOTAL;
        end
        TOTAL: begin
          if (list_count == 10'd0) begin
            state <= IDLE;
          end else begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= ENTRY;
        end
        default: begin
          if (head[13] && last_list) begin
            state <= IDLE;
          end else if (head[13]) begin
            state <= SCALE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      region_error <= 1'b0;
    end else begin
      region_error <= region_stop && !list_finished;
    end
  end

  // Counts of 1,024 and above saturate, because no region can finish that many lists.
  always_ff @(posedge clk) begin
    if (pop && state == COUNT) begin
      list_count <= head[15:10] != 6'd0 ? 10'd1023 : head[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop && state == SCALE) begin
      list_scale <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      list_number <= 10'd0;
    end else if (leave && request_eol) begin
      list_number <= list_number + 10'd1;
    end
  end

  // ENTRIES LEFT
  always_ff @(posedge clk) begin
    if (!front_active) begin
      entries_left <= 10'd0;
    end else if (pop && state == TOTAL) begin
      entries_left <= head[15:10] != 6'd0 ? 10'd1023 : head[9:0];
    end else if (pop && state != COUNT && entries_left != 10'd0) begin
      entries_left <= entries_left - 10'd1;
    end
  end

  // ENTRY FETCH
  assign fetch_request = front_active && !word_pointer[7] && words != 2'd2;
  assign fetch_word    = word_pointer[6:0];

  always_ff @(posedge clk) begin
    if (start) begin
      word_pointer <= 8'd0;
    end else if (fetch_grant) begin
      word_pointer <= word_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      words <= 2'd0;
    end else begin
      words <= words + 2'(fetch_grant) - 2'(word_done);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
    end else begin
      if (fifo_write) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (word_done) begin
        slot_valid[entry_number[3]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_number <= 10'd0;
    end else if (pop) begin
      entry_number <= entry_number + 10'd1;
    end
  end

  // PIPELINE TO THE ACCUMULATORS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], leave};
    end
  end

  always_ff @(posedge clk) begin
    stage_null     <= {stage_null[3:1], request_null};
    stage_sign     <= {stage_sign[3:1], request_sign};
    stage_eol      <= {stage_eol[3:1], request_eol};
    stage_index[1] <= request_index;
    stage_index[2] <= stage_index[1];
    stage_index[3] <= stage_index[2];
  end

  // DATA CROSSBAR
  logic [31:0] crossbar;
  logic        data_clock;

  always_comb begin
    crossbar = 32'd0;
    for (int bank = 0; bank < 16; bank++) begin
      crossbar = crossbar | (bank_data[32 * bank +: 32] & {32{stage_index[3] == 4'(bank)}});
    end
  end

  npu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage_valid[3] && !stage_null[3]),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    lane_data <= crossbar;
  end

  // ACCUMULATORS
  // A subtraction adds the inverted operand with a carry in, so each token needs one adder.
  logic [19:0] sums_next [4];
  logic        subtract;
  logic        accumulate_clock;
  logic        result_clock;

  assign subtract = stage_sign[4] && !stage_null[4];

  always_comb begin
    for (int token = 0; token < 4; token++) begin
      logic [19:0] operand;
      operand = stage_null[4] ? 20'd0 : 20'(signed'(lane_data[8 * token +: 8]));
      sums_next[token] = sums[token] + (subtract ? ~operand : operand) + 20'(subtract);
    end
  end

  npu_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (start || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    for (int token = 0; token < 4; token++) begin
      sums[token] <= start || stage_eol[4] ? 20'd0 : sums_next[token];
    end
  end

  // RESULT REGISTER
  npu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[4] && stage_eol[4]),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_sums <= {sums_next[3], sums_next[2], sums_next[1], sums_next[0]};
  end

  // The scale and list number are taken as the end-of-list entry leaves the request register,
  // before the next scale word can replace the list scale.
  always_ff @(posedge clk) begin
    if (leave && request_eol) begin
      result_scale <= list_scale;
      result_list  <= list_number[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || result_taken) begin
      result_owed  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (leave && request_eol) begin
        result_owed <= 1'b1;
      end
      if (stage_valid[4] && stage_eol[4]) begin
        result_valid <= 1'b1;
      end
    end
  end

  assign result = {result_list, result_scale, result_sums};
  assign retire = stage_valid[4];
  assign busy   = front_active || request_valid || |stage_valid || result_owed;

endmodule
