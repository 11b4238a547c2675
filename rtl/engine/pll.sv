module pll (
  input  logic       clk_ref,
  output logic       clk_out,
  output logic       lock,
  input  logic       bypass,
  input  logic [5:0] divider
);

endmodule
