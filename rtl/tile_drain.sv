// Drain: round-robin over the lane results with credit flow control, then the done token.
module tile_drain #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     result_valid,
  input  logic [LANES*105-1:0] result,
  output logic [LANES-1:0]     result_taken,
  input  logic                 finish,
  output logic                 finish_taken,
  input  logic                 credit_return,

  output logic                 drain_valid,
  output logic [108:0]         drain_data
);

  // CREDITS
  logic [2:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - 3'(send) + 3'(credit_return);
    end
  end

  // LANE SELECT
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] chosen;
  logic             have_credit;

  assign have_credit  = credits != 3'd0;
  assign upper        = result_valid & after_last;
  assign pick         = upper != '0 ? upper : result_valid;
  assign chosen       = pick & (~pick + LANES'(1));
  assign result_taken = have_credit ? chosen : '0;
  assign finish_taken = have_credit && result_valid == '0 && finish;
  assign send         = result_taken != '0 || finish_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (result_taken != '0) begin
      after_last <= ~(chosen | (chosen - LANES'(1)));
    end
  end

  // DRAIN REGISTER
  logic [107:0] selected;
  logic         drain_clock;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | ({3'(lane), result[105 * lane +: 105]} & {108{chosen[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= send;
    end
  end

  npu_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data <= {finish_taken, selected};
  end

endmodule
