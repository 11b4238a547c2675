module skid_buffer #(
  parameter int WIDTH = 130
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

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             main_free;
  logic             accept;

  assign main_free = out_ready | ~main_valid_q;
  assign accept = in_valid & ~skid_valid_q;

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // data registers
  // the data enables come from registers alone, so the incoming valid drives only the two flags
  // the main register's next word is a one-hot choice, so in_data passes a single select level on its way in
  logic take_in;
  logic take_skid;
  logic keep_main;

  assign take_in = main_free & ~skid_valid_q;
  assign take_skid = main_free & skid_valid_q;
  assign keep_main = ~main_free;

  always_ff @(posedge clk) begin
    main_data_q <= ({WIDTH{take_in}} & in_data) | ({WIDTH{take_skid}} & skid_data_q) | ({WIDTH{keep_main}} & main_data_q);
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = ~skid_valid_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
