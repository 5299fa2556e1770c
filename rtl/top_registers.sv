// Control registers and counters, with the core-clock half of the register-port handshake.
module top_registers (
  input  logic         clk,
  input  logic         rst_n,            // core reset: registers and counters
  input  logic         handshake_rst_n,  // held while either the core or the register port is in reset
  input  logic         scan_en,

  // FROM THE REGISTER PORT
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [9:0]   request_word,
  input  logic [31:0]  request_data,
  output logic         ack_toggle,
  output logic [31:0]  read_data,

  // STATUS AND EVENTS
  input  logic [7:0]   busy,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic         packet_open,
  input  logic         stream_error,
  input  logic         mbist_refused,
  input  logic         group_sent,
  input  logic [31:0]  retire,           // tile t in [4*t+3 : 4*t]
  input  logic [7:0]   lane_error,

  output logic [4:0]   shift
);

  localparam bit [31:0] ID_VALUE = 32'h4E50_5501;

  localparam bit [9:0] ID_WORD            = 10'h000;
  localparam bit [9:0] CONFIG_WORD        = 10'h001;
  localparam bit [9:0] STATUS_WORD        = 10'h002;
  localparam bit [9:0] STREAM_ERRORS_WORD = 10'h003;
  localparam bit [9:0] MBIST_REFUSED_WORD = 10'h004;
  localparam bit [9:0] GROUPS_WORD        = 10'h005;

  // HANDSHAKE
  // The request fields are held in reg_clk from the toggle until the acknowledge, so they are
  // copied once the synchronized toggle has moved and used from the copy in the next cycle.
  logic        request_level;
  logic        request_seen;
  logic        capture;
  logic        pending;
  logic        command_write;
  logic [9:0]  command_word;
  logic [31:0] command_data;
  logic        command_clock;
  logic        read_clock;
  logic [31:0] selected;

  npu_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_level)
  );

  assign capture = request_level != request_seen;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      pending      <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_level;
      pending      <= capture;
      if (pending) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  npu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_write <= request_write;
    command_word  <= request_word;
    command_data  <= request_data;
  end

  npu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= command_write ? 32'd0 : selected;
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (pending && command_write && command_word == CONFIG_WORD) begin
      shift <= command_data[4:0];
    end
  end

  // EVENT REGISTERS
  // Events are registered where the counters sit, so each 32-bit carry chain starts at a local
  // flop and not at the stream decode or the end of the spine.
  logic        stream_error_q;
  logic        mbist_refused_q;
  logic        group_sent_q;
  logic [7:0]  busy_q;
  logic [31:0] retire_q;
  logic [7:0]  lane_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error_q  <= 1'b0;
      mbist_refused_q <= 1'b0;
      group_sent_q    <= 1'b0;
      busy_q          <= '0;
      retire_q        <= '0;
      lane_error_q    <= '0;
    end else begin
      stream_error_q  <= stream_error;
      mbist_refused_q <= mbist_refused;
      group_sent_q    <= group_sent;
      busy_q          <= busy;
      retire_q        <= retire;
      lane_error_q    <= lane_error;
    end
  end

  // COUNTERS
  logic [31:0] stream_errors;
  logic [31:0] refused_count;
  logic [31:0] groups;
  logic [31:0] busy_cycles [8];
  logic [31:0] retired [8];
  logic [31:0] lane_errors [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_errors <= '0;
      refused_count <= '0;
      groups        <= '0;
    end else begin
      stream_errors <= stream_errors + 32'(stream_error_q);
      refused_count <= refused_count + 32'(mbist_refused_q);
      groups        <= groups + 32'(group_sent_q);
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile_counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_cycles[tile] <= '0;
        retired[tile]     <= '0;
        lane_errors[tile] <= '0;
      end else begin
        busy_cycles[tile] <= busy_cycles[tile] + 32'(busy_q[tile]);
        retired[tile]     <= retired[tile] + 32'(retire_q[4*tile +: 4]);
        lane_errors[tile] <= lane_errors[tile] + 32'(lane_error_q[tile]);
      end
    end
  end

  // READ MUX
  always_comb begin
    selected = '0;
    case (command_word[9:3])
      7'd0: begin
        case (command_word[2:0])
          ID_WORD[2:0]:            selected = ID_VALUE;
          CONFIG_WORD[2:0]:        selected = {27'd0, shift};
          STATUS_WORD[2:0]:        selected = {21'd0, packet_open, mbist_done, mbist_running, busy};
          STREAM_ERRORS_WORD[2:0]: selected = stream_errors;
          MBIST_REFUSED_WORD[2:0]: selected = refused_count;
          GROUPS_WORD[2:0]:        selected = groups;
          default:                 selected = '0;
        endcase
      end
      7'd1:    selected = busy_cycles[command_word[2:0]];
      7'd2:    selected = retired[command_word[2:0]];
      7'd3:    selected = lane_errors[command_word[2:0]];
      default: selected = '0;
    endcase
  end

endmodule
