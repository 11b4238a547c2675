module tile_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   loader_weight_write,
  input  logic [7:0]   loader_weight_address,
  input  logic [127:0] loader_weight_wdata,
  input  logic [1:0]   loader_position_write,
  input  logic [7:0]   loader_position_address,
  input  logic [63:0]  loader_position_wdata,
  input  logic [1:0]   loader_activation_write,
  input  logic [7:0]   loader_activation_address,
  input  logic [127:0] loader_activation_wdata,

  input  logic [1:0]   own_weight,
  input  logic [1:0]   own_position,
  input  logic [1:0]   own_activation,
  input  logic [7:0]   run_weight_position_address,
  input  logic         run_weight_read,
  input  logic         run_position_read,
  input  logic [7:0]   run_activation_address,
  input  logic         run_activation_read,

  input  logic [1:0]   drain_own,
  input  logic         drain_read,
  input  logic [7:0]   drain_address,
  input  logic         writeback_bank,
  input  logic         writeback_ce,
  input  logic         writeback_we,
  input  logic [7:0]   writeback_address,
  input  logic [127:0] writeback_wdata,

  output logic [127:0] weight_rdata0,
  output logic [127:0] weight_rdata1,
  output logic [63:0]  position_rdata0,
  output logic [63:0]  position_rdata1,
  output logic [127:0] activation_rdata0,
  output logic [127:0] activation_rdata1,
  output logic [127:0] accumulator_rdata0,
  output logic [127:0] accumulator_rdata1
);

  logic [127:0] weight_rdata [2];
  logic [63:0]  position_rdata [2];
  logic [127:0] activation_rdata [2];
  logic [127:0] accumulator_rdata [2];

  // every select below is a register, so the run's address reaches the pins through one mux
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic weight_ce;
    logic position_ce;
    logic activation_ce;
    logic accumulator_ce;
    logic accumulator_we;

    assign weight_ce = own_weight[bank] ? run_weight_read : loader_weight_write[bank];
    assign position_ce = own_position[bank] ? run_position_read : loader_position_write[bank];
    assign activation_ce = own_activation[bank] ? run_activation_read : loader_activation_write[bank];
    assign accumulator_ce = drain_own[bank] ? drain_read : (writeback_ce & (writeback_bank == bank));
    assign accumulator_we = ~drain_own[bank] & writeback_we & (writeback_bank == bank);

    sram_256x128 u_weight (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (weight_ce),
      .we      (~own_weight[bank]),
      .addr    (own_weight[bank] ? run_weight_position_address : loader_weight_address),
      .wdata   (loader_weight_wdata),
      .rdata   (weight_rdata[bank])
    );

    sram_256x64 u_position (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (position_ce),
      .we      (~own_position[bank]),
      .addr    (own_position[bank] ? run_weight_position_address : loader_position_address),
      .wdata   (loader_position_wdata),
      .rdata   (position_rdata[bank])
    );

    sram_256x128 u_activation (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (activation_ce),
      .we      (~own_activation[bank]),
      .addr    (own_activation[bank] ? run_activation_address : loader_activation_address),
      .wdata   (loader_activation_wdata),
      .rdata   (activation_rdata[bank])
    );

    sram_256x128 u_accumulator (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (accumulator_ce),
      .we      (accumulator_we),
      .addr    (drain_own[bank] ? drain_address : writeback_address),
      .wdata   (writeback_wdata),
      .rdata   (accumulator_rdata[bank])
    );
  end

  assign weight_rdata0 = weight_rdata[0];
  assign weight_rdata1 = weight_rdata[1];
  assign position_rdata0 = position_rdata[0];
  assign position_rdata1 = position_rdata[1];
  assign activation_rdata0 = activation_rdata[0];
  assign activation_rdata1 = activation_rdata[1];
  assign accumulator_rdata0 = accumulator_rdata[0];
  assign accumulator_rdata1 = accumulator_rdata[1];

endmodule
