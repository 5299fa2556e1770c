// Bank arbiter: round-robin over the lanes, priority lanes first, and the bank address register.
module tile_arbiter #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [LANES-1:0]   request,
  input  logic [LANES-1:0]   high_priority,
  input  logic [LANES*8-1:0] request_word,
  output logic [LANES-1:0]   grant,
  output logic               read_enable,
  output logic [7:0]         read_address
);

  logic [LANES-1:0] after_last;         // lanes after the last one granted

  function automatic logic [LANES-1:0] first_after(input logic [LANES-1:0] lanes, input logic [LANES-1:0] mask);
    logic [LANES-1:0] upper;
    logic [LANES-1:0] pick;
    upper = lanes & mask;
    pick  = upper != '0 ? upper : lanes;
    return pick & (~pick + LANES'(1));
  endfunction

  // GRANT
  // Both searches run side by side and the priority class only picks between them at the end,
  // which keeps the arbiter short inside the one-cycle request loop.
  logic [LANES-1:0] favoured;
  logic [LANES-1:0] favoured_grant;
  logic [LANES-1:0] plain_grant;

  assign favoured = request & high_priority;
  assign grant    = favoured != '0 ? favoured_grant : plain_grant;

  always_comb begin
    favoured_grant = first_after(favoured, after_last);
    plain_grant    = first_after(request, after_last);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (request != '0) begin
      after_last <= ~(grant | (grant - LANES'(1)));
    end
  end

  // BANK ADDRESS REGISTER
  logic [7:0] granted_word;

  always_comb begin
    granted_word = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_word = granted_word | (request_word[8 * lane +: 8] & {8{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= request != '0;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= granted_word;
  end

endmodule
