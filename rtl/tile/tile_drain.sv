module tile_drain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  input  logic         drain_bank,
  input  logic [7:0]   drain_address,
  input  logic [7:0]   drain_count,
  input  logic [15:0]  drain_tag,
  input  logic [1:0]   tile_id,

  input  logic [127:0] accumulator_rdata0,
  input  logic [127:0] accumulator_rdata1,
  output logic [1:0]   own_accumulator,
  output logic         accumulator_read,
  output logic [7:0]   accumulator_address,

  output logic         response_valid,
  output logic [127:0] response_data,
  output logic         response_last,
  input  logic         response_ready,
  input  logic         response_empty,

  output logic         active
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] FLUSH = 2'd3;

  logic [1:0]   state_q;
  logic [1:0]   own_q;
  logic         bank_q;
  logic [7:0]   address_q;
  logic [7:0]   count_q;
  logic [15:0]  tag_q;
  logic [8:0]   reads_left_q;
  logic         data_valid_q;
  logic         data_last_q;

  logic         push;
  logic         read;
  logic [127:0] header;

  assign push = response_valid & response_ready;
  assign read = (state_q == DATA) & (reads_left_q != 9'd0) & (~data_valid_q | push);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      own_q <= 2'b00;
      data_valid_q <= 1'b0;
      data_last_q <= 1'b0;
      reads_left_q <= 9'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (drain_start) begin
            state_q <= HEADER;
            own_q <= drain_bank ? 2'b10 : 2'b01;
            reads_left_q <= {1'b0, drain_count} + 9'd1;
          end
        end
        HEADER: begin
          if (push) begin
            state_q <= DATA;
          end
        end
        DATA: begin
          if (read) begin
            reads_left_q <= reads_left_q - 9'd1;
            data_valid_q <= 1'b1;
            data_last_q <= (reads_left_q == 9'd1);
          end else if (push) begin
            data_valid_q <= 1'b0;
          end
          if (push && data_last_q) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (response_empty) begin
            state_q <= IDLE;
            own_q <= 2'b00;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      bank_q <= drain_bank;
      address_q <= drain_address;
      count_q <= drain_count;
      tag_q <= drain_tag;
    end else if (read) begin
      address_q <= address_q + 8'd1;
    end
  end

  assign header = {tag_q, 96'd0, count_q, 2'b00, tile_id, 4'd3};

  assign response_valid = (state_q == HEADER) | ((state_q == DATA) & data_valid_q);
  assign response_data = (state_q == HEADER) ? header : (bank_q ? accumulator_rdata1 : accumulator_rdata0);
  assign response_last = (state_q == DATA) & data_last_q;

  assign own_accumulator = own_q;
  assign accumulator_read = read;
  assign accumulator_address = address_q;
  assign active = (state_q != IDLE);

endmodule
