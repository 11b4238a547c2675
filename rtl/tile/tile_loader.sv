module tile_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_start,
  input  logic [1:0]   load_kind,
  input  logic         load_bank,
  input  logic [7:0]   load_address,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  output logic         active,
  output logic [5:0]   busy,

  output logic [1:0]   weight_write,
  output logic [7:0]   weight_address,
  output logic [127:0] weight_wdata,
  output logic [1:0]   position_write,
  output logic [7:0]   position_address,
  output logic [63:0]  position_wdata,
  output logic [1:0]   activation_write,
  output logic [7:0]   activation_address,
  output logic [127:0] activation_wdata
);

  logic         active_q;
  logic [1:0]   kind_q;
  logic         bank_q;
  logic [7:0]   address_q;
  logic [1:0]   weight_write_q;
  logic [1:0]   position_write_q;
  logic [1:0]   activation_write_q;
  logic [7:0]   weight_address_q;
  logic [127:0] weight_wdata_q;
  logic [7:0]   position_address_q;
  logic [63:0]  position_wdata_q;
  logic [7:0]   activation_address_q;
  logic [127:0] activation_wdata_q;

  logic         take;
  logic [1:0]   bank_select;
  logic         weight_take;
  logic         position_take;
  logic         activation_take;
  logic         weight_clk;
  logic         position_clk;
  logic         activation_clk;
  logic [5:0]   active_bank;

  assign take = beat_valid & active_q;
  assign bank_select = bank_q ? 2'b10 : 2'b01;
  assign weight_take = take & (kind_q == 2'd0);
  assign position_take = take & (kind_q == 2'd1);
  assign activation_take = take & (kind_q == 2'd2);

  // load in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (load_start) begin
      active_q <= 1'b1;
    end else if (take && beat_last) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!active_q) begin
      kind_q <= load_kind;
      bank_q <= load_bank;
      address_q <= load_address;
    end else if (take) begin
      address_q <= address_q + 8'd1;
    end
  end

  // write strobes, one register stage for each column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write_q <= 2'b00;
      position_write_q <= 2'b00;
      activation_write_q <= 2'b00;
    end else begin
      weight_write_q <= weight_take ? bank_select : 2'b00;
      position_write_q <= position_take ? bank_select : 2'b00;
      activation_write_q <= activation_take ? bank_select : 2'b00;
    end
  end

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_take),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_take),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  clock_gate u_activation_gate (
    .clk       (clk),
    .enable    (activation_take),
    .scan_en   (scan_en),
    .gated_clk (activation_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_address_q <= address_q;
    weight_wdata_q <= beat_data;
  end

  always_ff @(posedge position_clk) begin
    position_address_q <= address_q;
    position_wdata_q <= beat_data[63:0];
  end

  always_ff @(posedge activation_clk) begin
    activation_address_q <= address_q;
    activation_wdata_q <= beat_data;
  end

  // banks held by the load until its last beat is written
  assign active_bank = active_q ? (6'b000001 << {kind_q, bank_q}) : 6'b000000;
  assign busy = active_bank | {activation_write_q, position_write_q, weight_write_q};

  assign active = active_q | (|weight_write_q) | (|position_write_q) | (|activation_write_q);

  assign weight_write = weight_write_q;
  assign weight_address = weight_address_q;
  assign weight_wdata = weight_wdata_q;
  assign position_write = position_write_q;
  assign position_address = position_address_q;
  assign position_wdata = position_wdata_q;
  assign activation_write = activation_write_q;
  assign activation_address = activation_address_q;
  assign activation_wdata = activation_wdata_q;

endmodule
