`timescale 1ns / 1ps
// Clocks, resets and inputs of npu_top as the testbench drives them.
interface npu_top_if;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;              // TCK is held low while this is 0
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
endinterface
