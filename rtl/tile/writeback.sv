module writeback #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                vector_start,
  input  logic [7:0]          vector_address,
  input  logic                vector_bank,
  input  logic                vector_accumulate,
  input  logic                last_issue,

  input  logic                sums_valid,
  input  logic [LANES*32-1:0] sums,

  input  logic [127:0]        accumulator_rdata0,
  input  logic [127:0]        accumulator_rdata1,
  output logic                accumulator_bank,
  output logic                accumulator_ce,
  output logic                accumulator_we,
  output logic [7:0]          accumulator_address,
  output logic [127:0]        accumulator_wdata,

  output logic                pending,
  output logic [1:0]          pending_accumulator,
  output logic                old_ready,
  output logic                sum_overflow
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam logic [1:0] FINAL_WORD = 2'(WORDS - 1);

  logic                pending_q;
  logic                write_bank_q;
  logic [7:0]          write_address_q;
  logic                write_accumulate_q;
  logic                writing_q;
  logic [1:0]          write_count_q;
  logic                read_request_q;
  logic                read_bank_q;
  logic [7:0]          read_address_q;
  logic [1:0]          read_count_q;
  logic                read_data_q;
  logic                read_final_q;
  logic                old_ready_q;
  logic                store_q;
  logic                store_final_q;
  logic                store_bank_q;
  logic [7:0]          store_address_q;
  logic [127:0]        store_data_q;
  logic [127:0]        hold_q [WORDS];
  logic [127:0]        old_q [WORDS];

  logic                read_issue;
  logic                final_write;
  logic                final_store;
  logic [WORDS*128-1:0] sum_words;
  logic [127:0]        added;
  logic [3:0]          wrapped;
  logic [3:0]          wrapped_q;
  logic                hold_clk;
  logic                old_clk;

  assign read_issue = read_request_q & ~pending_q;
  assign final_write = writing_q & (write_count_q == FINAL_WORD);
  assign final_store = store_q & store_final_q;

  // vector state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      writing_q <= 1'b0;
      write_count_q <= 2'd0;
      read_request_q <= 1'b0;
      read_data_q <= 1'b0;
      read_final_q <= 1'b0;
      old_ready_q <= 1'b0;
      store_q <= 1'b0;
      store_final_q <= 1'b0;
    end else begin
      if (last_issue) begin
        pending_q <= 1'b1;
      end else if (final_store) begin
        pending_q <= 1'b0;
      end

      store_q <= writing_q;
      store_final_q <= final_write;

      if (sums_valid) begin
        writing_q <= 1'b1;
        write_count_q <= 2'd0;
      end else if (final_write) begin
        writing_q <= 1'b0;
      end else if (writing_q) begin
        write_count_q <= write_count_q + 2'd1;
      end

      if (vector_start && vector_accumulate) begin
        read_request_q <= 1'b1;
      end else if (read_issue && read_count_q == FINAL_WORD) begin
        read_request_q <= 1'b0;
      end

      read_data_q <= read_issue;
      read_final_q <= read_issue & (read_count_q == FINAL_WORD);

      if (last_issue) begin
        old_ready_q <= 1'b0;
      end else if (read_data_q && read_final_q) begin
        old_ready_q <= 1'b1;
      end
    end
  end

  // addresses
  always_ff @(posedge clk) begin
    if (last_issue) begin
      write_bank_q <= vector_bank;
      write_address_q <= vector_address;
      write_accumulate_q <= vector_accumulate;
    end else if (writing_q) begin
      write_address_q <= write_address_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_start) begin
      read_bank_q <= vector_bank;
      read_address_q <= vector_address;
      read_count_q <= 2'd0;
    end else if (read_issue) begin
      read_address_q <= read_address_q + 8'd1;
      read_count_q <= read_count_q + 2'd1;
    end
  end

  // sums held for the writes
  assign sum_words = (WORDS * 128)'(sums);

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (sums_valid | writing_q),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_hold
    always_ff @(posedge hold_clk) begin
      if (sums_valid) begin
        hold_q[word] <= sum_words[128 * word +: 128];
      end else if (word == WORDS - 1) begin
        hold_q[word] <= 128'd0;
      end else begin
        hold_q[word] <= hold_q[word + 1];
      end
    end
  end

  // old sums of an accumulating run
  clock_gate u_old_gate (
    .clk       (clk),
    .enable    (read_data_q | (writing_q & write_accumulate_q)),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_old
    always_ff @(posedge old_clk) begin
      if (word == WORDS - 1) begin
        old_q[word] <= read_bank_q ? accumulator_rdata1 : accumulator_rdata0;
      end else begin
        old_q[word] <= old_q[word + 1];
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_add
    assign added[32 * slice +: 32] = hold_q[0][32 * slice +: 32] + old_q[0][32 * slice +: 32];
    // a sum wraps where the old sum and the vector sum share a sign and the result has the other
    assign wrapped[slice] = (hold_q[0][32 * slice + 31] == old_q[0][32 * slice + 31])
      & (added[32 * slice + 31] != hold_q[0][32 * slice + 31]);
  end

  // each word's wrap flags are registered in the cycle of its add, together with that word's
  // accumulating-write qualifier, so a set flag always belongs to one stored word of an accumulating run
  always_ff @(posedge clk) begin
    wrapped_q <= wrapped & {4{writing_q & write_accumulate_q}};
  end

  assign sum_overflow = |wrapped_q;

  // write data is registered because the adders cannot also drive both banks' pins in one cycle
  always_ff @(posedge hold_clk) begin
    if (writing_q) begin
      store_bank_q <= write_bank_q;
      store_address_q <= write_address_q;
      store_data_q <= write_accumulate_q ? added : hold_q[0];
    end
  end

  // sums arrive only when the previous vector has been written
  always_ff @(posedge clk) begin
    if (rst_n && sums_valid) begin
      assert (pending_q && !writing_q);
    end
  end

  assign accumulator_bank = store_q ? store_bank_q : read_bank_q;
  assign accumulator_ce = store_q | read_issue;
  assign accumulator_we = store_q;
  assign accumulator_address = store_q ? store_address_q : read_address_q;
  assign accumulator_wdata = store_data_q;

  assign pending = pending_q;
  assign pending_accumulator = pending_q ? (write_bank_q ? 2'b10 : 2'b01) : 2'b00;
  assign old_ready = old_ready_q;

endmodule
