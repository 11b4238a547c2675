module four_state_tb;

  localparam realtime CorePeriod = 1ns;
  localparam realtime RefPeriod = 10ns;
  localparam realtime RingPeriod = 10ns;

  logic clk = 1'b0;
  logic clk_ref = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   errors = 0;
  bit   checking = 1'b0;

  always #(CorePeriod / 2.0) clk = ~clk;
  always #(RefPeriod / 2.0) clk_ref = ~clk_ref;

  initial begin
    #3.3ns;
    forever begin
      #(RingPeriod / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // tile outputs
  logic         cmd_ready;
  logic [127:0] rsp_data;
  logic         rsp_valid;
  logic         rsp_last;
  logic [7:0]   tile_ring_data;
  logic         tile_ring_valid;
  logic [2:0]   tile_scan_out;

  tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (128'h0),
    .cmd_valid      (1'b0),
    .cmd_last       (1'b0),
    .cmd_ready      (cmd_ready),
    .rsp_data       (rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_ready      (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (tile_ring_data),
    .ring_out_valid (tile_ring_valid),
    .tile_id        (2'd2),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (3'b000),
    .scan_out       (tile_scan_out)
  );

  // engine outputs
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         axis_clk;
  logic         axis_rst_n;
  logic         ring_in_ready;
  logic [7:0]   engine_ring_data;
  logic         engine_ring_valid;
  logic [13:0]  engine_scan_out;

  engine u_engine (
    .s_axis_tdata   (128'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .axis_clk       (axis_clk),
    .axis_rst_n     (axis_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (engine_ring_data),
    .ring_out_valid (engine_ring_valid),
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (14'h0000),
    .scan_out       (engine_scan_out)
  );

  int      unknown_count [string];
  realtime last_unknown [string];

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("FOUR STATE FAIL %0t: %s is %b", $realtime, name, value);
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  // registered core outputs can only be known once the core clock runs
  int core_edges = 0;

  always @(posedge axis_clk) begin
    core_edges <= core_edges + 1;
  end

  // control outputs, every output but the data buses and scan chains
  always @(negedge clk) begin
    if (checking) begin
      check("tile cmd_ready", cmd_ready);
      check("tile rsp_valid", rsp_valid);
      check("tile rsp_last", rsp_last);
      check("tile ring_out_valid", tile_ring_valid);
      check("engine s_axis_tready", s_axis_tready);
      check("engine m_axis_tvalid", m_axis_tvalid);
      if (core_edges >= 4) begin
        check("engine m_axis_tlast", m_axis_tlast);
      end
      check("engine axis_clk", axis_clk);
      check("engine axis_rst_n", axis_rst_n);
      check("engine ring_in_ready", ring_in_ready);
      check("engine ring_out_valid", engine_ring_valid);
    end
  end

  // resets held over a few cycles of the slowest clock, then released
  initial begin
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    #2.5ns;
    ring_rst_n = 1'b1;
    @(posedge clk_ref);
    #2.5ns;
    rst_n = 1'b1;
    wait (axis_rst_n === 1'b1);
    #2us;
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      foreach (unknown_count[name]) begin
        $display("%s unknown in %0d samples, last at %0t", name, unknown_count[name],
                 last_unknown[name]);
      end
      $display("FOUR STATE FAIL with %0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $display("FOUR STATE FAIL: axis_rst_n never rose");
    $finish;
  end

endmodule
