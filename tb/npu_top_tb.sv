`timescale 1ns / 1ps
// Self-checking top-level testbench of npu_top, one run per +test=NAME.
module npu_top_tb;
  import npu_tb_pkg::*;
  import npu_top_bench_pkg::*;

  npu_top_if bus ();
  npu_top_bench bench;
  real clk_period_ns = 1.0667;
  real clk_half_ns;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tdest = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;
  logic [7:0] scan_out;

  npu_top dut (
    .clk           (bus.clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (bus.reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (bus.tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The three clocks start at unrelated phases, and the half period of clk is rounded to the
  // time precision so that the bench knows every edge.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_half_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    #(CLK_START_NS);
    forever #(clk_half_ns) bus.clk = ~bus.clk;
  end

  initial begin
    #(REG_CLK_START_NS);
    forever #2.0 bus.reg_clk = ~bus.reg_clk;
  end

  initial begin
    #(TCK_START_NS);
    forever begin
      #10.0;
      if (bus.tck_running) bus.tck = ~bus.tck;
    end
  end

  // INPUTS FROM THE BENCH
  // Each input is copied with a non-blocking assignment. Verilator misses an asynchronous reset edge
  // that class code drives straight into the design when the reset passes through logic in
  // another module, as it does in the flattened design that the mutation runs simulate.
  always @(bus.rst_n) rst_n <= bus.rst_n;
  always @(bus.reg_rst_n) reg_rst_n <= bus.reg_rst_n;
  always @(bus.trst_n) trst_n <= bus.trst_n;
  always @(bus.s_axis_tvalid) s_axis_tvalid <= bus.s_axis_tvalid;
  always @(bus.s_axis_tdata) s_axis_tdata <= bus.s_axis_tdata;
  always @(bus.s_axis_tdest) s_axis_tdest <= bus.s_axis_tdest;
  always @(bus.s_axis_tlast) s_axis_tlast <= bus.s_axis_tlast;
  always @(bus.m_axis_tready) m_axis_tready <= bus.m_axis_tready;
  always @(bus.reg_req) reg_req <= bus.reg_req;
  always @(bus.reg_we) reg_we <= bus.reg_we;
  always @(bus.reg_addr) reg_addr <= bus.reg_addr;
  always @(bus.reg_wdata) reg_wdata <= bus.reg_wdata;
  always @(bus.tms) tms <= bus.tms;
  always @(bus.tdi) tdi <= bus.tdi;

  // OUTPUTS TO THE BENCH
  always @(s_axis_tready) if (bench != null) bench.s_axis_tready = s_axis_tready;
  always @(m_axis_tvalid) if (bench != null) bench.m_axis_tvalid = m_axis_tvalid;
  always @(m_axis_tdata) if (bench != null) bench.m_axis_tdata = m_axis_tdata;
  always @(m_axis_tlast) if (bench != null) bench.m_axis_tlast = m_axis_tlast;
  always @(reg_ack) if (bench != null) bench.reg_ack = reg_ack;
  always @(reg_rdata) if (bench != null) bench.reg_rdata = reg_rdata;
  always @(tdo) if (bench != null) bench.tdo = tdo;

  // RUN
  initial begin
    bench = new(bus);
    bench.s_axis_tready = s_axis_tready;
    bench.m_axis_tvalid = m_axis_tvalid;
    bench.m_axis_tdata = m_axis_tdata;
    bench.m_axis_tlast = m_axis_tlast;
    bench.reg_ack = reg_ack;
    bench.reg_rdata = reg_rdata;
    bench.tdo = tdo;
    bench.run();
  end

endmodule
