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

  typedef enum logic [2:0] {
    Running,
    Prepare,
    Settle,
    WaitLock,
    Count
  } state_t;

  state_t     state_q;
  logic [4:0] count_q;
  logic [5:0] drive_divider_q;
  logic       drive_bypass_q;
  logic       apply_busy_q;
  logic       copy_enable_q;
  logic       core_run_q;

  logic apply_start;
  logic clock_good;
  logic run_clear_n;
  logic core_run_next;

  // pins at the pll
  assign pll_bypass = drive_bypass_q | test_mode;
  assign pll_divider = test_mode ? 6'd10 : drive_divider_q;

  sync_bit u_lock_sync (
    .clk   (ring_clk),
    .rst_n (rst_sync_n),
    .d     (lock),
    .q     (lock_synced)
  );

  assign clock_good = lock_synced | pll_bypass;
  assign apply_start = apply_request & ~apply_busy_q;

  // apply and start sequence
  always_ff @(posedge ring_clk) begin
    if (!rst_sync_n) begin
      state_q <= Settle;
      count_q <= 5'd0;
      apply_busy_q <= 1'b0;
    end else if (apply_start) begin
      state_q <= Prepare;
      count_q <= 5'd0;
      apply_busy_q <= 1'b1;
    end else begin
      count_q <= count_q + 5'd1;
      case (state_q)
        Prepare: begin
          if (count_q == 5'd3) begin
            state_q <= Settle;
            count_q <= 5'd0;
          end
        end
        Settle: begin
          if (count_q == 5'd7) begin
            state_q <= WaitLock;
            count_q <= 5'd0;
          end
        end
        WaitLock: begin
          count_q <= 5'd0;
          if (clock_good) begin
            state_q <= Count;
          end
        end
        Count: begin
          if (!clock_good) begin
            state_q <= WaitLock;
            count_q <= 5'd0;
          end else if (count_q == 5'd31) begin
            state_q <= Running;
            apply_busy_q <= 1'b0;
          end
        end
        default: begin
          count_q <= 5'd0;
          if (!core_run_q) begin
            state_q <= WaitLock;
          end
        end
      endcase
    end
  end

  assign lock_loss = rst_sync_n & ~apply_start & state_q == Running & ~core_run_q;
  assign apply_busy = apply_busy_q;

  // a ring reset before the copy cancels it, so the drive registers keep their values
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      copy_enable_q <= 1'b0;
    end else if (apply_start) begin
      copy_enable_q <= 1'b1;
    end else if (state_q == Settle) begin
      copy_enable_q <= 1'b0;
    end
  end

  // drive registers
  always_ff @(posedge ring_clk) begin
    if (!rst_sync_n) begin
      drive_divider_q <= 6'd10;
      drive_bypass_q <= 1'b0;
    end else if (state_q == Prepare && count_q == 5'd3 && copy_enable_q && !apply_start) begin
      drive_divider_q <= shadow_divider;
      drive_bypass_q <= shadow_bypass;
    end
  end

  // core-run, cleared at once by a fall of lock unless the pll is bypassed
  assign run_clear_n = rst_n & (lock | pll_bypass);
  assign core_run_next = rst_sync_n & ~apply_start & (core_run_q | (state_q == Count & count_q == 5'd31 & clock_good));

  always_ff @(posedge ring_clk or negedge run_clear_n) begin
    if (!run_clear_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run_next;
    end
  end

  assign core_reset_n = test_mode ? rst_n : rst_n & core_run_q;

endmodule
