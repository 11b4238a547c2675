// Engine cases at the edges of the resets and of a loss of lock, beside the main bench.
//   +test=ring_reset_apply  a ring reset 3 ns after the ring edge that takes the APPLY command byte, with the sender
//                           still offering the data byte on the next edge, which the port refuses: no apply starts
//   +test=ring_reset_clear  the same cut of a CLEAR frame that would clear bad_command: the bit is kept
//   +test=lock_split        a 2 ns lock pulse whose fall lands in the setup window of a ring edge, with every
//                           ring flip-flop that samples a function of that fall taking its old value on that edge
//                           except settle counter bit 0, and the lock synchronizer missing the pulse: the core
//                           is released on ring edge 36 after the fall and lock_lost is set
//   +test=lock_pulse        the same pulse mid cycle with no forcing: release on ring edge 36, lock_lost set
//   +test=status_in_reset   head STATUS read back to back across a 50 ns rst_n pulse: lock reads 1 throughout
// Each run ends with BENCH PASS or BENCH FAIL lines.
module reset_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RefPeriod = 10ns;
  localparam realtime RingPeriod = 10ns;
  localparam realtime RingPhase = 3.3ns;

  localparam logic [7:0] HeadStatus = 8'h00;
  localparam logic [7:0] HeadDrive = 8'h05;

  logic         clk_ref = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         axis_clk;
  logic         axis_rst_n;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [13:0]  scan_out;

  engine u_engine (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .axis_clk       (axis_clk),
    .axis_rst_n     (axis_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (14'd0),
    .scan_out       (scan_out)
  );

  string   test_name = "ring_reset_apply";
  real     period_ns = 10.0;
  int      errors = 0;
  longint  ring_edges = 0;
  int      axis_falls = 0;
  realtime axis_rise_time = 0.0;
  longint  axis_rise_edge = -1;

  // ring output bytes, in order
  logic [7:0] out_bytes [$];

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  always #(RefPeriod / 2.0) clk_ref = ~clk_ref;

  initial begin
    #(RingPhase);
    forever begin
      #(RingPeriod / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_out_valid === 1'b1) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  always @(negedge axis_rst_n) begin
    axis_falls++;
  end

  always @(posedge axis_rst_n) begin
    axis_rise_time = $realtime;
    axis_rise_edge = ring_edges;
  end

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #(RingPeriod / 5.0);
  endtask

  // one byte offered until the port takes it; returns after the taking edge plus the drive offset
  task automatic ring_send(logic [7:0] value);
    ring_in_data = value;
    ring_in_valid = 1'b1;
    forever begin
      @(posedge ring_clk);
      if (ring_in_ready === 1'b1) begin
        break;
      end
    end
    #(RingPeriod / 5.0);
    ring_in_valid = 1'b0;
  endtask

  // a head read; the answer is the second byte of the frame at ring_out
  task automatic head_read(logic [7:0] address, output logic [7:0] value);
    int first;
    first = out_bytes.size();
    ring_send(address);
    ring_send(8'h00);
    repeat (20) @(posedge ring_clk);
    if (out_bytes.size() < first + 2) begin
      fail($sformatf("head read of %0d returned %0d bytes", address, out_bytes.size() - first));
      value = 8'hxx;
    end else begin
      value = out_bytes[first + 1];
    end
  endtask

  task automatic boot();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5 * RingPeriod);
    ring_drive_point();
    ring_rst_n = 1'b1;
    @(posedge clk_ref);
    #(RefPeriod / 4.0);
    rst_n = 1'b1;
    fork
      wait (axis_rst_n === 1'b1);
      begin
        #5us;
        fail("the core did not leave reset after boot");
      end
    join_any
    disable fork;
    wait (ring_in_ready === 1'b1);
    // the settle counter reaches its running code a few ring edges after the release
    repeat (8) @(posedge ring_clk);
  endtask

  // a bad opcode on s_axis sets bad_command
  task automatic bad_packet();
    @(posedge axis_clk);
    #0.25ns;
    s_axis_tdata = 128'h0000_0000_0000_0000_0000_0000_0000_000f;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge axis_clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
    end
    #0.25ns;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (10) @(posedge ring_clk);
  endtask

  // the frame's command byte is taken on edge e0, the ring reset falls 3 ns later, and the sender still offers the
  // data byte on e1, which the port refuses; the reset rises 25 ns after it fell
  task automatic cut_frame(logic [7:0] command, logic [7:0] data);
    ring_send(command);
    // ring_send returned RingPeriod / 5 after e0; the reset falls 3 ns after e0
    #(3ns - RingPeriod / 5.0);
    ring_rst_n = 1'b0;
    #1ps;
    if (ring_in_ready !== 1'b0) begin
      fail("ring_in_ready still high after the ring reset fell");
    end
    ring_in_data = data;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #(RingPeriod / 5.0);
    ring_in_valid = 1'b0;
    #(25ns - RingPeriod / 5.0 - 7ns);
    ring_rst_n = 1'b1;
    wait (ring_in_ready === 1'b1);
  endtask

  task automatic run_ring_reset_apply();
    logic [7:0] status;
    logic [7:0] drive;
    int         falls;
    boot();
    falls = axis_falls;
    cut_frame(8'h83, 8'h01);
    repeat (60) @(posedge ring_clk);
    if (axis_falls != falls || axis_rst_n !== 1'b1) begin
      fail("axis_rst_n fell after the cut APPLY frame, so an apply started");
    end
    head_read(HeadStatus, status);
    if (status !== 8'h01) begin
      fail($sformatf("head STATUS 0x%02h after the cut APPLY frame, expected 0x01", status));
    end
    head_read(HeadDrive, drive);
    if (drive !== 8'h0a) begin
      fail($sformatf("head DRIVE 0x%02h after the cut APPLY frame, expected 0x0a", drive));
    end
  endtask

  task automatic run_ring_reset_clear();
    logic [7:0] status;
    boot();
    bad_packet();
    head_read(HeadStatus, status);
    if (status !== 8'h11) begin
      fail($sformatf("head STATUS 0x%02h after a bad command, expected 0x11", status));
    end
    cut_frame(8'h84, 8'h02);
    repeat (20) @(posedge ring_clk);
    head_read(HeadStatus, status);
    if (status !== 8'h11) begin
      fail($sformatf("head STATUS 0x%02h after the cut CLEAR frame, expected 0x11", status));
    end
  endtask

  // the pulse falls `before` ahead of a ring edge and lasts 2 ns
  task automatic run_lock(bit split);
    logic [7:0] status;
    logic [5:0] count_before;
    logic [5:0] count_after;
    logic       lost_before;
    logic       stage_before;
    longint     fall_edge;
    longint     release_edges;
    boot();
    repeat (20) @(posedge ring_clk);
    if (split) begin
      #(RingPeriod - 0.2ns);
    end else begin
      #(RingPeriod / 2.0);
    end
    fall_edge = ring_edges;
    pll_model_ctrl::force_unlock = 1'b1;
    if (split) begin
      #0.1ns;
      count_before = u_engine.u_pll_control.settle_count_q;
      lost_before = u_engine.u_ring_head.lock_lost_q;
      stage_before = u_engine.u_pll_control.u_lock_sync.stage1_q;
      @(posedge ring_clk);
      #0.1ns;
      count_after = u_engine.u_pll_control.settle_count_q;
      force u_engine.u_pll_control.settle_count_q = {count_before[5:1], count_after[0]};
      force u_engine.u_ring_head.lock_lost_q = lost_before;
      force u_engine.u_pll_control.u_lock_sync.stage1_q = stage_before;
      #0.1ns;
      release u_engine.u_pll_control.settle_count_q;
      release u_engine.u_ring_head.lock_lost_q;
      release u_engine.u_pll_control.u_lock_sync.stage1_q;
      $display("split on the edge of the fall: settle counter %0d before, %0d after, %0d held", count_before,
               count_after, u_engine.u_pll_control.settle_count_q);
      #1.7ns;
    end else begin
      #2ns;
    end
    pll_model_ctrl::force_unlock = 1'b0;
    #1ps;
    if (axis_rst_n !== 1'b0) begin
      fail("axis_rst_n still high after the lock pulse");
    end
    fork
      wait (axis_rst_n === 1'b1);
      begin
        #2us;
        fail("the core did not leave reset after the lock pulse");
      end
    join_any
    disable fork;
    #1ps;
    // the core leaves reset a few core cycles after the ring edge that sets the core-run flip-flop
    release_edges = axis_rise_edge - fall_edge;
    $display("core released on ring edge %0d after the fall of lock", release_edges);
    if (release_edges != 36) begin
      fail($sformatf("core released on ring edge %0d after the fall of lock, expected 36", release_edges));
    end
    repeat (10) @(posedge ring_clk);
    head_read(HeadStatus, status);
    if (status !== 8'h03) begin
      fail($sformatf("head STATUS 0x%02h after the lock pulse, expected 0x03 (lock_lost set)", status));
    end
  endtask

  // reads back to back; each answer has lock set, and at least one falls inside the core reset
  task automatic run_status_in_reset();
    int         first;
    int         reads;
    int         in_reset;
    logic [7:0] value;
    boot();
    first = out_bytes.size();
    fork
      begin
        // a frame ends on a ring cycle without valid, so the reads are one idle cycle apart
        repeat (24) begin
          ring_send(HeadStatus);
          ring_send(8'h00);
          @(posedge ring_clk);
        end
      end
      begin
        repeat (6) @(posedge ring_clk);
        #3ns;
        rst_n = 1'b0;
        #50ns;
        rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    reads = (out_bytes.size() - first) / 2;
    in_reset = 0;
    if (reads != 24) begin
      fail($sformatf("%0d of 24 STATUS reads came back", reads));
    end
    for (int index = 0; index < reads; index++) begin
      value = out_bytes[first + 2 * index + 1];
      if (value[2]) begin
        in_reset++;
      end
      if (value !== 8'h01 && value !== 8'h05) begin
        fail($sformatf("STATUS read %0d gave 0x%02h, expected 0x01 or 0x05 (lock set)", index, value));
      end
    end
    if (in_reset == 0) begin
      fail("no STATUS read fell inside the core reset");
    end
    $display("%0d STATUS reads, %0d inside the core reset", reads, in_reset);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test_name)
      "ring_reset_apply": run_ring_reset_apply();
      "ring_reset_clear": run_ring_reset_clear();
      "lock_split": run_lock(1'b1);
      "lock_pulse": run_lock(1'b0);
      "status_in_reset": run_status_in_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    fail("time-out");
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
