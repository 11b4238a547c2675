module lane (
  input  logic         clk,
  input  logic [127:0] block,
  input  logic [3:0]   position,
  input  logic [7:0]   weight,
  input  logic         accumulate,
  input  logic         first,
  input  logic         zero,
  output logic [31:0]  sum
);

  logic [7:0]  activation_q;
  logic [7:0]  weight_q;
  logic [15:0] product_q;
  logic [31:0] sum_q;
  logic [31:0] addend;
  logic [31:0] start;

  // operand select
  always_ff @(posedge clk) begin
    activation_q <= block[8 * position +: 8];
    weight_q <= weight;
  end

  // multiply
  always_ff @(posedge clk) begin
    product_q <= $signed(activation_q) * $signed(weight_q);
  end

  // accumulate
  assign addend = zero ? 32'd0 : {{16{product_q[15]}}, product_q};
  assign start = first ? 32'd0 : sum_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_q <= start + addend;
    end
  end

  assign sum = sum_q;

endmodule
