// Four-state reset run of npu_top: every control output known, TAP reset without a TCK edge.
`timescale 1ns/1ps

module npu_top_xcheck_tb;

  localparam real CORE_HALF     = 1.0667 / 2;
  localparam real REGISTER_HALF = 2.0;
  localparam real TAP_HALF      = 10.0;
  localparam int  KNOWN_CYCLES  = 120;            // core cycles watched before the TAP scans
  localparam bit [31:0] IDCODE_VALUE = 32'h1000_6A3B;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tdest = '0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  npu_top dut (
    .clk           (clk),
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
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(REGISTER_HALF) reg_clk = ~reg_clk;

  // KNOWN OUTPUTS
  wire [12:0] controls = {scan_out, tdo, reg_ack, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string      control_names [13] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "tdo",
                                      "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                                      "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  bit         watching = 1'b0;
  int         unknown [13];
  real        first_unknown [13];
  int         failures = 0;
  int         ready_cycle = -1;
  int         cycles_since_release = 0;

  always @(posedge clk) begin
    if (watching) begin
      for (int i = 0; i < 13; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
      if (rst_n) cycles_since_release++;
      if (rst_n && ready_cycle < 0 && s_axis_tready === 1'b1) ready_cycle = cycles_since_release;
    end
  end

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // TAP ACCESS
  // TMS and TDI change while TCK is low, and TDO is sampled just before the rising edge.
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TAP_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TAP_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_moves(input int count, input logic [15:0] moves);
    logic ignored;
    for (int i = 0; i < count; i++) tap_cycle(moves[i], 1'b0, ignored);
  endtask

  // Shift count bits in from data, LSB first, leaving the shift state on the last bit
  task automatic tap_shift(input int count, input logic [159:0] data, output logic [159:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < count; i++) begin
      tap_cycle(i == count - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
  endtask

`ifdef RTL_PROBES
  // With TCK stopped the TAP state, the instruction and the MBIST start strobe are only visible
  // inside the RTL. An unknown start strobe fails even where the RTL's if statements take it as 0,
  // because a netlist can carry it into the sequencer.
  int start_cycles = 0;

  always @(posedge clk) begin
    if (watching && dut.u_mbist.start !== 1'b0) start_cycles++;
  end

  task automatic probe_tap;
    if (dut.u_tap.state !== 4'h0) fail($sformatf("TAP state is %b before any TCK edge, not Test-Logic-Reset", dut.u_tap.state));
    if (dut.u_tap.instruction !== 4'b0001) fail($sformatf("instruction is %b before any TCK edge, not IDCODE", dut.u_tap.instruction));
    if (dut.u_mbist.running !== 1'b0) fail($sformatf("MBIST running is %b after reset", dut.u_mbist.running));
    if (start_cycles) fail($sformatf("MBIST start strobe is %b in %0d core cycles after reset with TCK stopped", dut.u_mbist.start, start_cycles));
  endtask
`endif

  // SEQUENCE
  logic [159:0] captured;
  int           total_unknown;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < 13; i++) unknown[i] = 0;

    // Resets asserted with TCK held low
    #1.0;
    trst_n    = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    repeat (3) @(posedge clk);
    watching = 1'b1;
    repeat (24) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;

    repeat (KNOWN_CYCLES) @(posedge clk);
`ifdef RTL_PROBES
    probe_tap();
`endif
    if (tdo !== 1'b0) fail($sformatf("tdo is %b in Test-Logic-Reset with TCK stopped", tdo));

    // IDCODE straight from Test-Logic-Reset: a TAP that was not reset leaves it on the first TMS high
    tap_moves(5, 16'b00101);
    tap_shift(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
    $display("idcode %h", captured[31:0]);

    // IR capture while loading MBIST_STATUS
    tap_moves(5, 16'b00111);
    tap_shift(4, 160'b1001, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
    $display("ir_capture %b", captured[3:0]);

    // MBIST status, bit 0 running, bit 1 done
    tap_moves(5, 16'b00101);
    tap_shift(4, '0, captured);
    if (captured[3:0] !== 4'b0000) fail($sformatf("MBIST status %b after reset, expected 0000", captured[3:0]));
    $display("mbist_status %b", captured[3:0]);
    tap_moves(2, 16'b01);

    // READY AND UNKNOWNS
    if (ready_cycle < 0) begin
      fail("s_axis_tready never rose after rst_n was released");
    end else begin
      $display("s_axis_tready_cycles %0d", ready_cycle);
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b at the end, so a run or a reset holds the input", s_axis_tready));
    for (int i = 0; i < 13; i++) begin
      if (unknown[i]) fail($sformatf("%s unknown in %0d core cycles, first at %t", control_names[i], unknown[i], first_unknown[i]));
    end
    total_unknown = 0;
    for (int i = 0; i < 13; i++) total_unknown += unknown[i];
    $display("unknown_control_cycles %0d", total_unknown);

    if (failures) begin
      $display("XCHECK FAIL: %0d failures", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL watchdog at %t", $realtime);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
