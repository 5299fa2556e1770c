// NPU top level: stream input, broadcast spine, drain merge, requantization and test access.
module npu_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Tiles 0 to 3 form the left column and tiles 4 to 7 the right column, each numbered from
  // row 0 at the south band upwards, so tile t sits in row t % 4.

  // RESETS
  // The register-port handshake restarts only after both halves have been reset. Its core half
  // follows the reg_clk half's own reset, not the reg_rst_n pin, so it cannot leave reset while
  // the reg_clk half still holds a request toggle from before the reset.
  logic core_rst_n;
  logic reg_port_rst_n;
  logic core_rst_in_reg_n;
  logic reg_half_rst_n;
  logic reg_half_in_core_n;
  logic core_half_rst_n;

  npu_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  npu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_port_rst_n)
  );

  npu_reset_sync u_core_reset_in_reg (
    .clk       (reg_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_in_reg_n)
  );

  assign reg_half_rst_n = reg_port_rst_n && core_rst_in_reg_n;

  npu_reset_sync u_reg_half_in_core (
    .clk       (clk),
    .arst_n    (reg_half_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_half_in_core_n)
  );

  assign core_half_rst_n = core_rst_n && reg_half_in_core_n;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // STREAM INPUT
  logic [7:0]   busy;
  logic [7:0]   busy_clear;
  logic         packet_open;
  logic         quiet;
  logic         stream_error;
  logic         mbist_running;
  logic         mbist_done;
  logic         mbist_refused;
  logic         mbist_refused_event;
  logic         mbist_hold_next;

  logic         spine_reset_n     [5];
  logic         spine_valid       [5];
  logic         spine_act         [5];
  logic         spine_weight      [5];
  logic [2:0]   spine_dest        [5];
  logic         spine_first       [5];
  logic         spine_last        [5];
  logic [7:0]   spine_index       [5];
  logic         spine_keep_data   [5];
  logic [511:0] spine_data        [5];
  logic         spine_mbist_mode  [5];
  logic         spine_mbist_clear [5];
  logic         spine_mbist_write [5];
  logic         spine_mbist_read  [5];
  logic [7:0]   spine_mbist_addr  [5];
  logic         spine_mbist_data  [5];

  top_stream_in u_stream_in (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tlast        (s_axis_tlast),
    .mbist_running       (mbist_running),
    .mbist_hold_next     (mbist_hold_next),
    .busy_clear          (busy_clear),
    .busy                (busy),
    .packet_open         (packet_open),
    .quiet               (quiet),
    .stream_error        (stream_error),
    .broadcast_valid     (spine_valid[0]),
    .broadcast_act       (spine_act[0]),
    .broadcast_weight    (spine_weight[0]),
    .broadcast_dest      (spine_dest[0]),
    .broadcast_first     (spine_first[0]),
    .broadcast_last      (spine_last[0]),
    .broadcast_index     (spine_index[0]),
    .broadcast_keep_data (spine_keep_data[0]),
    .broadcast_data      (spine_data[0])
  );

  assign spine_reset_n[0] = core_rst_n;

  // MBIST CONTROLLER
  logic start_request;

  top_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start_request (start_request),
    .quiet         (quiet && busy == '0),
    .running       (mbist_running),
    .done          (mbist_done),
    .refused       (mbist_refused),
    .refused_event (mbist_refused_event),
    .hold_next     (mbist_hold_next),
    .mbist_mode    (spine_mbist_mode[0]),
    .mbist_clear   (spine_mbist_clear[0]),
    .mbist_write   (spine_mbist_write[0]),
    .mbist_read    (spine_mbist_read[0]),
    .mbist_addr    (spine_mbist_addr[0]),
    .mbist_data    (spine_mbist_data[0])
  );

  // SPINE ROWS
  logic         tile_rst_n   [4];
  logic         left_valid   [4];
  logic         left_weight  [4];
  logic         left_first   [4];
  logic         left_last    [4];
  logic         right_valid  [4];
  logic         right_weight [4];
  logic         right_first  [4];
  logic         right_last   [4];

  logic         drain_valid  [8];
  logic [108:0] drain_data   [8];
  logic         drain_credit [8];
  logic [3:0]   tile_retire     [8];
  logic         tile_lane_error [8];
  logic [19:0]  tile_fail       [8];

  logic         merge_valid [5];
  logic [111:0] merge_data  [5];
  logic         merge_ready [5];

  logic [31:0]  return_retire     [5];
  logic [7:0]   return_lane_error [5];
  logic [159:0] return_fail       [5];

  assign merge_valid[4]       = 1'b0;
  assign merge_data[4]        = '0;
  assign return_retire[4]     = '0;
  assign return_lane_error[4] = '0;
  assign return_fail[4]       = '0;

  for (genvar row = 0; row < 4; row++) begin : gen_row
    top_broadcast_stage #(.ROW(row)) u_broadcast (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset_in_n     (spine_reset_n[row]),
      .valid_in       (spine_valid[row]),
      .act_in         (spine_act[row]),
      .weight_in      (spine_weight[row]),
      .dest_in        (spine_dest[row]),
      .first_in       (spine_first[row]),
      .last_in        (spine_last[row]),
      .index_in       (spine_index[row]),
      .keep_data_in   (spine_keep_data[row]),
      .data_in        (spine_data[row]),
      .mbist_mode_in  (spine_mbist_mode[row]),
      .mbist_clear_in (spine_mbist_clear[row]),
      .mbist_write_in (spine_mbist_write[row]),
      .mbist_read_in  (spine_mbist_read[row]),
      .mbist_addr_in  (spine_mbist_addr[row]),
      .mbist_data_in  (spine_mbist_data[row]),
      .reset_n        (spine_reset_n[row+1]),
      .valid          (spine_valid[row+1]),
      .act            (spine_act[row+1]),
      .weight         (spine_weight[row+1]),
      .dest           (spine_dest[row+1]),
      .first          (spine_first[row+1]),
      .last           (spine_last[row+1]),
      .index          (spine_index[row+1]),
      .data           (spine_data[row+1]),
      .mbist_mode     (spine_mbist_mode[row+1]),
      .mbist_clear    (spine_mbist_clear[row+1]),
      .mbist_write    (spine_mbist_write[row+1]),
      .mbist_read     (spine_mbist_read[row+1]),
      .mbist_addr     (spine_mbist_addr[row+1]),
      .mbist_data     (spine_mbist_data[row+1]),
      .left_valid     (left_valid[row]),
      .left_weight    (left_weight[row]),
      .left_first     (left_first[row]),
      .left_last      (left_last[row]),
      .right_valid    (right_valid[row]),
      .right_weight   (right_weight[row]),
      .right_first    (right_first[row]),
      .right_last     (right_last[row])
    );

    assign spine_keep_data[row+1] = 1'b0;
    assign tile_rst_n[row]        = spine_reset_n[row+1];

    top_drain_merge #(.ROW(row)) u_merge (
      .clk          (clk),
      .rst_n        (spine_reset_n[row+1]),
      .scan_en      (scan_en),
      .left_valid   (drain_valid[row]),
      .left_data    (drain_data[row]),
      .left_credit  (drain_credit[row]),
      .right_valid  (drain_valid[row+4]),
      .right_data   (drain_data[row+4]),
      .right_credit (drain_credit[row+4]),
      .above_valid  (merge_valid[row+1]),
      .above_data   (merge_data[row+1]),
      .above_ready  (merge_ready[row+1]),
      .out_valid    (merge_valid[row]),
      .out_data     (merge_data[row]),
      .out_ready    (merge_ready[row])
    );

    top_status_stage #(.ROW(row)) u_status (
      .clk              (clk),
      .rst_n            (spine_reset_n[row+1]),
      .scan_en          (scan_en),
      .fail_enable      (spine_mbist_mode[row+1]),
      .left_retire      (tile_retire[row]),
      .left_lane_error  (tile_lane_error[row]),
      .left_fail        (tile_fail[row]),
      .right_retire     (tile_retire[row+4]),
      .right_lane_error (tile_lane_error[row+4]),
      .right_fail       (tile_fail[row+4]),
      .above_retire     (return_retire[row+1]),
      .above_lane_error (return_lane_error[row+1]),
      .above_fail       (return_fail[row+1]),
      .retire           (return_retire[row]),
      .lane_error       (return_lane_error[row]),
      .fail             (return_fail[row])
    );
  end

  // TILES
  npu_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .in_valid     (left_valid[0]),
    .in_act       (spine_act[1]),
    .in_weight    (left_weight[0]),
    .in_first     (left_first[0]),
    .in_last      (left_last[0]),
    .in_index     (spine_index[1]),
    .in_data      (spine_data[1]),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .drain_credit (drain_credit[0]),
    .retire_count (tile_retire[0]),
    .lane_error   (tile_lane_error[0]),
    .mbist_mode   (spine_mbist_mode[1]),
    .mbist_write  (spine_mbist_write[1]),
    .mbist_read   (spine_mbist_read[1]),
    .mbist_addr   (spine_mbist_addr[1]),
    .mbist_data   (spine_mbist_data[1]),
    .mbist_clear  (spine_mbist_clear[1]),
    .mbist_fail   (tile_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .in_valid     (left_valid[1]),
    .in_act       (spine_act[2]),
    .in_weight    (left_weight[1]),
    .in_first     (left_first[1]),
    .in_last      (left_last[1]),
    .in_index     (spine_index[2]),
    .in_data      (spine_data[2]),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1]),
    .drain_credit (drain_credit[1]),
    .retire_count (tile_retire[1]),
    .lane_error   (tile_lane_error[1]),
    .mbist_mode   (spine_mbist_mode[2]),
    .mbist_write  (spine_mbist_write[2]),
    .mbist_read   (spine_mbist_read[2]),
    .mbist_addr   (spine_mbist_addr[2]),
    .mbist_data   (spine_mbist_data[2]),
    .mbist_clear  (spine_mbist_clear[2]),
    .mbist_fail   (tile_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .in_valid     (left_valid[2]),
    .in_act       (spine_act[3]),
    .in_weight    (left_weight[2]),
    .in_first     (left_first[2]),
    .in_last      (left_last[2]),
    .in_index     (spine_index[3]),
    .in_data      (spine_data[3]),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2]),
    .drain_credit (drain_credit[2]),
    .retire_count (tile_retire[2]),
    .lane_error   (tile_lane_error[2]),
    .mbist_mode   (spine_mbist_mode[3]),
    .mbist_write  (spine_mbist_write[3]),
    .mbist_read   (spine_mbist_read[3]),
    .mbist_addr   (spine_mbist_addr[3]),
    .mbist_data   (spine_mbist_data[3]),
    .mbist_clear  (spine_mbist_clear[3]),
    .mbist_fail   (tile_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .in_valid     (left_valid[3]),
    .in_act       (spine_act[4]),
    .in_weight    (left_weight[3]),
    .in_first     (left_first[3]),
    .in_last      (left_last[3]),
    .in_index     (spine_index[4]),
    .in_data      (spine_data[4]),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3]),
    .drain_credit (drain_credit[3]),
    .retire_count (tile_retire[3]),
    .lane_error   (tile_lane_error[3]),
    .mbist_mode   (spine_mbist_mode[4]),
    .mbist_write  (spine_mbist_write[4]),
    .mbist_read   (spine_mbist_read[4]),
    .mbist_addr   (spine_mbist_addr[4]),
    .mbist_data   (spine_mbist_data[4]),
    .mbist_clear  (spine_mbist_clear[4]),
    .mbist_fail   (tile_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .in_valid     (right_valid[0]),
    .in_act       (spine_act[1]),
    .in_weight    (right_weight[0]),
    .in_first     (right_first[0]),
    .in_last      (right_last[0]),
    .in_index     (spine_index[1]),
    .in_data      (spine_data[1]),
    .drain_valid  (drain_valid[4]),
    .drain_data   (drain_data[4]),
    .drain_credit (drain_credit[4]),
    .retire_count (tile_retire[4]),
    .lane_error   (tile_lane_error[4]),
    .mbist_mode   (spine_mbist_mode[1]),
    .mbist_write  (spine_mbist_write[1]),
    .mbist_read   (spine_mbist_read[1]),
    .mbist_addr   (spine_mbist_addr[1]),
    .mbist_data   (spine_mbist_data[1]),
    .mbist_clear  (spine_mbist_clear[1]),
    .mbist_fail   (tile_fail[4]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .in_valid     (right_valid[1]),
    .in_act       (spine_act[2]),
    .in_weight    (right_weight[1]),
    .in_first     (right_first[1]),
    .in_last      (right_last[1]),
    .in_index     (spine_index[2]),
    .in_data      (spine_data[2]),
    .drain_valid  (drain_valid[5]),
    .drain_data   (drain_data[5]),
    .drain_credit (drain_credit[5]),
    .retire_count (tile_retire[5]),
    .lane_error   (tile_lane_error[5]),
    .mbist_mode   (spine_mbist_mode[2]),
    .mbist_write  (spine_mbist_write[2]),
    .mbist_read   (spine_mbist_read[2]),
    .mbist_addr   (spine_mbist_addr[2]),
    .mbist_data   (spine_mbist_data[2]),
    .mbist_clear  (spine_mbist_clear[2]),
    .mbist_fail   (tile_fail[5]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .in_valid     (right_valid[2]),
    .in_act       (spine_act[3]),
    .in_weight    (right_weight[2]),
    .in_first     (right_first[2]),
    .in_last      (right_last[2]),
    .in_index     (spine_index[3]),
    .in_data      (spine_data[3]),
    .drain_valid  (drain_valid[6]),
    .drain_data   (drain_data[6]),
    .drain_credit (drain_credit[6]),
    .retire_count (tile_retire[6]),
    .lane_error   (tile_lane_error[6]),
    .mbist_mode   (spine_mbist_mode[3]),
    .mbist_write  (spine_mbist_write[3]),
    .mbist_read   (spine_mbist_read[3]),
    .mbist_addr   (spine_mbist_addr[3]),
    .mbist_data   (spine_mbist_data[3]),
    .mbist_clear  (spine_mbist_clear[3]),
    .mbist_fail   (tile_fail[6]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  npu_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .in_valid     (right_valid[3]),
    .in_act       (spine_act[4]),
    .in_weight    (right_weight[3]),
    .in_first     (right_first[3]),
    .in_last      (right_last[3]),
    .in_index     (spine_index[4]),
    .in_data      (spine_data[4]),
    .drain_valid  (drain_valid[7]),
    .drain_data   (drain_data[7]),
    .drain_credit (drain_credit[7]),
    .retire_count (tile_retire[7]),
    .lane_error   (tile_lane_error[7]),
    .mbist_mode   (spine_mbist_mode[4]),
    .mbist_write  (spine_mbist_write[4]),
    .mbist_read   (spine_mbist_read[4]),
    .mbist_addr   (spine_mbist_addr[4]),
    .mbist_data   (spine_mbist_data[4]),
    .mbist_clear  (spine_mbist_clear[4]),
    .mbist_fail   (tile_fail[7]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // REQUANTIZATION
  logic [4:0]  shift;
  logic        output_space;
  logic        admit;
  logic        result_valid;
  logic        result_done;
  logic [2:0]  result_tile;
  logic [2:0]  result_lane;
  logic [8:0]  result_list;
  logic [31:0] result_data;

  top_requant u_requant (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .shift      (shift),
    .in_valid   (merge_valid[0]),
    .in_data    (merge_data[0]),
    .in_ready   (merge_ready[0]),
    .space      (output_space),
    .admit      (admit),
    .busy_clear (busy_clear),
    .out_valid  (result_valid),
    .out_done   (result_done),
    .out_tile   (result_tile),
    .out_lane   (result_lane),
    .out_list   (result_list),
    .out_result (result_data)
  );

  // OUTPUT STREAM
  logic group_sent;

  top_output_stream u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .admit         (admit),
    .space         (output_space),
    .in_valid      (result_valid),
    .in_done       (result_done),
    .in_tile       (result_tile),
    .in_lane       (result_lane),
    .in_list       (result_list),
    .in_result     (result_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .group_sent    (group_sent)
  );

  // REGISTER PORT
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;
  logic        ack_toggle;
  logic [31:0] read_data;

  top_reg_slave u_reg_slave (
    .reg_clk        (reg_clk),
    .rst_n          (reg_half_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  top_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (core_half_rst_n),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data),
    .busy            (busy),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .packet_open     (packet_open),
    .stream_error    (stream_error),
    .mbist_refused   (mbist_refused_event),
    .group_sent      (group_sent),
    .retire          (return_retire[0]),
    .lane_error      (return_lane_error[0]),
    .shift           (shift)
  );

  // TAP
  top_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_request (start_request),
    .mbist_running (mbist_running),
    .mbist_refused (mbist_refused),
    .mbist_done    (mbist_done),
    .mbist_fail    (return_fail[0])
  );

endmodule
