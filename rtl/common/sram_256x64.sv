module sram_256x64 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] ram_rdata;
  logic         read_q;
  logic [63:0] hold_q;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  // the macro drives unknown data after a cycle without a read, so the last read word is held here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      hold_q <= ram_rdata;
    end
  end

  assign rdata = read_q ? ram_rdata : hold_q;

endmodule
