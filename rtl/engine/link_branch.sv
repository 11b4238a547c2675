module link_branch #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             first_ready;
  logic             middle_valid;
  logic             middle_ready;
  logic [WIDTH-1:0] middle_data;
  logic             last_valid;

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (first_ready),
    .in_data   (in_data),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_data)
  );

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_last (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_data),
    .out_valid (last_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // handshakes fall with the reset
  assign in_ready = first_ready & rst_n;
  assign out_valid = last_valid & rst_n;

endmodule
