// Register-port slave: the reg_clk half of the handshake into the core clock.
module top_reg_slave (
  input  logic        reg_clk,
  input  logic        rst_n,             // held while either the core or the register port is in reset
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_data,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic   ack_level;
  logic   ack_seen;
  logic   start;
  logic   finish;
  logic   hold_clock;
  logic   ack_q;

  npu_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_level)
  );

  assign start  = state == IDLE && reg_req;
  assign finish = state == WAIT && ack_level != ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
      ack_q          <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            request_toggle <= !request_toggle;
            state          <= WAIT;
          end
        end
        WAIT: begin
          if (finish) begin
            ack_seen  <= ack_level;
            ack_q     <= 1'b1;
            reg_rdata <= read_data;
            state     <= ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST HOLD
  npu_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_write <= reg_we;
    request_word  <= reg_addr[11:2];
    request_data  <= reg_wdata;
  end

  // The acknowledge falls with either reset at once, ahead of the first reg_clk edge.
  assign reg_ack = ack_q && rst_n;

endmodule
