module sram_256x64 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic         ram_clk;
  logic         hold_clk;
  logic [63:0] ram_rdata;
  logic         read_q;
  logic [63:0] hold_q;

  // the macro is clocked only in cycles with an access, and through reset
  clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ce | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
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

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= ram_rdata;
  end

  assign rdata = read_q ? ram_rdata : hold_q;

endmodule
