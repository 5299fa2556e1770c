// NPU tile: eight lanes walking ternary weight lists over sixteen activation banks.
module npu_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_act,
  input  logic         in_weight,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_index,
  input  logic [511:0] in_data,

  output logic         drain_valid,
  output logic [108:0] drain_data,
  input  logic         drain_credit,

  output logic [3:0]   retire_count,
  output logic         lane_error,

  input  logic         mbist_mode,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [19:0]  mbist_fail,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS   = 16;
  localparam int BUFFERS = LANES / 2;
  localparam int MACROS  = BANKS + BUFFERS;

  // PORT BAND
  logic         reset;
  logic         fill_valid;
  logic         fill_act;
  logic         fill_weight;
  logic         fill_first;
  logic         fill_last;
  logic [7:0]   fill_index;
  logic [511:0] fill_data;
  logic         credit_return;
  logic         bist_mode;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic         bist_data;
  logic         bist_clear;
  logic         fill_clock;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid      <= 1'b0;
      credit_return   <= 1'b0;
      bist_mode       <= 1'b0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_clear      <= 1'b0;
    end else begin
      fill_valid      <= in_valid;
      credit_return   <= drain_credit;
      bist_mode       <= mbist_mode;
      bist_write      <= mbist_write;
      bist_read       <= mbist_read;
      bist_clear      <= mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    fill_act     <= in_act;
    fill_weight  <= in_weight;
    fill_first   <= in_first;
    fill_last    <= in_last;
    bist_address <= mbist_addr;
    bist_data    <= mbist_data;
  end

  npu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_index <= in_index;
    fill_data  <= in_data;
  end

  assign scan_out = 8'd0;

  // FILL AND START
  logic             act_write;
  logic             weight_write;
  logic             start;
  logic             group_active;
  logic             finish_taken;
  logic [LANES-1:0] loaded;
  logic [LANES-1:0] header_written;

  assign act_write    = fill_valid && fill_act;
  assign weight_write = fill_valid && fill_weight;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      header_written[lane] = fill_index == 8'(lane % 2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      loaded <= '0;
    end else if (weight_write) begin
      loaded <= (fill_first ? '0 : loaded) | header_written;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= act_write && fill_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || finish_taken) begin
      group_active <= 1'b0;
    end else if (start) begin
      group_active <= 1'b1;
    end
  end

  // Writes come only between the done token and the next start.
  // The check waits for eight reset edges in a row, one more than the top's reset synchronizer and
  // spine stages can show from an undefined start before the real reset arrives.
  // Two lanes share each weight buffer, so LANES must be even. The write check runs in the action of
  // that assertion because synthesis drops assertions whole, whereas any variable it sees, even an
  // unused one, renumbers the mapped netlist.
  // Icarus takes no lifetime keyword here, and synthesis renumbers its netlist for a static variable.
  initial assert (LANES % 2 == 0) begin
`ifdef __ICARUS__
    logic [3:0] reset_edges;
    reset_edges = '0;
`else
    automatic logic [3:0] reset_edges = '0;
`endif
    forever @(posedge clk) begin
      if (!reset && reset_edges == 4'd8) begin
        assert (!(group_active && (act_write || weight_write)));
        assert (!(group_active && bist_mode && bist_write));
      end
      if (reset_edges != 4'd8) reset_edges = reset ? reset_edges + 4'd1 : 4'd0;
    end
  end

  // Start with no lane loaded
  always @(posedge clk) begin
    if (!reset) begin
      cover (start && loaded == '0);
    end
  end

  // LANES
  logic [LANES-1:0]        fetch_request;
  logic [LANES*7-1:0]      fetch_word;
  logic [LANES-1:0]        fetch_grant;
  logic [LANES-1:0]        fifo_write;
  logic [127:0]            buffer_data [BUFFERS];
  logic [15:0]             lane_request [LANES];
  logic [LANES*8-1:0]      lane_word;
  logic [LANES-1:0]        lane_grant;
  logic [9:0]              entries_left [LANES];
  logic [LANES-1:0]        high_priority;
  logic [BANKS*32-1:0]     bank_data;
  logic [LANES-1:0]        result_valid;
  logic [LANES*105-1:0]    result;
  logic [LANES-1:0]        result_taken;
  logic [LANES-1:0]        retire;
  logic [LANES-1:0]        region_error;
  logic [LANES-1:0]        lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tile_lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .start         (start),
      .loaded        (loaded[lane]),
      .fetch_request (fetch_request[lane]),
      .fetch_word    (fetch_word[7 * lane +: 7]),
      .fetch_grant   (fetch_grant[lane]),
      .fifo_write    (fifo_write[lane]),
      .fifo_data     (buffer_data[lane / 2]),
      .request       (lane_request[lane]),
      .request_word  (lane_word[8 * lane +: 8]),
      .grant         (lane_grant[lane]),
      .entries_left  (entries_left[lane]),
      .bank_data     (bank_data),
      .result_valid  (result_valid[lane]),
      .result        (result[105 * lane +: 105]),
      .result_taken  (result_taken[lane]),
      .retire        (retire[lane]),
      .region_error  (region_error[lane]),
      .busy          (lane_busy[lane])
    );
  end

  // LOAD BALANCING
  // A lane is favoured while it has more entries left than the tile average. The sum is registered
  // first, so the bit trails the counts by two cycles, which only delays the balancing.
  logic [13:0] left_sum;
  logic [13:0] left_total;

  always_comb begin
    left_sum = 14'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      left_sum = left_sum + 14'(entries_left[lane]);
    end
  end

  always_ff @(posedge clk) begin
    left_total <= left_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      high_priority <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        high_priority[lane] <= 14'(entries_left[lane]) * 14'(LANES) > left_total;
      end
    end
  end

  // ARBITERS
  logic [LANES-1:0] bank_request [BANKS];
  logic [LANES-1:0] bank_grant [BANKS];
  logic [BANKS-1:0] read_enable;
  logic [7:0]       read_address [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_request[bank][lane] = lane_request[lane][bank];
      end
    end
  end

  always_comb begin
    lane_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_grant = lane_grant | bank_grant[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    tile_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk           (clk),
      .reset         (reset),
      .request       (bank_request[bank]),
      .high_priority (high_priority),
      .request_word  (lane_word),
      .grant         (bank_grant[bank]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank])
    );
  end

  // ACTIVATION BANKS
  logic [MACROS-1:0] macro_fail;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tile_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .fill_write    (act_write),
      .fill_address  (fill_index),
      .fill_data     (fill_data[32 * bank +: 32]),
      .read_data     (bank_data[32 * bank +: 32]),
      .mbist_mode    (bist_mode),
      .mbist_write   (bist_write),
      .mbist_read    (bist_read),
      .mbist_address (bist_address),
      .mbist_data    (bist_data),
      .mbist_clear   (bist_clear),
      .mbist_fail    (macro_fail[bank])
    );
  end

  // WEIGHT-LIST BUFFERS
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    tile_weight_buffer u_buffer (
      .clk           (clk),
      .reset         (reset),
      .fetch_request (fetch_request[2 * buffer +: 2]),
      .fetch_word    (fetch_word[14 * buffer +: 14]),
      .fetch_grant   (fetch_grant[2 * buffer +: 2]),
      .fifo_write    (fifo_write[2 * buffer +: 2]),
      .read_data     (buffer_data[buffer]),
      .fill_write    (weight_write),
      .fill_address  (fill_index),
      .fill_data     (fill_data[128 * buffer +: 128]),
      .mbist_mode    (bist_mode),
      .mbist_write   (bist_write),
      .mbist_read    (bist_read),
      .mbist_address (bist_address),
      .mbist_data    (bist_data),
      .mbist_clear   (bist_clear),
      .mbist_fail    (macro_fail[BANKS + buffer])
    );
  end

  assign mbist_fail = 20'(macro_fail);

  // RETIRED ENTRIES
  logic [3:0] retire_sum;

  always_comb begin
    retire_sum = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      retire_sum = retire_sum + 4'(retire[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_count <= 4'd0;
    end else begin
      retire_count <= retire_sum;
    end
  end

  // LANE ERRORS
  // Several lanes can stop in one cycle, and each stop must give its own pulse, so stops are
  // held and sent one a cycle.
  logic [LANES-1:0] error_pending;
  logic [LANES-1:0] error_sent;

  assign error_sent = error_pending & (~error_pending + LANES'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      error_pending <= '0;
      lane_error    <= 1'b0;
    end else begin
      error_pending <= (error_pending & ~error_sent) | region_error;
      lane_error    <= error_pending != '0;
    end
  end

  // DRAIN
  logic finish;

  assign finish = group_active && lane_busy == '0 && error_pending == '0;

  tile_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result        (result),
    .result_taken  (result_taken),
    .finish        (finish),
    .finish_taken  (finish_taken),
    .credit_return (credit_return),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

endmodule
