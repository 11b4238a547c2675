module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;
  logic function_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan drives the reset straight from the pin, so the chain flops see it
  // the select is one kit cell, so that case analysis on test_mode cuts the pin's arc in the functional mode;
  // synthesis otherwise merged it with the reset gating ahead of it into gates whose arcs stay open
  assign function_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_test_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (function_mode),
    .B2 (stage2_q),
    .Y  (rst_sync_n)
  );

endmodule
