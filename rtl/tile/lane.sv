module lane (
  input  logic         clk,
  input  logic         lane_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         operand_step,
  input  logic         product_step,
  input  logic [127:0] block,
  input  logic [3:0]   position,
  input  logic [7:0]   weight,
  input  logic         accumulate,
  input  logic         first,
  input  logic         zero,
  output logic [31:0]  sum
);

  logic        operand_clk;
  logic        product_clk;
  logic        operand_zero;
  logic        operand_zero_q;
  logic        product_zero_q;
  logic [7:0]  activation_q;
  logic [7:0]  weight_q;
  logic [15:0] product_q;
  logic [31:0] sum_q;
  logic [31:0] addend;
  logic [31:0] start;

  // zero flags
  // a step with a zero weight leaves the operand and product registers unclocked, and its flag
  // forces the adder's product input to zero instead
  assign operand_zero = zero | (weight == 8'd0);

  always_ff @(posedge lane_clk) begin
    operand_zero_q <= operand_zero;
    product_zero_q <= operand_zero_q;
  end

  // operand select
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((operand_step & ~operand_zero) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    activation_q <= block[8 * position +: 8];
    weight_q <= weight;
  end

  // multiply
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    ((product_step & ~operand_zero_q) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= $signed(activation_q) * $signed(weight_q);
  end

  // accumulate
  assign addend = product_zero_q ? 32'd0 : {{16{product_q[15]}}, product_q};
  assign start = first ? 32'd0 : sum_q;

  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      sum_q <= start + addend;
    end
  end

  assign sum = sum_q;

endmodule
