module pll (
  input  logic       clk_ref,
  output logic       clk_out,
  output logic       lock,
  input  logic       bypass,
  input  logic [5:0] divider
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LockTime = 1us;

  realtime    ref_period;
  realtime    last_edge;
  realtime    lock_start;
  bit         seen_ref;
  bit         settled;
  logic [5:0] divider_seen;
  logic       vco_clk;
  logic       vco_run;

  initial begin
    ref_period = 10ns;
    last_edge = 0.0;
    lock_start = 0.0;
    seen_ref = 1'b0;
    settled = 1'b0;
    divider_seen = 6'd0;
    vco_clk = 1'b0;
  end

  // reference period and lock timer
  always @(posedge clk_ref) begin
    if (seen_ref) begin
      ref_period = $realtime - last_edge;
    end else begin
      seen_ref = 1'b1;
      lock_start = $realtime;
      divider_seen = divider;
    end
    last_edge = $realtime;
    if (divider !== divider_seen) begin
      divider_seen = divider;
      lock_start = $realtime;
      settled = 1'b0;
    end else if ($realtime - lock_start >= LockTime && divider != 6'd0 && !$isunknown(divider)) begin
      settled = 1'b1;
    end
    if (pll_model_ctrl::never_lock) begin
      settled = 1'b0;
    end
  end

  assign vco_run = settled & ~pll_model_ctrl::force_unlock;

  // a running half period always finishes, so the output stops low without a runt
  always begin
    if (vco_run) begin
      #(ref_period / (2.0 * divider_seen));
      vco_clk = vco_run ? ~vco_clk : 1'b0;
    end else begin
      vco_clk = 1'b0;
      @(posedge vco_run);
    end
  end

  assign lock = vco_run;
  assign clk_out = bypass ? clk_ref : vco_clk;

endmodule
