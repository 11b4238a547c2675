module tile_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  output logic         load_start,
  output logic         load_beat,
  output logic [1:0]   load_kind,
  output logic         load_bank,
  output logic [7:0]   load_address,

  output logic         run_start,
  output logic         run_wp_bank,
  output logic [7:0]   run_base,
  output logic [7:0]   run_mask_address,
  output logic [4:0]   run_n,
  output logic         run_activation_bank,
  output logic [1:0]   run_first_slot,
  output logic [2:0]   run_vectors,
  output logic         run_accumulator_bank,
  output logic [7:0]   run_accumulator_base,
  output logic [7:0]   run_accumulator_stride,
  output logic         run_accumulate,

  output logic         drain_start,
  output logic         drain_bank,
  output logic [7:0]   drain_address,
  output logic [7:0]   drain_count,
  output logic [15:0]  drain_tag,

  output logic         fence_valid,
  output logic [127:0] fence_data,
  input  logic         response_ready,

  input  logic         loader_active,
  input  logic [5:0]   loader_busy,
  input  logic         run_active,
  input  logic [5:0]   run_busy,
  input  logic [1:0]   run_accumulator_busy,
  input  logic         writeback_pending,
  input  logic         drain_active,
  input  logic [1:0]   drain_accumulator_busy,

  output logic         bad_command,
  output logic         busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] COMMAND = 2'd1;
  localparam logic [1:0] LOAD = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  localparam logic [3:0] OPCODE_LOAD = 4'd1;
  localparam logic [3:0] OPCODE_RUN = 4'd2;
  localparam logic [3:0] OPCODE_DRAIN = 4'd3;
  localparam logic [3:0] OPCODE_FENCE = 4'd4;

  logic [1:0]  mode_q;
  logic        header_last_q;
  logic [3:0]  opcode_q;
  logic [1:0]  kind_q;
  logic        bank_q;
  logic        bank_high_q;
  logic [7:0]  address_q;
  logic [7:0]  second_address_q;
  logic [4:0]  n_q;
  logic        activation_bank_q;
  logic [1:0]  first_slot_q;
  logic [2:0]  vectors_q;
  logic        accumulator_bank_q;
  logic [7:0]  accumulator_base_q;
  logic [7:0]  accumulator_stride_q;
  logic        accumulate_q;
  logic [15:0] tag_q;
  logic [5:0]  loader_busy_q;
  logic [5:0]  run_busy_q;
  logic [1:0]  run_accumulator_busy_q;
  logic [1:0]  drain_accumulator_busy_q;

  logic        is_load;
  logic        is_run;
  logic        is_drain;
  logic        is_fence;
  logic        illegal;
  logic [5:0]  load_bank_select;
  logic        load_ready;
  logic        run_ready;
  logic        drain_ready;
  logic        units_idle;
  logic        fence_ready;
  logic        dispatch;

  // header fields
  always_ff @(posedge clk) begin
    if (mode_q == IDLE && beat_valid) begin
      header_last_q <= beat_last;
      opcode_q <= beat_data[3:0];
      bank_q <= beat_data[8];
      kind_q <= beat_data[9:8];
      bank_high_q <= beat_data[12];
      address_q <= beat_data[23:16];
      second_address_q <= beat_data[31:24];
      n_q <= beat_data[36:32];
      activation_bank_q <= beat_data[40];
      first_slot_q <= beat_data[42:41];
      vectors_q <= beat_data[46:44];
      accumulator_bank_q <= beat_data[48];
      accumulator_base_q <= beat_data[63:56];
      accumulator_stride_q <= beat_data[71:64];
      accumulate_q <= beat_data[72];
      tag_q <= beat_data[127:112];
    end
  end

  // scoreboard, bank bits one cycle late, which is safe because no header is decoded in the cycle after a dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_busy_q <= 6'd0;
      run_busy_q <= 6'd0;
      run_accumulator_busy_q <= 2'd0;
      drain_accumulator_busy_q <= 2'd0;
    end else begin
      loader_busy_q <= loader_busy;
      run_busy_q <= run_busy;
      run_accumulator_busy_q <= run_accumulator_busy;
      drain_accumulator_busy_q <= drain_accumulator_busy;
    end
  end

  assign is_load = (opcode_q == OPCODE_LOAD) & (kind_q != 2'd3);
  assign is_run = (opcode_q == OPCODE_RUN);
  assign is_drain = (opcode_q == OPCODE_DRAIN);
  assign is_fence = (opcode_q == OPCODE_FENCE);
  assign illegal = ~(is_load | is_run | is_drain | is_fence);

  assign load_bank_select = 6'b000001 << {kind_q, bank_high_q};
  assign load_ready = ~|(load_bank_select & run_busy_q);
  assign run_ready = ~run_active & ~loader_busy_q[{2'd0, bank_q}] & ~loader_busy_q[{2'd1, bank_q}] & ~loader_busy_q[{2'd2, activation_bank_q}] & ~drain_accumulator_busy_q[accumulator_bank_q];
  assign drain_ready = ~drain_active & ~run_accumulator_busy_q[bank_q];
  assign units_idle = ~loader_active & ~run_active & ~writeback_pending & ~drain_active;
  assign fence_ready = units_idle & response_ready;

  assign dispatch = (mode_q == COMMAND) & ((is_load & load_ready) | (is_run & run_ready) | (is_drain & drain_ready) | (is_fence & fence_ready) | illegal);

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= IDLE;
    end else begin
      case (mode_q)
        IDLE: begin
          if (beat_valid) begin
            mode_q <= COMMAND;
          end
        end
        COMMAND: begin
          if (dispatch) begin
            if (header_last_q) begin
              mode_q <= IDLE;
            end else if (is_load) begin
              mode_q <= LOAD;
            end else begin
              mode_q <= DROP;
            end
          end
        end
        default: begin
          if (beat_valid && beat_last) begin
            mode_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign beat_ready = (mode_q != COMMAND);

  assign load_start = (mode_q == COMMAND) & is_load & load_ready & ~header_last_q;
  assign load_beat = (mode_q == LOAD) & beat_valid;
  assign load_kind = kind_q;
  assign load_bank = bank_high_q;
  assign load_address = address_q;

  assign run_start = (mode_q == COMMAND) & is_run & run_ready;
  assign run_wp_bank = bank_q;
  assign run_base = address_q;
  assign run_mask_address = second_address_q;
  assign run_n = n_q;
  assign run_activation_bank = activation_bank_q;
  assign run_first_slot = first_slot_q;
  assign run_vectors = vectors_q;
  assign run_accumulator_bank = accumulator_bank_q;
  assign run_accumulator_base = accumulator_base_q;
  assign run_accumulator_stride = accumulator_stride_q;
  assign run_accumulate = accumulate_q;

  assign drain_start = (mode_q == COMMAND) & is_drain & drain_ready;
  assign drain_bank = bank_q;
  assign drain_address = address_q;
  assign drain_count = second_address_q;
  assign drain_tag = tag_q;

  assign fence_valid = (mode_q == COMMAND) & is_fence & units_idle;
  assign fence_data = {tag_q, 106'd0, tile_id, 4'd4};

  assign bad_command = (mode_q == COMMAND) & illegal;
  assign busy = (mode_q != IDLE) | ~units_idle;

endmodule
