// Activation bank: SRAM macro behind the MBIST multiplexer, read register and checker.
module tile_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        fill_write,
  input  logic [7:0]  fill_address,
  input  logic [31:0] fill_data,
  output logic [31:0] read_data,

  input  logic        mbist_mode,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  // MBIST MULTIPLEXER
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_data;

  assign chip_enable  = mbist_mode ? mbist_write || mbist_read : fill_write || read_enable;
  assign write_enable = mbist_mode ? mbist_write : fill_write;
  assign address      = mbist_mode ? mbist_address : fill_write ? fill_address : read_address;
  assign write_data   = mbist_mode ? {32{mbist_data}} : fill_data;

  npu_sram_256x32 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // READ REGISTER
  // The macro output is only valid in the cycle after a read, so it is taken then and held.
  logic read_done;
  logic read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= chip_enable && !write_enable;
    end
  end

  npu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

  // MBIST CHECK
  logic [2:1] check;
  logic [2:1] expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 2'b00;
    end else begin
      check <= {check[1], mbist_mode && mbist_read};
    end
  end

  always_ff @(posedge clk) begin
    expected <= {expected[1], mbist_data};
  end

  always_ff @(posedge clk) begin
    if (reset || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check[2] && (expected[2] ? !(&read_data) : |read_data)) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
