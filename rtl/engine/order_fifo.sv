module order_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries_q [DEPTH];
  logic [PointerWidth-1:0] write_pointer_q;
  logic [PointerWidth-1:0] read_pointer_q;
  logic [PointerWidth:0]   count_q;

  assign full = count_q == DEPTH[PointerWidth:0];
  assign empty = count_q == '0;
  assign head_data = entries_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_pointer_q] <= push_data;
    end
  end

endmodule
