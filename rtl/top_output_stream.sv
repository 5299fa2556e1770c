// Output stream: group tracking, result FIFO and the registered AXI4-Stream master.
module top_output_stream (
  input  logic         clk,
  input  logic         rst_n,            // core reset synchronizer output, asserts asynchronously
  input  logic         scan_en,

  input  logic         admit,            // a beat entered the requantization pipeline
  output logic         space,
  input  logic         in_valid,
  input  logic         in_done,
  input  logic [2:0]   in_tile,
  input  logic [2:0]   in_lane,
  input  logic [8:0]   in_list,
  input  logic [31:0]  in_result,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  output logic         group_sent
);

  localparam int          DEPTH    = 8;
  localparam bit [3:0]    CAPACITY = 4'd8;

  // GROUP TRACKING
  // Every tile sends one done token per group and a fill waits for all eight, so the eighth done
  // token is behind every result of its group and ahead of every result of the next.
  logic [2:0]  done_count;
  logic        parity;
  logic        write;
  logic        drop;
  logic        group_end;
  logic [48:0] word;

  assign group_end = in_valid && in_done && done_count == 3'd7;
  assign write     = in_valid && (!in_done || group_end);
  assign drop      = in_valid && in_done && !group_end;
  assign word      = in_done ? {1'b1, parity, 47'd0} : {1'b0, parity, in_list, in_tile, in_lane, in_result};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      parity     <= 1'b0;
    end else if (in_valid && in_done) begin
      done_count <= done_count + 1'b1;
      if (group_end) begin
        parity <= !parity;
      end
    end
  end

  // OCCUPANCY
  // Counts every beat from its admission into the requantization pipeline until it leaves the
  // output register, so a beat never reaches a full FIFO and the pipeline needs no stall.
  logic [3:0] occupancy;
  logic       pop;
  logic       valid_q;

  assign pop = valid_q && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 4'(admit) - 4'(drop) - 4'(pop);
    end
  end

  assign space = occupancy < CAPACITY;

  // RESULT FIFO
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [48:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic        load;

  assign load = count != '0 && (!valid_q || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 4'(write) - 4'(load);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    npu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [48:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= word;
    end

    assign entries[entry] = stored;
  end

  // OUTPUT REGISTER
  logic [48:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
    end else if (load) begin
      valid_q <= 1'b1;
      data_q  <= entries[read_pointer];
    end else if (m_axis_tready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sent <= 1'b0;
    end else begin
      group_sent <= pop && data_q[48];
    end
  end

  assign m_axis_tvalid = valid_q && rst_n;
  assign m_axis_tdata  = {79'd0, data_q};
  assign m_axis_tlast  = data_q[48];

endmodule
