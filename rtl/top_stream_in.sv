// Stream input: two-beat buffer, packet decode and the per-tile busy flags.
module top_stream_in (
  input  logic         clk,
  input  logic         rst_n,            // core reset synchronizer output, asserts asynchronously
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  input  logic         mbist_running,
  input  logic         mbist_hold_next,  // a run holds the input in the next cycle
  input  logic [7:0]   busy_clear,

  output logic [7:0]   busy,
  output logic         packet_open,
  output logic         quiet,            // no packet open and no beat in the broadcast pipeline
  output logic         stream_error,

  output logic         broadcast_valid,
  output logic         broadcast_act,
  output logic         broadcast_weight,
  output logic [2:0]   broadcast_dest,
  output logic         broadcast_first,
  output logic         broadcast_last,
  output logic [7:0]   broadcast_index,
  output logic         broadcast_keep_data,
  output logic [511:0] broadcast_data
);

  localparam bit [3:0] FILL_DEST     = 4'd8;
  localparam bit [3:0] STARTUP_LAST  = 4'd13;
  localparam int       PIPELINE_ROWS = 4;

  // STARTUP DELAY
  // The reset synchronizer releases two edges after the pin, so 14 more cycles make the 16 of the
  // interface. The tile reset pipeline (4 rows and the tile's own port register) is through by then.
  logic [3:0] startup;
  logic       started;

  assign started = startup == STARTUP_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (!started) begin
      startup <= startup + 1'b1;
    end
  end

  // INPUT BUFFER
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [516:0] entries [2];
  logic [1:0]   entry_clock;
  logic [516:0] head;
  logic         head_valid;

  assign push       = s_axis_tvalid && ready_q;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      ready_q       <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count   <= count_next;
      ready_q <= started && !mbist_hold_next && count_next != 2'd2;
    end
  end

  assign s_axis_tready = ready_q && rst_n;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    npu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [516:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= {s_axis_tlast, s_axis_tdest, s_axis_tdata};
    end

    assign entries[entry] = stored;
  end

  assign head       = entries[read_pointer];
  assign head_valid = count != '0;

  // PACKET DECODE
  logic       in_packet;
  logic [3:0] packet_dest;
  logic [7:0] beat_count;
  logic       past_end;
  logic       head_last;
  logic       is_first;
  logic [3:0] dest;
  logic [7:0] number;
  logic       overflow;
  logic       is_fill;
  logic       is_weight;
  logic       is_bad;
  logic       wait_busy;

  assign head_last = head[516];
  assign is_first  = !in_packet;
  assign dest      = is_first ? head[515:512] : packet_dest;
  assign number    = is_first ? 8'd0 : beat_count;
  assign overflow  = !is_first && past_end;
  assign is_fill   = dest == FILL_DEST;
  assign is_weight = !dest[3];
  assign is_bad    = dest > FILL_DEST;

  always_comb begin
    wait_busy = 1'b0;
    if (is_first && is_fill) begin
      wait_busy = |busy;
    end else if (is_first && is_weight) begin
      wait_busy = busy[dest[2:0]];
    end
  end

  assign pop = head_valid && !wait_busy && !mbist_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      packet_dest <= '0;
      beat_count  <= '0;
      past_end    <= 1'b0;
    end else if (pop) begin
      in_packet  <= !head_last;
      beat_count <= number + 1'b1;
      past_end   <= overflow || number == 8'd255;
      if (is_first) begin
        packet_dest <= dest;
      end
    end
  end

  // BROADCAST BEAT
  // Beats past number 255 are dropped. The TLAST beat of an overlong fill still has to start the
  // tiles, so it goes out as a second write of word 255 with the data that every row still holds.
  assign broadcast_valid     = pop && !is_bad && (!overflow || (is_fill && head_last));
  assign broadcast_act       = is_fill;
  assign broadcast_weight    = is_weight;
  assign broadcast_dest      = dest[2:0];
  assign broadcast_first     = is_first;
  assign broadcast_last      = head_last;
  assign broadcast_index     = overflow ? 8'd255 : number;
  assign broadcast_keep_data = overflow;
  assign broadcast_data      = head[511:0];

  assign stream_error = pop && ((is_first && is_bad) || (!is_bad && number == 8'd255 && !head_last && !overflow));

  // BUSY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (pop && is_fill && head_last) begin
      busy <= '1;
    end else begin
      busy <= busy & ~busy_clear;
    end
  end

  // PIPELINE OCCUPANCY
  logic [PIPELINE_ROWS-1:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= {sent[PIPELINE_ROWS-2:0], broadcast_valid};
    end
  end

  assign packet_open = head_valid || in_packet;
  assign quiet       = !packet_open && sent == '0;

endmodule
