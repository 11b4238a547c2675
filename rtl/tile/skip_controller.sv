module skip_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_start,
  input  logic        run_wp_bank,
  input  logic [7:0]  run_base,
  input  logic [7:0]  run_mask_address,
  input  logic [4:0]  run_n,
  input  logic        run_activation_bank,
  input  logic [1:0]  run_first_slot,
  input  logic [2:0]  run_vectors,
  input  logic        run_accumulator_bank,
  input  logic [7:0]  run_accumulator_base,
  input  logic [7:0]  run_accumulator_stride,
  input  logic        run_accumulate,

  input  logic [63:0] position_rdata0,
  input  logic [63:0] position_rdata1,

  input  logic        writeback_pending,
  input  logic        old_ready,

  output logic        active,
  output logic [1:0]  own_weight,
  output logic [1:0]  own_position,
  output logic [1:0]  own_activation,
  output logic [1:0]  own_accumulator,

  output logic [7:0]  weight_position_address,
  output logic        weight_read,
  output logic        position_read,
  output logic [7:0]  activation_address,
  output logic        activation_read,

  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic        step_zero,
  output logic        step_block_first,
  output logic        step_weight_bank,
  output logic        step_activation_bank,

  output logic        vector_start,
  output logic [7:0]  vector_address,
  output logic        vector_bank,
  output logic        vector_accumulate,

  output logic        run_rejected
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MASK_READ = 3'd1;
  localparam logic [2:0] MASK_CAPTURE = 3'd2;
  localparam logic [2:0] POPCOUNT = 3'd3;
  localparam logic [2:0] PRODUCT = 3'd4;
  localparam logic [2:0] CHECK = 3'd5;
  localparam logic [2:0] STEP = 3'd6;

  logic [2:0]  state_q;
  logic        wp_bank_q;
  logic        activation_bank_q;
  logic        accumulator_bank_q;
  logic        accumulate_q;
  logic [7:0]  base_q;
  logic [8:0]  room_q;
  logic [7:0]  mask_offset_q;
  logic        mask_above_q;
  logic [4:0]  n_q;
  logic [3:0]  final_j_q;
  logic        single_step_q;
  logic [1:0]  slot_q;
  logic [2:0]  vectors_q;
  logic        last_vector_q;
  logic [7:0]  vector_address_q;
  logic [7:0]  stride_q;
  logic [63:0] mask_q;
  logic [63:0] remaining_q;
  logic [6:0]  popcount_q;
  logic [10:0] total_q;
  logic [7:0]  counter_q;
  logic [3:0]  j_q;
  logic        last_j_q;
  logic [6:0]  blocks_left_q;
  logic        last_block_q;
  logic        empty_q;
  logic        first_step_q;
  logic        block_first_q;
  logic [4:0]  since_last_q;
  logic        vector_start_q;
  logic [1:0]  own_weight_q;
  logic [1:0]  own_position_q;
  logic [1:0]  own_activation_q;
  logic [1:0]  own_accumulator_q;

  logic [5:0]  block_index;
  logic [63:0] remaining_cleared;
  logic [63:0] mask_word;
  logic [3:0]  slot_end;
  logic        static_reject;
  logic        range_reject;
  logic        reject;
  logic        last_step;
  logic        pitch_met;
  logic        writeback_ready;
  logic        stall;
  logic        issue;

  function automatic logic [6:0] count_ones(input logic [63:0] word);
    logic [6:0] partial [0:63];
    for (int b = 0; b < 64; b++) begin
      partial[b] = {6'd0, word[b]};
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int b = 0; b < width; b++) begin
        partial[b] = partial[2 * b] + partial[2 * b + 1];
      end
    end
    return partial[0];
  endfunction

  function automatic logic [7:0] expected_address(
    input logic [7:0]  base,
    input logic [4:0]  n,
    input logic [63:0] mask,
    input logic [5:0]  block,
    input logic [3:0]  j
  );
    logic [11:0] prefix;
    prefix = 12'd0;
    for (int b = 0; b < 64; b++) begin
      if (b < int'(block)) begin
        prefix = prefix + 12'(mask[b]);
      end
    end
    return 8'(12'(base) + 12'(n) * prefix + 12'(j));
  endfunction

  assign mask_word = wp_bank_q ? position_rdata1 : position_rdata0;

  // run check, limits taken from the header at dispatch
  assign slot_end = {2'd0, slot_q} + {1'b0, vectors_q};
  assign static_reject = (n_q == 5'd0) | (n_q > 5'd16) | (vectors_q == 3'd0) | (slot_end > 4'd4);
  assign range_reject = (total_q > {2'd0, room_q}) | (mask_above_q & ({3'd0, mask_offset_q} < total_q));
  assign reject = static_reject | range_reject;

  // skip loop
  next_block u_next_block (
    .remaining (remaining_q),
    .index     (block_index),
    .cleared   (remaining_cleared)
  );

  // the last step of a vector waits for the minimum pitch and a free writeback, so no sum is overwritten
  assign last_step = empty_q | (last_j_q & last_block_q);
  assign pitch_met = accumulate_q ? since_last_q[4] : (since_last_q[4] | (since_last_q[3] & since_last_q[2]));
  assign writeback_ready = ~writeback_pending & (~accumulate_q | old_ready);
  assign stall = last_step & ~(pitch_met & writeback_ready);
  assign issue = (state_q == STEP) & ~stall;

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      own_weight_q <= 2'b00;
      own_position_q <= 2'b00;
      own_activation_q <= 2'b00;
      own_accumulator_q <= 2'b00;
      vector_start_q <= 1'b0;
    end else begin
      vector_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (run_start) begin
            state_q <= MASK_READ;
            own_weight_q <= run_wp_bank ? 2'b10 : 2'b01;
            own_position_q <= run_wp_bank ? 2'b10 : 2'b01;
            own_activation_q <= run_activation_bank ? 2'b10 : 2'b01;
            own_accumulator_q <= run_accumulator_bank ? 2'b10 : 2'b01;
          end
        end
        MASK_READ: begin
          state_q <= MASK_CAPTURE;
        end
        MASK_CAPTURE: begin
          state_q <= POPCOUNT;
        end
        POPCOUNT: begin
          state_q <= PRODUCT;
        end
        PRODUCT: begin
          state_q <= CHECK;
        end
        CHECK: begin
          if (reject) begin
            state_q <= IDLE;
            own_weight_q <= 2'b00;
            own_position_q <= 2'b00;
            own_activation_q <= 2'b00;
            own_accumulator_q <= 2'b00;
          end else begin
            state_q <= STEP;
            vector_start_q <= 1'b1;
          end
        end
        STEP: begin
          if (issue && last_step) begin
            if (last_vector_q) begin
              state_q <= IDLE;
              own_weight_q <= 2'b00;
              own_position_q <= 2'b00;
              own_activation_q <= 2'b00;
              own_accumulator_q <= 2'b00;
            end else begin
              vector_start_q <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // descriptor, taken on every idle cycle to keep the dispatch off the enables
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      wp_bank_q <= run_wp_bank;
      activation_bank_q <= run_activation_bank;
      accumulator_bank_q <= run_accumulator_bank;
      accumulate_q <= run_accumulate;
      base_q <= run_base;
      room_q <= 9'd256 - {1'b0, run_base};
      mask_offset_q <= run_mask_address - run_base;
      mask_above_q <= (run_mask_address >= run_base);
      n_q <= run_n;
      final_j_q <= 4'(run_n - 5'd1);
      single_step_q <= (run_n == 5'd1);
      stride_q <= run_accumulator_stride;
    end
  end

  // pitch counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last_q <= 5'd16;
    end else if (issue && last_step) begin
      since_last_q <= 5'd1;
    end else if (!since_last_q[4]) begin
      since_last_q <= since_last_q + 5'd1;
    end
  end

  // mask and check pipeline
  always_ff @(posedge clk) begin
    if (state_q == MASK_CAPTURE) begin
      mask_q <= mask_word;
    end
    if (state_q == POPCOUNT) begin
      popcount_q <= count_ones(mask_q);
    end
    if (state_q == PRODUCT) begin
      total_q <= 11'(n_q) * 11'(popcount_q);
    end
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      j_q <= 4'd0;
      last_j_q <= 1'b0;
      blocks_left_q <= 7'd0;
      last_block_q <= 1'b0;
      empty_q <= 1'b0;
      first_step_q <= 1'b0;
      block_first_q <= 1'b0;
      last_vector_q <= 1'b0;
    end else if (state_q == CHECK) begin
      j_q <= 4'd0;
      last_j_q <= single_step_q;
      blocks_left_q <= popcount_q;
      last_block_q <= (popcount_q == 7'd1);
      empty_q <= (popcount_q == 7'd0);
      first_step_q <= 1'b1;
      block_first_q <= 1'b1;
      last_vector_q <= (vectors_q == 3'd1);
    end else if (issue) begin
      first_step_q <= last_step;
      block_first_q <= last_step | last_j_q;
      if (last_step) begin
        j_q <= 4'd0;
        last_j_q <= single_step_q;
        blocks_left_q <= popcount_q;
        last_block_q <= (popcount_q == 7'd1);
        last_vector_q <= (vectors_q == 3'd2);
      end else if (last_j_q) begin
        j_q <= 4'd0;
        last_j_q <= single_step_q;
        blocks_left_q <= blocks_left_q - 7'd1;
        last_block_q <= (blocks_left_q == 7'd2);
      end else begin
        j_q <= j_q + 4'd1;
        last_j_q <= (j_q + 4'd1 == final_j_q);
      end
    end
  end

  // addresses and remaining mask
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      slot_q <= run_first_slot;
      vectors_q <= run_vectors;
      vector_address_q <= run_accumulator_base;
      counter_q <= run_mask_address;
    end else if (state_q == MASK_CAPTURE) begin
      counter_q <= base_q;
    end else if (state_q == CHECK) begin
      remaining_q <= mask_q;
    end else if (issue) begin
      if (last_step) begin
        remaining_q <= mask_q;
        counter_q <= base_q;
        slot_q <= slot_q + 2'd1;
        vectors_q <= vectors_q - 3'd1;
        vector_address_q <= vector_address_q + stride_q;
      end else if (last_j_q) begin
        remaining_q <= remaining_cleared;
        counter_q <= counter_q + 8'd1;
      end else begin
        counter_q <= counter_q + 8'd1;
      end
    end
  end

  // weight address follows the prefix-sum formula
  always_ff @(posedge clk) begin
    if (rst_n && issue && !empty_q) begin
      assert (counter_q == expected_address(base_q, n_q, mask_q, block_index, j_q));
      assert (block_first_q == (j_q == 4'd0));
    end
  end

  assign active = (state_q != IDLE);
  assign own_weight = own_weight_q;
  assign own_position = own_position_q;
  assign own_activation = own_activation_q;
  assign own_accumulator = own_accumulator_q;

  assign weight_position_address = counter_q;
  assign weight_read = issue & ~empty_q;
  assign position_read = (state_q == MASK_READ) | (issue & ~empty_q);
  assign activation_address = {slot_q, block_index};
  // a block's activation word is read on its first step and held by the bank's wrapper for the others
  assign activation_read = issue & ~empty_q & block_first_q;

  assign step_valid = issue;
  assign step_first = first_step_q;
  assign step_last = last_step;
  assign step_zero = empty_q;
  assign step_block_first = block_first_q;
  assign step_weight_bank = wp_bank_q;
  assign step_activation_bank = activation_bank_q;

  assign vector_start = vector_start_q;
  assign vector_address = vector_address_q;
  assign vector_bank = accumulator_bank_q;
  assign vector_accumulate = accumulate_q;

  assign run_rejected = (state_q == CHECK) & reject;

endmodule
