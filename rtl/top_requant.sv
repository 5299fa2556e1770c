// Requantization of lane results to INT8: scale, round, shift and saturate.
module top_requant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   shift,

  input  logic         in_valid,
  input  logic [111:0] in_data,          // {tile, drain beat}
  output logic         in_ready,
  input  logic         space,            // the output stream has room for one more beat
  output logic         admit,
  output logic [7:0]   busy_clear,

  output logic         out_valid,
  output logic         out_done,
  output logic [2:0]   out_tile,
  output logic [2:0]   out_lane,
  output logic [8:0]   out_list,
  output logic [31:0]  out_result
);

  // INPUT FIELDS
  logic signed [19:0] sums [4];
  logic [15:0]        scale;
  logic [8:0]         list;
  logic [2:0]         lane;
  logic               done_token;
  logic [2:0]         tile;

  for (genvar token = 0; token < 4; token++) begin : gen_sum
    assign sums[token] = in_data[20*token +: 20];
  end

  assign scale      = in_data[95:80];
  assign list       = in_data[104:96];
  assign lane       = in_data[107:105];
  assign done_token = in_data[108];
  assign tile       = in_data[111:109];

  assign in_ready = space;
  assign admit    = in_valid && space;

  // A tile is idle again once its done token is taken off the drain bus.
  always_comb begin
    busy_clear = '0;
    busy_clear[tile] = admit && done_token;
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Each sum is multiplied by the two bytes of the scale separately, so that stage 1 holds two
  // 20 x 8 products and the carry chain of the full 20 x 16 product is left to stage 2.
  logic               valid_1;
  logic               done_1;
  logic [2:0]         tile_1;
  logic [2:0]         lane_1;
  logic [8:0]         list_1;
  logic [4:0]         shift_1;
  logic signed [27:0] partial_1 [4][2];
  logic               clock_1;

  npu_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (clock_1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= admit;
    end
  end

  always_ff @(posedge clock_1) begin
    done_1  <= done_token;
    tile_1  <= tile;
    lane_1  <= lane;
    list_1  <= list;
    shift_1 <= shift;
  end

  for (genvar token = 0; token < 4; token++) begin : gen_partial
    for (genvar half = 0; half < 2; half++) begin : gen_half
      always_ff @(posedge clock_1) begin
        partial_1[token][half] <= sums[token] * $signed({1'b0, scale[8*half +: 8]});
      end
    end
  end

  // STAGE 2: PRODUCT
  logic               valid_2;
  logic               done_2;
  logic [2:0]         tile_2;
  logic [2:0]         lane_2;
  logic [8:0]         list_2;
  logic [4:0]         shift_2;
  logic signed [35:0] product_2 [4];
  logic               clock_2;

  npu_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clock_2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clock_2) begin
    done_2  <= done_1;
    tile_2  <= tile_1;
    lane_2  <= lane_1;
    list_2  <= list_1;
    shift_2 <= shift_1;
  end

  for (genvar token = 0; token < 4; token++) begin : gen_product
    always_ff @(posedge clock_2) begin
      product_2[token] <= 36'(partial_1[token][0]) + (36'(partial_1[token][1]) <<< 8);
    end
  end

  // STAGE 3: SHIFT, ROUND AND SATURATE
  // (x + 2^(s-1)) >>> s is computed as ((2x >>> s) + 1) >>> 1, which also holds for s = 0, so
  // the rounding needs only an increment of the bits that survive saturation instead of a
  // full-width adder ahead of the shift.
  for (genvar token = 0; token < 4; token++) begin : gen_saturate
    logic signed [36:0] halves;
    logic [9:0]         rounded;
    logic [7:0]         saturated;

    assign halves  = $signed({product_2[token], 1'b0}) >>> shift_2;
    assign rounded = halves[9:0] + 10'd1;

    always_comb begin
      if (halves > 37'sd254) begin
        saturated = 8'h7F;
      end else if (halves < -37'sd257) begin
        saturated = 8'h80;
      end else begin
        saturated = rounded[8:1];
      end
    end

    assign out_result[8*token +: 8] = saturated;
  end

  assign out_valid = valid_2;
  assign out_done  = done_2;
  assign out_tile  = tile_2;
  assign out_lane  = lane_2;
  assign out_list  = list_2;

endmodule
