module tile_tb;
  import bench_pkg::*;

  localparam logic [1:0] TileId = 2'd1;
  localparam realtime RingPeriod = 10ns;

  // clocks and resets
  realtime period = 1ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // ports
  logic [127:0] cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_ready;
  logic [127:0] rsp_data;
  logic         rsp_valid;
  logic         rsp_last;
  logic         rsp_ready = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [2:0]   scan_out;

  tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready),
    .rsp_data       (rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_ready      (rsp_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tile_id        (TileId),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (3'b000),
    .scan_out       (scan_out)
  );

  // run settings
  string   test_name = "directed";
  string   case_folder = "tests/cases";
  int      seed = 1;
  int      gap_percent = 0;
  int      ready_percent = 100;
  int      timeout_us = 400;
  real     period_ns = 1.0;

  logic [163:0] script_mem [ScriptDepth];
  logic [131:0] expected_mem [ExpectedDepth];

  // shared state
  int      errors = 0;
  longint  cycle = 0;
  int      received = 0;
  int      op_index = 0;
  int      pending_mark = -1;
  int      pending_window = -1;
  longint  mark_start [Slots];
  longint  mark_finish [Slots];
  int      mark_end_index [Slots];
  longint  window_start = -1;
  longint  window_finish = -1;
  int      window_end_index = -1;
  bit      core_in_reset = 1'b1;
  bit      ring_busy = 1'b0;
  longint  stall_cycles = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t op %0d: %s", $realtime, op_index, message);
  endtask

  // clock generation
  initial begin
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(RingPeriod / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // core timing points
  task automatic core_drive_point();
    @(posedge clk);
    #(period / 4.0);
  endtask

  task automatic core_sample_point();
    #(period / 2.0);
  endtask

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #(RingPeriod / 4.0);
  endtask

  // no handshake while a reset is asserted at the pin
  always @(posedge clk) begin
    if (!rst_n && cmd_valid && cmd_ready === 1'b1) begin
      fail("command taken while rst_n is asserted");
    end
    if (!rst_n && rsp_valid === 1'b1 && rsp_ready) begin
      fail("response given while rst_n is asserted");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid === 1'b1) begin
      fail("ring output valid while ring_rst_n is asserted");
    end
  end

  // response checker
  initial begin
    logic [131:0] expected;
    rsp_ready = 1'b0;
    forever begin
      core_drive_point();
      rsp_ready = ($urandom_range(99) < ready_percent);
      core_sample_point();
      if (rsp_valid !== 1'b0 && rsp_ready) begin
        if (rsp_valid !== 1'b1) begin
          fail("rsp_valid unknown");
          continue;
        end
        expected = expected_mem[received];
        if (expected[131:128] == 4'hf) begin
          fail($sformatf("unexpected response beat %h last %b", rsp_data, rsp_last));
        end else if (rsp_data !== expected[127:0] || rsp_last !== expected[128]) begin
          fail($sformatf("response %0d: got %h last %b, expected %h last %b", received,
                         rsp_data, rsp_last, expected[127:0], expected[128]));
        end
        for (int slot = 0; slot < Slots; slot++) begin
          if (mark_end_index[slot] == received) begin
            mark_finish[slot] = cycle + 1;
          end
        end
        if (window_end_index == received) begin
          window_finish = cycle + 1;
        end
        received++;
      end
    end
  end

  // ring frames
  logic [7:0] ring_expected_byte0 [$];
  logic [7:0] ring_expected_byte1 [$];
  logic [7:0] ring_expected_mask [$];
  int         ring_frames_seen = 0;

  task automatic ring_frame(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] expected,
                            logic [7:0] mask, bit hold_bus = 1'b0);
    int seen;
    if (!hold_bus) begin
      wait (!ring_busy);
      ring_busy = 1'b1;
      ring_drive_point();
    end
    seen = ring_frames_seen;
    ring_expected_byte0.push_back(byte0);
    ring_expected_byte1.push_back(expected);
    ring_expected_mask.push_back(mask);
    ring_in_valid = 1'b1;
    ring_in_data = byte0;
    ring_drive_point();
    ring_in_data = byte1;
    ring_drive_point();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycles = 0; ring_frames_seen <= seen; cycles++) begin
      if (cycles == 40) begin
        fail($sformatf("ring frame %h %h never returned", byte0, byte1));
        break;
      end
      ring_drive_point();
    end
    ring_busy = 1'b0;
  endtask

  initial begin
    logic       previous_valid;
    logic       have_first;
    logic [7:0] first;
    previous_valid = 1'b0;
    have_first = 1'b0;
    first = '0;
    forever begin
      @(posedge ring_clk);
      #(RingPeriod * 0.75);
      if (!ring_rst_n) begin
        previous_valid = 1'b0;
        have_first = 1'b0;
        continue;
      end
      if (ring_out_valid === 1'b1) begin
        if (!previous_valid) begin
          first = ring_out_data;
          have_first = 1'b1;
        end else if (have_first) begin
          have_first = 1'b0;
          if (ring_expected_byte0.size() == 0) begin
            fail($sformatf("unexpected ring frame %h %h", first, ring_out_data));
          end else begin
            if (first !== ring_expected_byte0[0] ||
                ((ring_out_data ^ ring_expected_byte1[0]) & ring_expected_mask[0]) !== 8'h00) begin
              fail($sformatf("ring frame %h %h, expected %h %h mask %h", first, ring_out_data,
                             ring_expected_byte0[0], ring_expected_byte1[0],
                             ring_expected_mask[0]));
            end
            void'(ring_expected_byte0.pop_front());
            void'(ring_expected_byte1.pop_front());
            void'(ring_expected_mask.pop_front());
            ring_frames_seen++;
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      previous_valid = (ring_out_valid === 1'b1);
    end
  end

  // ring reset with a cut frame, then a read once the node runs again
  task automatic ring_reset(realtime hold, logic [7:0] byte0, logic [7:0] expected,
                            logic [7:0] mask, int delay);
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = 8'h81 | (8'(TileId + 1) << 4);
    ring_drive_point();
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_expected_byte0.delete();
    ring_expected_byte1.delete();
    ring_expected_mask.delete();
    #(hold);
    ring_drive_point();
    ring_rst_n = 1'b1;

    // the first byte meets the first edge after the two synchronizer stages and the registered reset,
    // or a later one by the script's delay
    repeat (3 + delay) ring_drive_point();
    ring_frame(byte0, 8'h00, expected, mask, 1'b1);
  endtask

  // one beat through the command port
  task automatic send_beat(logic [127:0] data, logic last, bit no_gap);
    bit taken;
    if (!no_gap) begin
      while ($urandom_range(99) < gap_percent) begin
        cmd_valid = 1'b0;
        core_drive_point();
      end
    end
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_last = last;
    do begin
      core_sample_point();
      taken = (cmd_ready === 1'b1) && rst_n;
      if (!taken) begin
        stall_cycles++;
      end
      if (taken) begin
        if (pending_mark >= 0) begin
          mark_start[pending_mark] = cycle + 1;
          pending_mark = -1;
        end
        if (pending_window >= 0) begin
          window_start = cycle + 1;
          pending_window = -1;
        end
      end
      core_drive_point();
    end while (!taken);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_received(int count);
    while (received < count) begin
      core_drive_point();
    end
  endtask

  // core reset in mid traffic
  task automatic core_reset(logic [127:0] data);
    int          resume;
    int          wait_index;
    realtime     hold;
    logic [7:0]  ring_byte0;
    logic [7:0]  ring_expected;
    logic [7:0]  ring_mask;
    logic [163:0] next;
    resume = int'(data[15:0]);
    wait_index = int'(data[31:16]);
    hold = real'(data[47:32]) * 1ns;
    ring_byte0 = data[55:48];
    ring_expected = data[63:56];
    ring_mask = data[71:64];
    wait_received(wait_index);
    core_drive_point();
    rst_n = 1'b0;
    core_in_reset = 1'b1;

    // a beat stays offered over the first edge in reset, which must not take it
    cmd_valid = 1'b1;
    cmd_last = 1'b0;
    core_drive_point();
    cmd_valid = 1'b0;
    received = resume;
    fork
      #(hold);
      if (ring_mask != 8'h00) begin
        #(4 * RingPeriod);
        ring_frame(ring_byte0, 8'h00, ring_expected, ring_mask);
      end
    join

    // the next packet waits at the port while the reset ends
    next = script_mem[op_index + 1];
    if (next[3:0] inside {OpBeat, OpLastBeat}) begin
      cmd_valid = 1'b1;
      cmd_data = next[131:4];
      cmd_last = (next[3:0] == OpLastBeat);
    end
    core_drive_point();
    rst_n = 1'b1;
  endtask

  // both resets are held across every change of test_mode
  task automatic test_mode_change(bit value, realtime hold);
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_drive_point();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cmd_valid = 1'b0;
    #(hold);
    test_mode = value;
    #(hold);
    ring_drive_point();
    ring_rst_n = 1'b1;
    repeat (2) ring_drive_point();
    core_drive_point();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    ring_busy = 1'b0;
  endtask

  function automatic int signed_field(logic [31:0] value);
    return $signed(value);
  endfunction

  task automatic check_span(logic [31:0] arg, logic [127:0] data);
    int     first;
    int     second;
    longint value;
    first = int'(arg[7:0]);
    second = int'(arg[15:8]);
    while (mark_finish[first] < 0 || (second != NoSlot && mark_finish[second] < 0)) begin
      core_drive_point();
    end
    value = mark_finish[first] - mark_start[first];
    if (second != NoSlot) begin
      value -= mark_finish[second] - mark_start[second];
    end
    $display("SPAN %0d minus %0d: %0d cycles (allowed %0d to %0d)", first, second, value,
             signed_field(data[31:0]), signed_field(data[63:32]));
    if (value < signed_field(data[31:0]) || value > signed_field(data[63:32])) begin
      fail($sformatf("span %0d minus %0d is %0d cycles", first, second, value));
    end
  endtask

  task automatic close_window(int lanes, longint macs);
    real percent;
    while (window_finish < 0) begin
      core_drive_point();
    end
    percent = 100.0 * real'(macs) / (real'(lanes) * real'(window_finish - window_start));
    $display("window %0d cycles, %0d MACs", window_finish - window_start, macs);
    $display("FIGURE lane_busy_pct %0.2f", percent);
    if (percent < 90.0) begin
      fail($sformatf("lane utilization %0.2f below 90", percent));
    end
  endtask

  // script player
  task automatic play();
    logic [163:0] entry;
    logic [3:0]   op;
    logic [31:0]  arg;
    logic [127:0] data;
    bit           after_reset;
    bit           aligned;
    after_reset = 1'b1;
    aligned = 1'b1;
    forever begin
      entry = script_mem[op_index];
      op = entry[3:0];
      data = entry[131:4];
      arg = entry[163:132];
      case (op)
        OpEnd: return;
        OpBeat, OpLastBeat: begin
          if (!aligned) begin
            core_drive_point();
          end
          send_beat(data, op == OpLastBeat, after_reset);
          after_reset = 1'b0;
          aligned = 1'b1;
        end
        OpSync: begin
          wait_received(int'(arg[15:0]));
          repeat (int'(arg[31:16])) core_drive_point();
        end
        OpRingWrite: begin
          ring_frame(data[15:8], data[7:0], data[7:0], 8'hff);
          aligned = 1'b0;
        end
        OpRingRead: begin
          ring_frame(data[15:8], data[7:0], arg[7:0], arg[15:8]);
          aligned = 1'b0;
        end
        OpReset: begin
          if (arg[3:0] == 4'(ResetRing)) begin
            fork
              automatic realtime hold = real'(data[47:32]) * 1ns;
              automatic logic [7:0] byte0 = data[55:48];
              automatic logic [7:0] expected = data[63:56];
              automatic logic [7:0] mask = data[71:64];
              automatic int delay = int'(data[83:80]);
              ring_reset(hold, byte0, expected, mask, delay);
            join_none
          end else if (arg[3:0] == 4'(TestModeChange)) begin
            test_mode_change(data[72], real'(data[47:32]) * 1ns);
            after_reset = 1'b1;
            aligned = 1'b0;
          end else begin
            core_reset(data);
            after_reset = 1'b1;
          end
        end
        OpReady: ready_percent = int'(arg);
        OpGap: gap_percent = int'(arg);
        OpMark: begin
          pending_mark = int'(arg);
          mark_end_index[pending_mark] = int'(data[15:0]);
        end
        OpCheckSpan: check_span(arg, data);
        OpWindow: begin
          pending_window = 0;
          window_end_index = int'(data[15:0]);
        end
        OpWait: begin
          #(real'(arg) * 1ns);
          aligned = 1'b0;
        end
        default: begin
          fail($sformatf("script operation %0d not known to this bench", op));
          return;
        end
      endcase
      if (op == OpWindow) begin
        fork
          automatic int lanes = int'(arg);
          automatic longint macs = longint'(data[63:32]);
          close_window(lanes, macs);
        join_none
      end
      op_index++;
    end
  endtask

  // watchdog
  initial begin
    #1ns;
    #(real'(timeout_us) * 1us);
    fail($sformatf("watchdog after %0d us, %0d responses", timeout_us, received));
    $display("BENCH FAIL");
    $finish;
  end

  // design assertions wait until the core has come out of its first reset, because a random start
  // leaves their reset guards unknown until then
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (2) @(posedge clk);
    $asserton;
  end

  // main sequence
  initial begin
    string case_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = period_ns * 1ns;
    end
    void'($urandom(seed));
    for (int slot = 0; slot < Slots; slot++) begin
      mark_start[slot] = -1;
      mark_finish[slot] = -1;
      mark_end_index[slot] = -1;
    end
    for (int index = 0; index < ScriptDepth; index++) begin
      script_mem[index] = '1;
    end
    for (int index = 0; index < ExpectedDepth; index++) begin
      expected_mem[index] = {4'hf, 128'h0};
    end
    case_name = {case_folder, "/tile_", test_name};
    $readmemh({case_name, ".script.hex"}, script_mem);
    $readmemh({case_name, ".expected.hex"}, expected_mem);
    if (script_mem[0] == '1) begin
      fail({"no script in ", case_name, ".script.hex"});
    end
    $display("tile bench: case %s, clk %0.3f ns, gap %0d%%, ready %0d%%", case_name, period_ns,
             gap_percent, ready_percent);

    // both resets fall after time zero so that every simulator sees the edge
    #1ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets, then the first packet waits at the port
    repeat (4) ring_drive_point();
    ring_rst_n = 1'b1;
    repeat (6) ring_drive_point();
    if (script_mem[0][3:0] inside {OpBeat, OpLastBeat}) begin
      cmd_valid = 1'b1;
      cmd_data = script_mem[0][131:4];
      cmd_last = (script_mem[0][3:0] == OpLastBeat);
    end
    core_drive_point();
    rst_n = 1'b1;
    core_in_reset = 1'b0;

    play();

    // nothing more may arrive
    repeat (100) core_drive_point();
    wait (!ring_busy);
    if (expected_mem[received][131:128] != 4'hf) begin
      fail($sformatf("%0d responses received, more expected", received));
    end
    if (ring_expected_byte0.size() != 0) begin
      fail("ring frames missing");
    end
    $display("cmd port held off for %0d cycles", stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
