module result_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [3:0]   response_valid,
  output logic [3:0]   response_ready,
  input  logic [128:0] response_data [4],
  input  logic         order_empty,
  input  logic [20:0]  order_head,
  output logic         order_pop,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  logic         head_valid_q;
  logic [20:0]  head_q;
  logic [3:0]   served_q;
  logic         entry_done;
  logic         head_fence;
  logic [3:0]   head_mask;
  logic [15:0]  head_tag;
  logic [3:0]   remaining;
  logic [3:0]   select;
  logic         drain_active;
  logic         fence_active;
  logic         fence_complete;
  logic [128:0] selected_data;
  logic         selected_valid;
  logic         output_valid;
  logic         output_ready;
  logic [128:0] output_data;
  logic         transfer;
  logic         tile_done;
  logic         buffer_valid;
  logic         buffer_last;

  // head of the order queue, held here to keep the queue read off the data path
  assign order_pop = ~order_empty & (~head_valid_q | entry_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (order_pop) begin
      head_valid_q <= 1'b1;
    end else if (entry_done) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head_q <= order_head;
    end
  end

  assign head_fence = head_q[20];
  assign head_mask = head_q[19:16];
  assign head_tag = head_q[15:0];

  // lowest tile still owed for this drain
  assign remaining = head_mask & ~served_q;
  assign select = remaining & (~remaining + 4'd1);

  always_comb begin
    selected_data = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (select[tile]) begin
        selected_data = response_data[tile];
      end
    end
  end

  assign selected_valid = (select & response_valid) != 4'd0;
  assign drain_active = head_valid_q & ~head_fence;
  assign fence_active = head_valid_q & head_fence;
  assign fence_complete = (~head_mask | response_valid) == 4'hf;

  // fence beats merge into one, drains pass through
  always_comb begin
    if (fence_active) begin
      output_valid = fence_complete;
      output_data = {1'b1, head_tag, 104'd0, head_mask, 4'd4};
    end else begin
      output_valid = drain_active & selected_valid;
      output_data = selected_data;
    end
  end

  assign transfer = output_valid & output_ready;
  assign tile_done = transfer & drain_active & selected_data[128];
  assign entry_done = (transfer & fence_active) | (tile_done & (remaining == select));

  always_comb begin
    if (fence_active) begin
      response_ready = transfer ? head_mask : 4'd0;
    end else begin
      response_ready = (drain_active & output_ready) ? select : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || entry_done) begin
      served_q <= 4'd0;
    end else if (tile_done) begin
      served_q <= served_q | select;
    end
  end

  // output registers
  // the buffer sees the port's ready only while the port is open, so it gives a beat only where the port shows one
  logic output_taken_ready;
  assign output_taken_ready = m_axis_tready & port_rst_n;

  skid_buffer #(
    .WIDTH (129)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (output_valid),
    .in_ready  (output_ready),
    .in_data   (output_data),
    .out_valid (buffer_valid),
    .out_ready (output_taken_ready),
    .out_data  ({buffer_last, m_axis_tdata})
  );

  assign m_axis_tvalid = buffer_valid & port_rst_n;

  // the last flag has no reset of its own, so it is qualified to stay known
  assign m_axis_tlast = buffer_last & buffer_valid & port_rst_n;

endmodule
