// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST instructions.
module top_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic         start_request,    // one tck period high after Update-DR of MBIST_START with 1
  input  logic         mbist_running,    // core clock
  input  logic         mbist_refused,    // core clock
  input  logic         mbist_done,       // core clock
  input  logic [159:0] mbist_fail        // core clock, static while mbist_done is high
);

  // TAP STATES
  localparam bit [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam bit [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam bit [3:0] SELECT_DR        = 4'h2;
  localparam bit [3:0] CAPTURE_DR       = 4'h3;
  localparam bit [3:0] SHIFT_DR         = 4'h4;
  localparam bit [3:0] EXIT1_DR         = 4'h5;
  localparam bit [3:0] PAUSE_DR         = 4'h6;
  localparam bit [3:0] EXIT2_DR         = 4'h7;
  localparam bit [3:0] UPDATE_DR        = 4'h8;
  localparam bit [3:0] SELECT_IR        = 4'h9;
  localparam bit [3:0] CAPTURE_IR       = 4'hA;
  localparam bit [3:0] SHIFT_IR         = 4'hB;
  localparam bit [3:0] EXIT1_IR         = 4'hC;
  localparam bit [3:0] PAUSE_IR         = 4'hD;
  localparam bit [3:0] EXIT2_IR         = 4'hE;
  localparam bit [3:0] UPDATE_IR        = 4'hF;

  // INSTRUCTIONS
  localparam bit [3:0]  IDCODE       = 4'b0001;
  localparam bit [3:0]  MBIST_START  = 4'b1000;
  localparam bit [3:0]  MBIST_STATUS = 4'b1001;
  localparam bit [3:0]  MBIST_RESULT = 4'b1010;
  localparam bit [31:0] IDCODE_VALUE = 32'h1000_6A3B;

  // STATE MACHINE
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The state and the instruction register reset on trst_n without a tck edge, so the TAP is
  // defined, and no MBIST instruction is selected, while tck is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // MBIST STATUS IN TCK
  logic running_level;
  logic refused_level;
  logic done_level;

  npu_sync u_running_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_running),
    .q     (running_level)
  );

  npu_sync u_refused_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_refused),
    .q     (refused_level)
  );

  npu_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_level)
  );

  // DATA REGISTERS
  // One shift register serves every data register. The selected length decides which bit takes
  // tdi, and tdo is always bit 0.
  logic [159:0] data_shift;
  logic [159:0] data_next;
  logic [159:0] fail_capture;
  logic         fail_any;

  assign fail_capture = done_level ? mbist_fail : '0;
  assign fail_any     = |fail_capture;

  always_comb begin
    data_next = {tdi, data_shift[159:1]};
    case (instruction)
      IDCODE:       data_next[31] = tdi;
      MBIST_STATUS: data_next[3] = tdi;
      MBIST_RESULT: data_next[159] = tdi;
      default:      data_next[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {128'd0, IDCODE_VALUE};
        MBIST_STATUS: data_shift <= {156'd0, fail_any, refused_level, done_level, running_level};
        MBIST_RESULT: data_shift <= fail_capture;
        default:      data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_next;
    end
  end

  // START REQUEST
  // Cleared with the state machine, so that a stopped tck after power-up cannot leave a
  // start request standing at the MBIST controller.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= state == UPDATE_DR && instruction == MBIST_START && data_shift[0];
    end
  end

  // TDO
  // The output register is cleared with the state machine, because tdo has to read 0 in
  // Test-Logic-Reset before any tck edge.
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo_q <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo_q <= instruction_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
