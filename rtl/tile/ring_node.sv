module ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_port_rst_n,
  input  logic [1:0] tile_id,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  input  logic       run_rejected_event,
  input  logic       bad_command_event,
  input  logic       busy,
  input  logic       core_reset,
  input  logic       sum_overflow_event
);

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_STATUS = 4'd1;
  localparam logic [3:0] ADDRESS_CLEAR = 4'd2;

  logic       run_rejected_q;
  logic       bad_command_q;
  logic       busy_q;
  logic       sum_overflow_q;
  logic [2:0] clear_core;

  logic [1:0] id_q;
  logic       previous_valid_q;
  logic       second_q;
  logic       hit_q;
  logic       write_q;
  logic [3:0] register_q;
  logic [2:0] clear_q;
  logic [7:0] out_data_q;
  logic       out_valid_q;
  logic       run_rejected_ring;
  logic       bad_command_ring;
  logic       busy_ring;
  logic       core_reset_ring;
  logic       sum_overflow_ring;

  logic       first_byte;
  logic       second_byte;
  logic [2:0] node;
  logic [7:0] read_value;

  // sticky bits, core domain
  sync_bit u_clear_rejected (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_q[0]),
    .q     (clear_core[0])
  );

  sync_bit u_clear_bad (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_q[1]),
    .q     (clear_core[1])
  );

  sync_bit u_clear_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_q[2]),
    .q     (clear_core[2])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_rejected_q <= 1'b0;
      bad_command_q <= 1'b0;
      busy_q <= 1'b0;
      sum_overflow_q <= 1'b0;
    end else begin
      run_rejected_q <= ~clear_core[0] & (run_rejected_q | run_rejected_event);
      bad_command_q <= ~clear_core[1] & (bad_command_q | bad_command_event);
      busy_q <= busy;
      sum_overflow_q <= ~clear_core[2] & (sum_overflow_q | sum_overflow_event);
    end
  end

  // status into the ring domain
  sync_bit u_status_rejected (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (run_rejected_q),
    .q     (run_rejected_ring)
  );

  sync_bit u_status_bad (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bad_command_q),
    .q     (bad_command_ring)
  );

  sync_bit u_status_busy (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (busy_q),
    .q     (busy_ring)
  );

  sync_bit u_status_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset),
    .q     (core_reset_ring)
  );

  sync_bit u_status_overflow (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sum_overflow_q),
    .q     (sum_overflow_ring)
  );

  // frame position
  assign first_byte = ring_in_valid & ~previous_valid_q;
  assign second_byte = ring_in_valid & second_q;
  assign node = {1'b0, id_q} + 3'd1;

  always_ff @(posedge ring_clk) begin
    id_q <= tile_id;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      previous_valid_q <= ring_in_valid;
      second_q <= first_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (first_byte) begin
      hit_q <= (ring_in_data[6:4] == node);
      write_q <= ring_in_data[7];
      register_q <= ring_in_data[3:0];
    end
  end

  // registers
  always_comb begin
    case (register_q)
      ADDRESS_ID: read_value = {6'd0, id_q};
      ADDRESS_STATUS: read_value = {3'd0, sum_overflow_ring, core_reset_ring, busy_ring, bad_command_ring, run_rejected_ring};
      ADDRESS_CLEAR: read_value = {5'd0, clear_q};
      default: read_value = 8'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_q <= 3'b000;
    end else if (second_byte && hit_q && write_q && register_q == ADDRESS_CLEAR) begin
      clear_q <= ring_in_data[2:0];
    end
  end

  // ring stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else begin
      out_valid_q <= ring_in_valid;
      if (second_byte && hit_q && !write_q) begin
        out_data_q <= read_value;
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  assign ring_out_data = out_data_q;
  // no byte is offered while the ring domain is in reset
  assign ring_out_valid = out_valid_q & ring_port_rst_n;

endmodule
