module lane_array #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  step_valid,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic                  step_zero,
  input  logic                  step_block_first,
  input  logic                  step_weight_bank,
  input  logic                  step_activation_bank,

  input  logic [127:0]          weight_rdata0,
  input  logic [127:0]          weight_rdata1,
  input  logic [63:0]           position_rdata0,
  input  logic [63:0]           position_rdata1,
  input  logic [127:0]          activation_rdata0,
  input  logic [127:0]          activation_rdata1,

  output logic                  sums_valid,
  output logic [LANES*32-1:0]   sums
);

  localparam int GROUPS = (LANES + 3) / 4;

  logic [5:1] valid_q;
  logic [4:1] first_q;
  logic [5:1] last_q;
  logic [2:1] zero_q;
  logic       block_first_q;
  logic       weight_bank_q;
  logic       activation_bank_q;

  logic         lane_clk;
  logic         lane_enable_q;
  logic         block_clk;
  logic         step_clk;
  logic [127:0] block_q [GROUPS];
  logic [LANES*8-1:0] weight_q;
  logic [LANES*4-1:0] position_q;

  // step tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 5'd0;
    end else begin
      valid_q <= {valid_q[4:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[3:1], step_first};
    last_q <= {last_q[4:1], step_last};
    zero_q <= {zero_q[1], step_zero};
    block_first_q <= step_block_first;
    weight_bank_q <= step_weight_bank;
    activation_bank_q <= step_activation_bank;
  end

  // the gate opens for each cycle in which some stage holds a step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable_q <= 1'b0;
    end else begin
      lane_enable_q <= step_valid | (|valid_q[3:1]);
    end
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable_q),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // read data, one block copy for each group of four lanes
  // the copies load only when a block's word arrives, on its first step, and hold it for the others
  clock_gate u_block_gate (
    .clk       (clk),
    .enable    ((valid_q[1] & block_first_q & ~zero_q[1]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_block
    always_ff @(posedge block_clk) begin
      block_q[group] <= activation_bank_q ? activation_rdata1 : activation_rdata0;
    end
  end

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    ((valid_q[1] & ~zero_q[1]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    weight_q <= weight_bank_q ? weight_rdata1[LANES*8-1:0] : weight_rdata0[LANES*8-1:0];
    position_q <= weight_bank_q ? position_rdata1[LANES*4-1:0] : position_rdata0[LANES*4-1:0];
  end

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk          (clk),
      .lane_clk     (lane_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .operand_step (valid_q[2]),
      .product_step (valid_q[3]),
      .block        (block_q[index / 4]),
      .position     (position_q[4 * index +: 4]),
      .weight       (weight_q[8 * index +: 8]),
      .accumulate   (valid_q[4]),
      .first        (first_q[4]),
      .zero         (zero_q[2]),
      .sum          (sums[32 * index +: 32])
    );
  end

  assign sums_valid = valid_q[5] & last_q[5];

endmodule
