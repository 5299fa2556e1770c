// Reset synchronizer: asynchronous assertion, synchronous release.
module npu_reset_sync (
  input  logic clk,
  input  logic arst_n,      // raw reset pin
  input  logic test_mode,   // holds the reset inactive during scan test
  output logic rst_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2 | test_mode;

endmodule
