module tile_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  input  logic         cmd_last,
  output logic         cmd_ready,

  output logic [127:0] rsp_data,
  output logic         rsp_valid,
  output logic         rsp_last,
  input  logic         rsp_ready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready,

  input  logic         response_valid,
  input  logic [127:0] response_data,
  input  logic         response_last,
  output logic         response_ready,
  output logic         response_empty
);

  logic         command_ready;
  logic         output_valid;
  logic [128:0] output_data;
  logic         command_offered;
  logic         output_taken_ready;

  // the buffers see the ports' handshakes only while the ports are open, so each takes or gives a beat on exactly
  // the edges on which its port shows a transfer
  assign command_offered = cmd_valid & port_rst_n;
  assign output_taken_ready = rsp_ready & port_rst_n;

  skid_buffer #(
    .WIDTH (129)
  ) u_command (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (command_offered),
    .in_ready  (command_ready),
    .in_data   ({cmd_last, cmd_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  skid_buffer #(
    .WIDTH (129)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   ({response_last, response_data}),
    .out_valid (output_valid),
    .out_ready (output_taken_ready),
    .out_data  (output_data)
  );

  // no transfer is offered or taken while the core domain is in reset
  assign cmd_ready = command_ready & port_rst_n;
  assign rsp_valid = output_valid & port_rst_n;
  assign rsp_last = output_data[128] & rsp_valid;
  assign rsp_data = output_data[127:0];
  assign response_empty = ~output_valid;

endmodule
