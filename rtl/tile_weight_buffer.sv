// Weight-list buffer: SRAM macro shared by an even and an odd lane, MBIST multiplexer and checker.
module tile_weight_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic [1:0]   fetch_request,
  input  logic [13:0]  fetch_word,        // {odd lane, even lane}
  output logic [1:0]   fetch_grant,
  output logic [1:0]   fifo_write,
  output logic [127:0] read_data,

  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,

  input  logic         mbist_mode,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  // READ TURNS
  // The two lanes take turns on alternate cycles. A lane uses at most one word in eight cycles,
  // so each turn comes often enough to keep its FIFO from running dry.
  logic       phase;
  logic       read_enable;
  logic       read_lane;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign fetch_grant[0] = fetch_request[0] && !phase;
  assign fetch_grant[1] = fetch_request[1] && phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= fetch_grant != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    read_lane    <= phase;
    read_address <= {phase ? fetch_word[13:7] : fetch_word[6:0], phase};
  end

  // MBIST MULTIPLEXER
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  assign chip_enable  = mbist_mode ? mbist_write || mbist_read : fill_write || read_enable;
  assign write_enable = mbist_mode ? mbist_write : fill_write;
  assign address      = mbist_mode ? mbist_address : fill_write ? fill_address : read_address;
  assign write_data   = mbist_mode ? {128{mbist_data}} : fill_data;

  npu_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // FIFO WRITE
  logic write_pending;
  logic write_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= read_enable && !mbist_mode && !fill_write;
    end
  end

  always_ff @(posedge clk) begin
    write_lane <= read_lane;
  end

  assign fifo_write[0] = write_pending && !write_lane;
  assign fifo_write[1] = write_pending && write_lane;

  // MBIST CHECK
  logic check;
  logic expected;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check    <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      check    <= mbist_mode && mbist_read;
      mismatch <= check && (expected ? !(&read_data) : |read_data);
    end
  end

  always_ff @(posedge clk) begin
    expected <= mbist_data;
  end

  always_ff @(posedge clk) begin
    if (reset || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
