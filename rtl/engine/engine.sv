module engine (
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         axis_clk,
  output logic         axis_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         clk_ref,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  logic         clk_core;
  logic         lock;
  logic         pll_bypass;
  logic [5:0]   pll_divider;
  logic         core_reset_n;
  logic         core_rst_sync_n;
  logic         ring_rst_sync_n;
  logic         pll_rst_sync_n;
  logic         core_unit_rst_n;
  logic         core_port_rst_n;
  logic         ring_unit_rst_n;
  logic         ring_port_rst_n;
  logic         stream_ready;
  logic         output_valid;
  logic         output_last;
  logic         head_ready;
  logic         head_valid;

  logic         lock_synced;
  logic         lock_loss;
  logic         apply_busy;
  logic         apply_request;
  logic [5:0]   shadow_divider;
  logic         shadow_bypass;
  logic         clear_bad_ring;
  logic         clear_bad_core;
  logic         bad_command_core;
  logic         bad_command_ring;
  logic         core_reset_ring;

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   branch_valid;
  logic [3:0]   branch_ready;
  logic [128:0] branch_data;
  logic         order_push;
  logic [20:0]  order_data;
  logic         order_full;
  logic         order_pop;
  logic         order_empty;
  logic [20:0]  order_head;

  logic [3:0]   cmd_valid;
  logic [3:0]   cmd_ready;
  logic [128:0] cmd_beat [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [128:0] rsp_beat [4];
  logic [3:0]   response_valid;
  logic [3:0]   response_ready;
  logic [128:0] response_data [4];

  logic [7:0]   ring_data [5];
  logic [4:0]   ring_valid;

  // clock and pll
  pll u_pll (
    .clk_ref (clk_ref),
    .clk_out (clk_core),
    .lock    (lock),
    .bypass  (pll_bypass),
    .divider (pll_divider)
  );

  assign axis_clk = clk_core;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  reset_sync u_pll_reset_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (pll_rst_sync_n)
  );

  // the units reset from registered copies, so each synchronizer output feeds one flip-flop and the port gates
  always_ff @(posedge clk_core) begin
    core_unit_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_unit_rst_n <= ring_rst_sync_n;
  end

  // ports close with the reset and open once the units have left it
  assign core_port_rst_n = core_rst_sync_n & core_unit_rst_n;
  assign ring_port_rst_n = ring_rst_sync_n & ring_unit_rst_n;

  assign axis_rst_n = core_port_rst_n;
  // the units behind the handshake ports gate their own transfers with the port's reset, so that each takes or gives a
  // transfer on exactly the edges on which its port shows one
  assign s_axis_tready = stream_ready;
  assign m_axis_tvalid = output_valid;
  assign m_axis_tlast = output_last;
  assign ring_in_ready = head_ready;
  assign ring_out_valid = head_valid & ring_port_rst_n;

  pll_control u_pll_control (
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .rst_sync_n      (pll_rst_sync_n),
    .ring_rst_sync_n (ring_unit_rst_n),
    .test_mode       (test_mode),
    .lock            (lock),
    .apply_request   (apply_request),
    .shadow_divider  (shadow_divider),
    .shadow_bypass   (shadow_bypass),
    .pll_divider     (pll_divider),
    .pll_bypass      (pll_bypass),
    .core_reset_n    (core_reset_n),
    .lock_synced     (lock_synced),
    .apply_busy      (apply_busy),
    .lock_loss       (lock_loss)
  );

  // status and clear crossings
  sync_bit u_bad_command_sync (
    .clk   (ring_clk),
    .rst_n (ring_unit_rst_n),
    .d     (bad_command_core),
    .q     (bad_command_ring)
  );

  sync_bit u_core_reset_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_unit_rst_n),
    .d     (~core_rst_sync_n),
    .q     (core_reset_ring)
  );

  sync_bit u_clear_bad_sync (
    .clk   (clk_core),
    .rst_n (core_unit_rst_n),
    .d     (clear_bad_ring),
    .q     (clear_bad_core)
  );

  // ring head
  ring_head u_ring_head (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_unit_rst_n),
    .port_rst_n        (ring_rst_sync_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (head_ready),
    .first_data        (ring_data[0]),
    .first_valid       (ring_valid[0]),
    .last_data         (ring_data[4]),
    .last_valid        (ring_valid[4]),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (head_valid),
    .lock_synced       (lock_synced),
    .lock_loss         (lock_loss),
    .core_reset        (core_reset_ring),
    .apply_busy        (apply_busy),
    .bad_command       (bad_command_ring),
    .pll_divider       (pll_divider),
    .pll_bypass        (pll_bypass),
    .shadow_divider    (shadow_divider),
    .shadow_bypass     (shadow_bypass),
    .apply_request     (apply_request),
    .clear_bad_command (clear_bad_ring)
  );

  // command path
  stream_input u_stream_input (
    .clk           (clk_core),
    .rst_n         (core_unit_rst_n),
    .port_rst_n    (core_port_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (stream_ready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  command_sequencer u_command_sequencer (
    .clk               (clk_core),
    .rst_n             (core_unit_rst_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .branch_valid      (branch_valid),
    .branch_ready      (branch_ready),
    .branch_data       (branch_data),
    .order_push        (order_push),
    .order_data        (order_data),
    .order_full        (order_full),
    .clear_bad_command (clear_bad_core),
    .bad_command       (bad_command_core)
  );

  order_fifo #(
    .WIDTH (21),
    .DEPTH (8)
  ) u_order_fifo (
    .clk       (clk_core),
    .rst_n     (core_unit_rst_n),
    .push      (order_push),
    .push_data (order_data),
    .full      (order_full),
    .pop       (order_pop),
    .empty     (order_empty),
    .head_data (order_head)
  );

  // response path
  result_collector u_result_collector (
    .clk            (clk_core),
    .rst_n          (core_unit_rst_n),
    .port_rst_n     (core_port_rst_n),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .order_empty    (order_empty),
    .order_head     (order_head),
    .order_pop      (order_pop),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (output_valid),
    .m_axis_tlast   (output_last),
    .m_axis_tready  (m_axis_tready)
  );

  // tiles and their links
  for (genvar tile_index = 0; tile_index < 4; tile_index++) begin : g_tile
    link_branch #(
      .WIDTH (129)
    ) u_command_branch (
      .clk       (clk_core),
      .rst_n     (core_unit_rst_n),
      .in_valid  (branch_valid[tile_index]),
      .in_ready  (branch_ready[tile_index]),
      .in_data   (branch_data),
      .out_valid (cmd_valid[tile_index]),
      .out_ready (cmd_ready[tile_index]),
      .out_data  (cmd_beat[tile_index])
    );

    link_branch #(
      .WIDTH (129)
    ) u_response_branch (
      .clk       (clk_core),
      .rst_n     (core_unit_rst_n),
      .in_valid  (rsp_valid[tile_index]),
      .in_ready  (rsp_ready[tile_index]),
      .in_data   (rsp_beat[tile_index]),
      .out_valid (response_valid[tile_index]),
      .out_ready (response_ready[tile_index]),
      .out_data  (response_data[tile_index])
    );
  end

  tile u_tile0 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (cmd_beat[0][127:0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_last       (cmd_beat[0][128]),
    .cmd_ready      (cmd_ready[0]),
    .rsp_data       (rsp_beat[0][127:0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_last       (rsp_beat[0][128]),
    .rsp_ready      (rsp_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .tile_id        (2'd0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  tile u_tile1 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (cmd_beat[1][127:0]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_last       (cmd_beat[1][128]),
    .cmd_ready      (cmd_ready[1]),
    .rsp_data       (rsp_beat[1][127:0]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_last       (rsp_beat[1][128]),
    .rsp_ready      (rsp_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .tile_id        (2'd1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  tile u_tile2 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (cmd_beat[2][127:0]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_last       (cmd_beat[2][128]),
    .cmd_ready      (cmd_ready[2]),
    .rsp_data       (rsp_beat[2][127:0]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_last       (rsp_beat[2][128]),
    .rsp_ready      (rsp_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .tile_id        (2'd2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  tile u_tile3 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (cmd_beat[3][127:0]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_last       (cmd_beat[3][128]),
    .cmd_ready      (cmd_ready[3]),
    .rsp_data       (rsp_beat[3][127:0]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_last       (rsp_beat[3][128]),
    .rsp_ready      (rsp_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .tile_id        (2'd3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  // spine chains are stitched in the layout
  assign scan_out[12] = 1'b0;
  assign scan_out[13] = 1'b0;

endmodule
