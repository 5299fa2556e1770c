// Broadcast register of one tile row, also the top-side port register of its two tiles.
module top_broadcast_stage #(
  parameter int ROW = 0
) (
  input  logic         clk,
  input  logic         scan_en,

  // FROM THE ROW BELOW
  input  logic         reset_in_n,
  input  logic         valid_in,
  input  logic         act_in,
  input  logic         weight_in,
  input  logic [2:0]   dest_in,
  input  logic         first_in,
  input  logic         last_in,
  input  logic [7:0]   index_in,
  input  logic         keep_data_in,    // write the word again with the data already held
  input  logic [511:0] data_in,
  input  logic         mbist_mode_in,
  input  logic         mbist_clear_in,
  input  logic         mbist_write_in,
  input  logic         mbist_read_in,
  input  logic [7:0]   mbist_addr_in,
  input  logic         mbist_data_in,

  // TO THE ROW ABOVE AND BOTH TILES
  output logic         reset_n,
  output logic         valid,
  output logic         act,
  output logic         weight,
  output logic [2:0]   dest,
  output logic         first,
  output logic         last,
  output logic [7:0]   index,
  output logic [511:0] data,
  output logic         mbist_mode,
  output logic         mbist_clear,
  output logic         mbist_write,
  output logic         mbist_read,
  output logic [7:0]   mbist_addr,
  output logic         mbist_data,

  // PER TILE
  output logic         left_valid,
  output logic         left_weight,
  output logic         left_first,
  output logic         left_last,
  output logic         right_valid,
  output logic         right_weight,
  output logic         right_first,
  output logic         right_last
);

  localparam bit [2:0] LEFT_TILE  = 3'(ROW);
  localparam bit [2:0] RIGHT_TILE = 3'(ROW + 4);

  logic left_beat;
  logic right_beat;
  logic left_load;
  logic right_load;

  assign left_load  = valid_in && weight_in && dest_in == LEFT_TILE;
  assign right_load = valid_in && weight_in && dest_in == RIGHT_TILE;
  assign left_beat  = (valid_in && act_in) || left_load;
  assign right_beat = (valid_in && act_in) || right_load;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid        <= 1'b0;
      act          <= 1'b0;
      weight       <= 1'b0;
      dest         <= '0;
      first        <= 1'b0;
      last         <= 1'b0;
      left_valid   <= 1'b0;
      left_weight  <= 1'b0;
      left_first   <= 1'b0;
      left_last    <= 1'b0;
      right_valid  <= 1'b0;
      right_weight <= 1'b0;
      right_first  <= 1'b0;
      right_last   <= 1'b0;
    end else begin
      valid        <= valid_in;
      act          <= valid_in && act_in;
      weight       <= valid_in && weight_in;
      dest         <= dest_in;
      first        <= valid_in && first_in;
      last         <= valid_in && last_in;
      left_valid   <= left_beat;
      left_weight  <= left_load;
      left_first   <= left_load && first_in;
      left_last    <= left_beat && last_in;
      right_valid  <= right_beat;
      right_weight <= right_load;
      right_first  <= right_load && first_in;
      right_last   <= right_beat && last_in;
    end
  end

  // BEAT DATA
  logic index_clock;
  logic data_clock;

  npu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  npu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in && !keep_data_in),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge index_clock) begin
    index <= index_in;
  end

  always_ff @(posedge data_clock) begin
    data <= data_in;
  end

  // MBIST COMMAND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_mode  <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read  <= 1'b0;
      mbist_addr  <= '0;
      mbist_data  <= 1'b0;
    end else begin
      mbist_mode  <= mbist_mode_in;
      mbist_clear <= mbist_clear_in;
      mbist_write <= mbist_write_in;
      mbist_read  <= mbist_read_in;
      mbist_addr  <= mbist_addr_in;
      mbist_data  <= mbist_data_in;
    end
  end

endmodule
