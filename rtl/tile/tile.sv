module tile #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  input  logic         cmd_last,
  output logic         cmd_ready,

  output logic [127:0] rsp_data,
  output logic         rsp_valid,
  output logic         rsp_last,
  input  logic         rsp_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [1:0]   tile_id,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic         core_rst_n;
  logic         unit_rst_n;
  logic         port_rst_n;
  logic         ring_sync_rst_n;
  logic         ring_unit_rst_n;
  logic         ring_port_rst_n;
  logic [1:0]   tile_id_q;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         response_valid;
  logic [127:0] response_data;
  logic         response_last;
  logic         response_ready;
  logic         response_empty;

  logic         load_start;
  logic         load_beat;
  logic [1:0]   load_kind;
  logic         load_bank;
  logic [7:0]   load_address;
  logic         loader_active;
  logic [5:0]   loader_busy;
  logic [1:0]   loader_weight_write;
  logic [7:0]   loader_weight_address;
  logic [127:0] loader_weight_wdata;
  logic [1:0]   loader_position_write;
  logic [7:0]   loader_position_address;
  logic [63:0]  loader_position_wdata;
  logic [1:0]   loader_activation_write;
  logic [7:0]   loader_activation_address;
  logic [127:0] loader_activation_wdata;

  logic         run_start;
  logic         run_wp_bank;
  logic [7:0]   run_base;
  logic [7:0]   run_mask_address;
  logic [4:0]   run_n;
  logic         run_activation_bank;
  logic [1:0]   run_first_slot;
  logic [2:0]   run_vectors;
  logic         run_accumulator_bank;
  logic [7:0]   run_accumulator_base;
  logic [7:0]   run_accumulator_stride;
  logic         run_accumulate;
  logic         run_active;
  logic         run_rejected;
  logic [1:0]   own_weight;
  logic [1:0]   own_position;
  logic [1:0]   own_activation;
  logic [1:0]   own_accumulator;
  logic [7:0]   run_weight_position_address;
  logic         run_weight_read;
  logic         run_position_read;
  logic [7:0]   run_activation_address;
  logic         run_activation_read;

  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic         step_zero;
  logic         step_block_first;
  logic         step_weight_bank;
  logic         step_activation_bank;
  logic         vector_start;
  logic [7:0]   vector_address;
  logic         vector_bank;
  logic         vector_accumulate;
  logic         sums_valid;
  logic [LANES*32-1:0] sums;

  logic         writeback_bank;
  logic         writeback_ce;
  logic         writeback_we;
  logic [7:0]   writeback_address;
  logic [127:0] writeback_wdata;
  logic         writeback_pending;
  logic [1:0]   writeback_accumulator;
  logic         old_ready;
  logic         sum_overflow;

  logic         drain_start;
  logic         drain_bank;
  logic [7:0]   drain_address;
  logic [7:0]   drain_count;
  logic [15:0]  drain_tag;
  logic [1:0]   drain_own;
  logic         drain_read;
  logic [7:0]   drain_read_address;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         drain_active;

  logic         fence_valid;
  logic [127:0] fence_data;
  logic         bad_command;
  logic         busy;

  logic [127:0] weight_rdata0;
  logic [127:0] weight_rdata1;
  logic [63:0]  position_rdata0;
  logic [63:0]  position_rdata1;
  logic [127:0] activation_rdata0;
  logic [127:0] activation_rdata1;
  logic [127:0] accumulator_rdata0;
  logic [127:0] accumulator_rdata1;

  // resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // the units reset from a registered copy, so the reset pin drives only the synchronizer and the port gates
  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
  end

  // ports stay closed until the units have left reset
  assign port_rst_n = core_rst_n & unit_rst_n;

  // the ring node resets the same way, so the synchronizer output feeds one flip-flop and the port gate
  always_ff @(posedge ring_clk) begin
    ring_unit_rst_n <= ring_sync_rst_n;
  end

  assign ring_port_rst_n = ring_sync_rst_n & ring_unit_rst_n;

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  tile_link u_link (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .port_rst_n     (port_rst_n),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready),
    .rsp_data       (rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_ready      (rsp_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_ready     (beat_ready),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_ready (response_ready),
    .response_empty (response_empty)
  );

  tile_decoder u_decoder (
    .clk                    (clk),
    .rst_n                  (unit_rst_n),
    .tile_id                (tile_id_q),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_last              (beat_last),
    .beat_ready             (beat_ready),
    .load_start             (load_start),
    .load_beat              (load_beat),
    .load_kind              (load_kind),
    .load_bank              (load_bank),
    .load_address           (load_address),
    .run_start              (run_start),
    .run_wp_bank            (run_wp_bank),
    .run_base               (run_base),
    .run_mask_address       (run_mask_address),
    .run_n                  (run_n),
    .run_activation_bank    (run_activation_bank),
    .run_first_slot         (run_first_slot),
    .run_vectors            (run_vectors),
    .run_accumulator_bank   (run_accumulator_bank),
    .run_accumulator_base   (run_accumulator_base),
    .run_accumulator_stride (run_accumulator_stride),
    .run_accumulate         (run_accumulate),
    .drain_start            (drain_start),
    .drain_bank             (drain_bank),
    .drain_address          (drain_address),
    .drain_count            (drain_count),
    .drain_tag              (drain_tag),
    .fence_valid            (fence_valid),
    .fence_data             (fence_data),
    .response_ready         (response_ready),
    .loader_active          (loader_active),
    .loader_busy            (loader_busy),
    .run_active             (run_active),
    .run_busy               ({own_activation, own_position, own_weight}),
    .run_accumulator_busy   (own_accumulator | writeback_accumulator),
    .writeback_pending      (writeback_pending),
    .drain_active           (drain_active),
    .drain_accumulator_busy (drain_own),
    .bad_command            (bad_command),
    .busy                   (busy)
  );

  tile_loader u_loader (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .scan_en            (scan_en),
    .load_start         (load_start),
    .load_kind          (load_kind),
    .load_bank          (load_bank),
    .load_address       (load_address),
    .beat_valid         (load_beat),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .active             (loader_active),
    .busy               (loader_busy),
    .weight_write       (loader_weight_write),
    .weight_address     (loader_weight_address),
    .weight_wdata       (loader_weight_wdata),
    .position_write     (loader_position_write),
    .position_address   (loader_position_address),
    .position_wdata     (loader_position_wdata),
    .activation_write   (loader_activation_write),
    .activation_address (loader_activation_address),
    .activation_wdata   (loader_activation_wdata)
  );

  skip_controller u_skip (
    .clk                     (clk),
    .rst_n                   (unit_rst_n),
    .run_start               (run_start),
    .run_wp_bank             (run_wp_bank),
    .run_base                (run_base),
    .run_mask_address        (run_mask_address),
    .run_n                   (run_n),
    .run_activation_bank     (run_activation_bank),
    .run_first_slot          (run_first_slot),
    .run_vectors             (run_vectors),
    .run_accumulator_bank    (run_accumulator_bank),
    .run_accumulator_base    (run_accumulator_base),
    .run_accumulator_stride  (run_accumulator_stride),
    .run_accumulate          (run_accumulate),
    .position_rdata0         (position_rdata0),
    .position_rdata1         (position_rdata1),
    .writeback_pending       (writeback_pending),
    .old_ready               (old_ready),
    .active                  (run_active),
    .own_weight              (own_weight),
    .own_position            (own_position),
    .own_activation          (own_activation),
    .own_accumulator         (own_accumulator),
    .weight_position_address (run_weight_position_address),
    .weight_read             (run_weight_read),
    .position_read           (run_position_read),
    .activation_address      (run_activation_address),
    .activation_read         (run_activation_read),
    .step_valid              (step_valid),
    .step_first              (step_first),
    .step_last               (step_last),
    .step_zero               (step_zero),
    .step_block_first        (step_block_first),
    .step_weight_bank        (step_weight_bank),
    .step_activation_bank    (step_activation_bank),
    .vector_start            (vector_start),
    .vector_address          (vector_address),
    .vector_bank             (vector_bank),
    .vector_accumulate       (vector_accumulate),
    .run_rejected            (run_rejected)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .scan_en              (scan_en),
    .step_valid           (step_valid),
    .step_first           (step_first),
    .step_last            (step_last),
    .step_zero            (step_zero),
    .step_block_first     (step_block_first),
    .step_weight_bank     (step_weight_bank),
    .step_activation_bank (step_activation_bank),
    .weight_rdata0        (weight_rdata0),
    .weight_rdata1        (weight_rdata1),
    .position_rdata0      (position_rdata0),
    .position_rdata1      (position_rdata1),
    .activation_rdata0    (activation_rdata0),
    .activation_rdata1    (activation_rdata1),
    .sums_valid           (sums_valid),
    .sums                 (sums)
  );

  writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .vector_start        (vector_start),
    .vector_address      (vector_address),
    .vector_bank         (vector_bank),
    .vector_accumulate   (vector_accumulate),
    .last_issue          (step_valid & step_last),
    .sums_valid          (sums_valid),
    .sums                (sums),
    .accumulator_rdata0  (accumulator_rdata0),
    .accumulator_rdata1  (accumulator_rdata1),
    .accumulator_bank    (writeback_bank),
    .accumulator_ce      (writeback_ce),
    .accumulator_we      (writeback_we),
    .accumulator_address (writeback_address),
    .accumulator_wdata   (writeback_wdata),
    .pending             (writeback_pending),
    .pending_accumulator (writeback_accumulator),
    .old_ready           (old_ready),
    .sum_overflow        (sum_overflow)
  );

  tile_drain u_drain (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .drain_start         (drain_start),
    .drain_bank          (drain_bank),
    .drain_address       (drain_address),
    .drain_count         (drain_count),
    .drain_tag           (drain_tag),
    .tile_id             (tile_id_q),
    .accumulator_rdata0  (accumulator_rdata0),
    .accumulator_rdata1  (accumulator_rdata1),
    .own_accumulator     (drain_own),
    .accumulator_read    (drain_read),
    .accumulator_address (drain_read_address),
    .response_valid      (drain_valid),
    .response_data       (drain_data),
    .response_last       (drain_last),
    .response_ready      (response_ready),
    .response_empty      (response_empty),
    .active              (drain_active)
  );

  // responses, a fence beat only when the drain is idle
  assign response_valid = drain_valid | fence_valid;
  assign response_data = drain_active ? drain_data : fence_data;
  assign response_last = drain_active ? drain_last : 1'b1;

  tile_memory u_memory (
    .clk                         (clk),
    .rst_n                       (unit_rst_n),
    .scan_en                     (scan_en),
    .loader_weight_write         (loader_weight_write),
    .loader_weight_address       (loader_weight_address),
    .loader_weight_wdata         (loader_weight_wdata),
    .loader_position_write       (loader_position_write),
    .loader_position_address     (loader_position_address),
    .loader_position_wdata       (loader_position_wdata),
    .loader_activation_write     (loader_activation_write),
    .loader_activation_address   (loader_activation_address),
    .loader_activation_wdata     (loader_activation_wdata),
    .own_weight                  (own_weight),
    .own_position                (own_position),
    .own_activation              (own_activation),
    .run_weight_position_address (run_weight_position_address),
    .run_weight_read             (run_weight_read),
    .run_position_read           (run_position_read),
    .run_activation_address      (run_activation_address),
    .run_activation_read         (run_activation_read),
    .drain_own                   (drain_own),
    .drain_read                  (drain_read),
    .drain_address               (drain_read_address),
    .writeback_bank              (writeback_bank),
    .writeback_ce                (writeback_ce),
    .writeback_we                (writeback_we),
    .writeback_address           (writeback_address),
    .writeback_wdata             (writeback_wdata),
    .weight_rdata0               (weight_rdata0),
    .weight_rdata1               (weight_rdata1),
    .position_rdata0             (position_rdata0),
    .position_rdata1             (position_rdata1),
    .activation_rdata0           (activation_rdata0),
    .activation_rdata1           (activation_rdata1),
    .accumulator_rdata0          (accumulator_rdata0),
    .accumulator_rdata1          (accumulator_rdata1)
  );

  ring_node u_ring (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_unit_rst_n),
    .ring_port_rst_n    (ring_port_rst_n),
    .tile_id            (tile_id),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .run_rejected_event (run_rejected),
    .bad_command_event  (bad_command),
    .busy               (busy),
    .core_reset         (~port_rst_n),
    .sum_overflow_event (sum_overflow)
  );

  // scan chains are stitched in the layout
  assign scan_out = 3'b000;

endmodule
