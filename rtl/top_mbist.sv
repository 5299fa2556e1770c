// MBIST controller: March C- over all macros of all tiles at once.
module top_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_request,    // from the TAP, in tck
  input  logic       quiet,            // no busy flag, open packet or beat in flight

  output logic       running,
  output logic       done,
  output logic       refused,
  output logic       refused_event,
  output logic       hold_next,

  output logic       mbist_mode,
  output logic       mbist_clear,
  output logic       mbist_write,
  output logic       mbist_read,
  output logic [7:0] mbist_addr,
  output logic       mbist_data
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // Cycles from the last command until every fail flag has reached the south end of the spine.
  localparam bit [4:0] DRAIN_LAST = 5'd31;

  // START REQUEST
  // The synchronizer and the edge register come out of reset at 1, so a request level that was
  // already high when rst_n was released is not taken as a new request.
  logic request_level;
  logic request_seen;
  logic start;

  npu_sync #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_level;
    end
  end

  assign start = request_level && !request_seen;

  // SEQUENCER
  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [4:0] drain_count;
  logic       accept;
  logic       two_operations;
  logic       down;
  logic       address_last;
  logic       element_end;

  assign accept         = start && state == IDLE && quiet;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign down           = element == 3'd3 || element == 3'd4;
  assign address_last   = down ? address == 8'd0 : address == 8'd255;
  assign element_end    = address_last && (second || !two_operations);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (accept) state_next = CLEAR;
      CLEAR:   state_next = MARCH;
      MARCH:   if (element_end && element == 3'd5) state_next = DRAIN;
      default: if (drain_count == DRAIN_LAST) state_next = IDLE;
    endcase
  end

  assign hold_next = state_next != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      drain_count <= '0;
    end else begin
      state <= state_next;
      if (state == CLEAR) begin
        element <= '0;
        second  <= 1'b0;
        address <= '0;
      end else if (state == MARCH) begin
        if (element_end) begin
          element <= element + 1'b1;
          second  <= 1'b0;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (two_operations && !second) begin
          second <= 1'b1;
        end else begin
          second  <= 1'b0;
          address <= down ? address - 1'b1 : address + 1'b1;
        end
      end
      if (state == DRAIN) begin
        drain_count <= drain_count + 1'b1;
      end else begin
        drain_count <= '0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      refused_event <= 1'b0;
      if (accept) begin
        running <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
      end else if (start) begin
        refused       <= 1'b1;
        refused_event <= 1'b1;
      end
      if (state == DRAIN && state_next == IDLE) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // COMMAND REGISTER
  // March C- runs up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up (r0).
  // The background bit is the value written or expected by the current operation.
  logic read_operation;
  logic background;

  assign read_operation = element == 3'd5 || (two_operations && !second);
  assign background     = (element == 3'd2 || element == 3'd4) ? !second : (element != 3'd0 && second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_mode  <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read  <= 1'b0;
      mbist_addr  <= '0;
      mbist_data  <= 1'b0;
    end else begin
      mbist_mode  <= state_next != IDLE;
      mbist_clear <= state_next == CLEAR;
      mbist_write <= state == MARCH && !read_operation;
      mbist_read  <= state == MARCH && read_operation;
      mbist_addr  <= address;
      mbist_data  <= background;
    end
  end

endmodule
