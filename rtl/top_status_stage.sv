// Return register of one tile row for retire counts, lane errors and MBIST fail flags.
module top_status_stage #(
  parameter int ROW = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fail_enable,       // MBIST owns the macros in this row

  input  logic [3:0]   left_retire,
  input  logic         left_lane_error,
  input  logic [19:0]  left_fail,
  input  logic [3:0]   right_retire,
  input  logic         right_lane_error,
  input  logic [19:0]  right_fail,

  input  logic [31:0]  above_retire,      // tile t in [4*t+3 : 4*t]
  input  logic [7:0]   above_lane_error,
  input  logic [159:0] above_fail,        // tile t in [20*t+19 : 20*t]

  output logic [31:0]  retire,
  output logic [7:0]   lane_error,
  output logic [159:0] fail
);

  logic fail_clock;

  npu_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (scan_en),
    .gated_clk   (fail_clock)
  );

  // Tiles 0 to 3 are the left column and tiles 4 to 7 the right, each from row 0 upwards. A tile
  // in a lower row has no bits here, so its fields stay 0 and the merged vector is built row by row.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile
    localparam int TILE_ROW = tile % 4;

    if (TILE_ROW >= ROW) begin : gen_register
      logic [3:0]  retire_next;
      logic        lane_error_next;
      logic [19:0] fail_next;
      logic [3:0]  retire_q;
      logic        lane_error_q;
      logic [19:0] fail_q;

      if (TILE_ROW > ROW) begin : gen_pass
        assign retire_next     = above_retire[4*tile +: 4];
        assign lane_error_next = above_lane_error[tile];
        assign fail_next       = above_fail[20*tile +: 20];
      end else if (tile < 4) begin : gen_left
        assign retire_next     = left_retire;
        assign lane_error_next = left_lane_error;
        assign fail_next       = left_fail;
      end else begin : gen_right
        assign retire_next     = right_retire;
        assign lane_error_next = right_lane_error;
        assign fail_next       = right_fail;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          retire_q     <= '0;
          lane_error_q <= 1'b0;
        end else begin
          retire_q     <= retire_next;
          lane_error_q <= lane_error_next;
        end
      end

      always_ff @(posedge fail_clock) begin
        fail_q <= fail_next;
      end

      assign retire[4*tile +: 4] = retire_q;
      assign lane_error[tile]    = lane_error_q;
      assign fail[20*tile +: 20] = fail_q;
    end else begin : gen_below
      assign retire[4*tile +: 4] = '0;
      assign lane_error[tile]    = 1'b0;
      assign fail[20*tile +: 20] = '0;
    end
  end

endmodule
