module pll_control (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       rst_sync_n,
  input  logic       ring_rst_sync_n,
  input  logic       test_mode,
  input  logic       lock,
  input  logic       apply_request,
  input  logic [5:0] shadow_divider,
  input  logic       shadow_bypass,
  output logic [5:0] pll_divider,
  output logic       pll_bypass,
  output logic       core_reset_n,
  output logic       lock_synced,
  output logic       apply_busy,
  output logic       lock_loss
);

  // settle counter codes, 0 to 7 settling, 8 waiting for a good clock, 9 to 40 counting, 41 and 42 running while the
  // core-run synchronizer catches up with the release, 43 running
  localparam logic [5:0] SettleWait = 6'd8;
  localparam logic [5:0] SettleLast = 6'd40;
  localparam logic [5:0] SettleDone = 6'd43;

  logic       preparing_q;
  logic [1:0] prepare_count_q;
  logic [5:0] settle_count_q;
  logic [5:0] drive_divider_q;
  logic       drive_bypass_q;
  logic       apply_busy_q;
  logic       copy_enable_q;
  logic       core_run_q;

  logic lock_settle;
  logic run_synced;
  logic apply_start;
  logic copy_slot;
  logic clock_good;
  logic settle_release;
  logic run_clear_n;
  logic core_run_next;

  // pins at the pll
  assign pll_bypass = drive_bypass_q | test_mode;
  assign pll_divider = test_mode ? 6'd10 : drive_divider_q;

  // lock reaches the ring clock through two synchronizers: the settle counter's, which rst_n restarts with the
  // counter, and the status bit's, which only the ring reset clears, so STATUS follows the PLL through a core reset
  sync_bit u_lock_sync (
    .clk   (ring_clk),
    .rst_n (rst_sync_n),
    .d     (lock),
    .q     (lock_settle)
  );

  sync_bit u_lock_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (lock),
    .q     (lock_synced)
  );

  // the core-run flip-flop is cleared asynchronously, so the counter and lock_loss see it only through a synchronizer
  sync_bit u_run_sync (
    .clk   (ring_clk),
    .rst_n (rst_sync_n),
    .d     (core_run_q),
    .q     (run_synced)
  );

  assign clock_good = lock_settle | pll_bypass;
  assign apply_start = apply_request & ~apply_busy_q;
  assign copy_slot = preparing_q & prepare_count_q == 2'd3;

  // apply sequence up to the copy
  always_ff @(posedge ring_clk) begin
    if (!rst_sync_n) begin
      preparing_q <= 1'b0;
      prepare_count_q <= 2'd0;
      apply_busy_q <= 1'b0;
    end else if (apply_start) begin
      preparing_q <= 1'b1;
      prepare_count_q <= 2'd0;
      apply_busy_q <= 1'b1;
    end else begin
      prepare_count_q <= prepare_count_q + 2'd1;
      if (copy_slot) begin
        preparing_q <= 1'b0;
      end
      if (settle_release) begin
        apply_busy_q <= 1'b0;
      end
    end
  end

  // a ring reset before the copy cancels it, so the drive registers keep their values
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      copy_enable_q <= 1'b0;
    end else if (apply_start) begin
      copy_enable_q <= 1'b1;
    end
  end

  // drive registers
  always_ff @(posedge ring_clk) begin
    if (!rst_sync_n) begin
      drive_divider_q <= 6'd10;
      drive_bypass_q <= 1'b0;
    end else if (copy_slot && copy_enable_q) begin
      drive_divider_q <= shadow_divider;
      drive_bypass_q <= shadow_bypass;
    end
  end

  // settle counter
  // restarted by rst_n and at the copy slot of every apply, a cancelled copy included, and held at
  // zero while an apply prepares. The ring reset does not reach it. After the release it steps to
  // SettleDone, by which edge the core-run synchronizer shows the release, and leaves it for SettleWait
  // when the synchronizer shows the core-run flip-flop cleared.
  always_ff @(posedge ring_clk) begin
    if (!rst_sync_n || apply_start || preparing_q) begin
      settle_count_q <= 6'd0;
    end else if (settle_count_q > SettleLast) begin
      if (settle_count_q != SettleDone) begin
        settle_count_q <= settle_count_q + 6'd1;
      end else if (!run_synced) begin
        settle_count_q <= SettleWait;
      end
    end else if (settle_count_q >= SettleWait && !clock_good) begin
      settle_count_q <= SettleWait;
    end else begin
      settle_count_q <= settle_count_q + 6'd1;
    end
  end

  assign settle_release = settle_count_q == SettleLast & clock_good;
  assign lock_loss = rst_sync_n & ~apply_start & settle_count_q == SettleDone & ~run_synced;
  assign apply_busy = apply_busy_q;

  // core-run, cleared at once by a fall of lock unless the pll is bypassed
  // only the core reset and the core-run synchronizer see it; its own input holds it cleared
  assign run_clear_n = rst_n & (lock | pll_bypass);
  assign core_run_next = rst_sync_n & ~apply_start & (core_run_q | settle_release);

  always_ff @(posedge ring_clk or negedge run_clear_n) begin
    if (!run_clear_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run_next;
    end
  end

  assign core_reset_n = test_mode ? rst_n : rst_n & core_run_q;

endmodule
