module stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last
);

  logic buffer_ready;
  logic buffer_valid;
  logic offered;

  // a beat is offered to the buffer only while the port is open, so the buffer takes what the port shows taken
  assign offered = s_axis_tvalid & port_rst_n;

  skid_buffer #(
    .WIDTH (129)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (offered),
    .in_ready  (buffer_ready),
    .in_data   ({s_axis_tlast, s_axis_tdata}),
    .out_valid (buffer_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  assign s_axis_tready = buffer_ready & port_rst_n;
  assign beat_valid = buffer_valid & rst_n;

endmodule
