module engine_tb;
  import bench_pkg::*;

  localparam realtime RingPeriod = 10ns;
  localparam realtime RingPhase = 3.3ns;

  // clocks and resets
  realtime ref_period = 10ns;
  logic clk_ref = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // ports
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         axis_clk;
  logic         axis_rst_n;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [13:0]  scan_out;

  engine dut (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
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
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (14'h0000),
    .scan_out       (scan_out)
  );

  // run settings
  string   test_name = "directed";
  string   case_folder = "tests/cases";
  int      seed = 1;
  int      gap_percent = 0;
  int      ready_percent = 100;
  int      timeout_us = 600;
  int      never_lock = 0;
  real     period_ns = 10.0;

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
  bit      ring_busy = 1'b0;
  longint  stall_cycles = 0;
  realtime axis_edge = 0.0;
  realtime axis_period = 1ns;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t op %0d: %s", $realtime, op_index, message);
  endtask

  // reference and ring clocks, asynchronous to each other
  initial begin
    forever begin
      #(ref_period / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    #(RingPhase);
    forever begin
      #(RingPeriod / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // forwarded core clock
  always @(posedge axis_clk) begin
    realtime now;
    now = $realtime;
    if (now - axis_edge < 20ns) begin
      axis_period = now - axis_edge;
    end
    axis_edge = now;
    cycle <= cycle + 1;
  end

  task automatic core_drive_point();
    @(posedge axis_clk);
    #(axis_period / 4.0);
  endtask

  task automatic core_sample_point();
    #(axis_period / 2.0);
  endtask

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #(RingPeriod / 4.0);
  endtask

  // no handshake while a reset is asserted at the pin or at axis_rst_n
  always @(posedge axis_clk) begin
    if ((!rst_n || axis_rst_n !== 1'b1) && s_axis_tvalid && s_axis_tready === 1'b1) begin
      fail("s_axis beat taken while the core is in reset");
    end
    if ((!rst_n || axis_rst_n !== 1'b1) && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      fail("m_axis beat given while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_in_valid && ring_in_ready === 1'b1) begin
      fail("ring byte taken while ring_rst_n is asserted");
    end
    if (!ring_rst_n && ring_out_valid === 1'b1) begin
      fail("ring output valid while ring_rst_n is asserted");
    end
  end

  // axis_rst_n follows rst_n at once and leaves reset on an axis_clk edge
  always @(negedge rst_n) begin
    #1ps;
    if (axis_rst_n !== 1'b0) begin
      fail("axis_rst_n high while rst_n is asserted");
    end
  end

  always @(posedge axis_rst_n) begin
    if ($realtime - axis_edge > axis_period / 2.0) begin
      fail($sformatf("axis_rst_n released %0t after the last axis_clk edge", $realtime - axis_edge));
    end
    if (!rst_n) begin
      fail("axis_rst_n released while rst_n is asserted");
    end
  end

  // response checker
  initial begin
    logic [131:0] expected;
    int           local_seed;
    local_seed = 1;
    void'($value$plusargs("seed=%d", local_seed));
    void'($urandom(local_seed + 101));
    m_axis_tready = 1'b0;
    forever begin
      core_drive_point();
      m_axis_tready = ($urandom_range(99) < ready_percent);
      core_sample_point();
      if (axis_rst_n === 1'b1 && m_axis_tvalid !== 1'b0 && m_axis_tready) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid unknown");
          continue;
        end
        expected = expected_mem[received];
        if (expected[131:128] == 4'hf) begin
          fail($sformatf("unexpected response beat %h last %b", m_axis_tdata, m_axis_tlast));
        end else if (m_axis_tdata !== expected[127:0] || m_axis_tlast !== expected[128]) begin
          fail($sformatf("response %0d: got %h last %b, expected %h last %b", received,
                         m_axis_tdata, m_axis_tlast, expected[127:0], expected[128]));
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
  int         ring_expected_extra [$];
  int         ring_frames_seen = 0;

  int ring_first_byte_waits = 0;

  task automatic ring_byte(logic [7:0] value, output int waits);
    bit taken;
    ring_in_valid = 1'b1;
    ring_in_data = value;
    waits = 0;
    do begin
      #(RingPeriod / 2.0);
      taken = (ring_in_ready === 1'b1) && ring_rst_n;
      if (!taken) begin
        waits++;
      end
      ring_drive_point();
    end while (!taken && waits < 40);
  endtask

  task automatic ring_frame(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] expected,
                            logic [7:0] mask, bit hold_bus = 1'b0, int extra = -1);
    int seen;
    int waits;
    if (!hold_bus) begin
      wait (!ring_busy);
      ring_busy = 1'b1;
      ring_drive_point();
    end
    seen = ring_frames_seen;
    ring_expected_byte0.push_back(byte0);
    ring_expected_byte1.push_back(expected);
    ring_expected_mask.push_back(mask);
    ring_expected_extra.push_back(extra);
    ring_byte(byte0, ring_first_byte_waits);
    ring_byte(byte1, waits);
    if (extra >= 0) begin
      ring_byte(8'(extra), waits);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) ring_drive_point();
    for (int cycles = 0; ring_frames_seen <= seen; cycles++) begin
      if (cycles == 40) begin
        fail($sformatf("ring frame %h %h never returned", byte0, byte1));
        break;
      end
      ring_drive_point();
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_frame_done();
    void'(ring_expected_byte0.pop_front());
    void'(ring_expected_byte1.pop_front());
    void'(ring_expected_mask.pop_front());
    void'(ring_expected_extra.pop_front());
    ring_frames_seen++;
  endtask

  initial begin
    logic       previous_valid;
    logic       have_first;
    logic       want_extra;
    logic [7:0] first;
    previous_valid = 1'b0;
    have_first = 1'b0;
    want_extra = 1'b0;
    first = '0;
    forever begin
      @(posedge ring_clk);
      #(RingPeriod * 0.75);
      if (!ring_rst_n) begin
        previous_valid = 1'b0;
        have_first = 1'b0;
        want_extra = 1'b0;
        continue;
      end
      if (ring_out_valid === 1'b1) begin
        if (!previous_valid) begin
          first = ring_out_data;
          have_first = 1'b1;
          want_extra = 1'b0;
        end else if (want_extra) begin
          want_extra = 1'b0;
          if (ring_out_data !== 8'(ring_expected_extra[0])) begin
            fail($sformatf("ring frame third byte %h, expected %h", ring_out_data,
                           8'(ring_expected_extra[0])));
          end
          ring_frame_done();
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
            if (ring_expected_extra[0] >= 0) begin
              want_extra = 1'b1;
            end else begin
              ring_frame_done();
            end
          end
        end
      end else if (want_extra) begin
        want_extra = 1'b0;
        fail("ring frame lost its third byte");
        ring_frame_done();
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      previous_valid = (ring_out_valid === 1'b1);
    end
  end

  // ring reset with a cut frame, then a frame offered from the first cycle after it
  task automatic ring_reset(realtime hold, logic [7:0] byte0, logic [7:0] expected,
                            logic [7:0] mask);
    int low_cycles;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = 8'h92;
    ring_drive_point();
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_expected_byte0.delete();
    ring_expected_byte1.delete();
    ring_expected_mask.delete();
    ring_expected_extra.delete();
    #(hold);
    ring_drive_point();
    ring_rst_n = 1'b1;
    ring_frame(byte0, 8'h00, expected, mask, 1'b1);
    low_cycles = ring_first_byte_waits;
    $display("ring_in_ready low for %0d ring cycles after the reset", low_cycles);

    // test mode takes the head's two synchronizer stages out of the count
    if (low_cycles < (test_mode ? 4 : 6) || low_cycles > (test_mode ? 8 : 10)) begin
      fail($sformatf("ring_in_ready rose %0d ring cycles after ring_rst_n", low_cycles));
    end
  endtask

  // one beat into s_axis
  task automatic send_beat(logic [127:0] data, logic last, bit no_gap);
    bit taken;
    if (!no_gap) begin
      while ($urandom_range(99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        core_drive_point();
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    do begin
      core_sample_point();
      taken = (s_axis_tready === 1'b1) && rst_n && (axis_rst_n === 1'b1);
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
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_received(int count);
    while (received < count) begin
      core_drive_point();
    end
  endtask

  task automatic offer_next();
    logic [163:0] next;
    next = script_mem[op_index + 1];
    if (next[3:0] inside {OpBeat, OpLastBeat}) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = next[131:4];
      s_axis_tlast = (next[3:0] == OpLastBeat);
    end
  endtask

  // core reset, loss of lock or a short lock pulse in mid traffic
  task automatic core_reset(int kind, logic [127:0] data);
    int          resume;
    int          wait_index;
    realtime     hold;
    logic [7:0]  ring_byte0;
    logic [7:0]  ring_expected;
    logic [7:0]  ring_mask;
    bit          in_cycles;
    resume = int'(data[15:0]);
    wait_index = int'(data[31:16]);
    hold = real'(data[47:32]) * 1ns;
    ring_byte0 = data[55:48];
    ring_expected = data[63:56];
    ring_mask = data[71:64];
    in_cycles = data[73];
    wait_received(wait_index);
    if (kind == LockPulse) begin
      @(posedge ring_clk);
      #1ns;
      @(posedge axis_clk);
      #(axis_period / 4.0);
    end else begin
      core_drive_point();
    end
    case (kind)
      ResetCore: rst_n = 1'b0;
      default: pll_model_ctrl::force_unlock = 1'b1;
    endcase
    s_axis_tvalid = 1'b0;
    received = resume;

    // a fall of lock resets the core at once, whatever its width
    #1ps;
    if (axis_rst_n !== 1'b0) begin
      fail($sformatf("axis_rst_n still high after reset kind %0d", kind));
    end

    // a beat stays offered over the first core edge in reset, which must not take it
    if (kind == ResetCore) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = 1'b0;
      core_drive_point();
      s_axis_tvalid = 1'b0;
    end
    fork
      if (in_cycles) begin
        repeat (int'(data[47:32])) core_drive_point();
      end else begin
        #(hold);
      end
      if (ring_mask != 8'h00) begin
        #(4 * RingPeriod);
        ring_frame(ring_byte0, 8'h00, ring_expected, ring_mask);
      end
    join
    offer_next();

    // a hold in core cycles ends on a core drive point, so the pulse can be shorter than a clk_ref period
    if (kind == ResetCore && in_cycles) begin
      rst_n = 1'b1;
    end else if (kind == ResetCore) begin
      @(posedge clk_ref);
      #(ref_period / 4.0);
      rst_n = 1'b1;
    end else begin
      pll_model_ctrl::force_unlock = 1'b0;
    end

    // axis_rst_n rises just after an axis_clk edge, so the next sample falls mid cycle
    wait (axis_rst_n === 1'b1);
  endtask

  // both resets are held across every change of test_mode
  task automatic test_mode_change(bit value, realtime hold);
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_drive_point();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    #(hold);
    test_mode = value;
    #(hold);
    ring_drive_point();
    ring_rst_n = 1'b1;
    @(posedge clk_ref);
    #(ref_period / 4.0);
    rst_n = 1'b1;
    ring_busy = 1'b0;
  endtask

  task automatic check_period(int period_ps);
    realtime measured;
    repeat (4) @(posedge axis_clk);
    measured = axis_period;
    $display("axis_clk period %0.3f ns after restart", measured / 1ns);
    if (period_ps != 0 && (measured < 0.99 * period_ps * 1ps || measured > 1.01 * period_ps * 1ps)) begin
      fail($sformatf("axis_clk period %0.3f ns, expected %0.3f ns", measured / 1ns,
                     period_ps / 1000.0));
    end
  endtask

  // wait for the core to leave and enter reset around an apply
  task automatic restart(int period_ps);
    for (int waited = 0; axis_rst_n !== 1'b0; waited++) begin
      if (waited == 200) begin
        fail("the core never entered reset");
        return;
      end
      #(RingPeriod);
    end
    offer_next();
    wait (axis_rst_n === 1'b1);
    fork
      automatic int expected_ps = period_ps;
      check_period(expected_ps);
    join_none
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
          ring_frame(data[15:8], data[7:0], data[7:0], 8'hff, 1'b0,
                     arg[16] ? int'(data[23:16]) : -1);
          aligned = 1'b0;
        end
        OpRingRead: begin
          ring_frame(data[15:8], data[7:0], arg[7:0], arg[15:8], 1'b0,
                     arg[16] ? int'(data[23:16]) : -1);
          aligned = 1'b0;
        end
        OpReset: begin
          if (arg[3:0] == 4'(ResetRing)) begin
            fork
              automatic realtime hold = real'(data[47:32]) * 1ns;
              automatic logic [7:0] byte0 = data[55:48];
              automatic logic [7:0] expected = data[63:56];
              automatic logic [7:0] mask = data[71:64];
              ring_reset(hold, byte0, expected, mask);
            join_none
          end else if (arg[3:0] == 4'(TestModeChange)) begin
            test_mode_change(data[72], real'(data[47:32]) * 1ns);
            after_reset = 1'b1;
            aligned = 1'b0;
          end else begin
            core_reset(int'(arg[3:0]), data);
            after_reset = 1'b1;

            // the next beat is offered through the reset, so one more edge here would send it twice
            aligned = 1'b1;
          end
        end
        OpRestart: begin
          restart(int'(arg));
          after_reset = 1'b1;
          aligned = 1'b1;
        end
        OpPll: begin
          pll_model_ctrl::never_lock = arg[0];
          pll_model_ctrl::force_unlock = arg[1];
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
    wait (axis_rst_n === 1'b0);
    wait (axis_rst_n === 1'b1);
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
    void'($value$plusargs("never_lock=%d", never_lock));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      ref_period = period_ns * 1ns;
    end
    pll_model_ctrl::never_lock = (never_lock != 0);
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
    case_name = {case_folder, "/engine_", test_name};
    $readmemh({case_name, ".script.hex"}, script_mem);
    $readmemh({case_name, ".expected.hex"}, expected_mem);
    if (script_mem[0] == '1) begin
      fail({"no script in ", case_name, ".script.hex"});
    end
    $display("engine bench: case %s, clk_ref %0.3f ns, gap %0d%%, ready %0d%%", case_name,
             period_ns, gap_percent, ready_percent);

    // both resets fall after time zero so that every simulator sees the edge
    #1ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets, then the first packet waits at the port
    repeat (4) ring_drive_point();
    ring_rst_n = 1'b1;
    if (script_mem[0][3:0] inside {OpBeat, OpLastBeat}) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = script_mem[0][131:4];
      s_axis_tlast = (script_mem[0][3:0] == OpLastBeat);
    end
    @(posedge clk_ref);
    #(ref_period / 4.0);
    rst_n = 1'b1;

    play();

    // nothing more may arrive
    #200ns;
    wait (!ring_busy);
    if (expected_mem[received][131:128] != 4'hf) begin
      fail($sformatf("%0d responses received, more expected", received));
    end
    if (ring_expected_byte0.size() != 0) begin
      fail("ring frames missing");
    end
    $display("s_axis port held off for %0d cycles", stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
