// Integrated clock gate with a test enable for scan shift.
module npu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: gate open during shift only
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
