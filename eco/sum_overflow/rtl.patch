diff --git a/rtl/tile/ring_node.sv b/rtl/tile/ring_node.sv
--- a/rtl/tile/ring_node.sv
+++ b/rtl/tile/ring_node.sv
@@ -14,7 +14,8 @@ module ring_node (
   input  logic       run_rejected_event,
   input  logic       bad_command_event,
   input  logic       busy,
-  input  logic       core_reset
+  input  logic       core_reset,
+  input  logic       sum_overflow_event
 );
 
   localparam logic [3:0] ADDRESS_ID = 4'd0;
@@ -24,7 +25,8 @@ module ring_node (
   logic       run_rejected_q;
   logic       bad_command_q;
   logic       busy_q;
-  logic [1:0] clear_core;
+  logic       sum_overflow_q;
+  logic [2:0] clear_core;
 
   logic [1:0] id_q;
   logic       previous_valid_q;
@@ -32,13 +34,14 @@ module ring_node (
   logic       hit_q;
   logic       write_q;
   logic [3:0] register_q;
-  logic [1:0] clear_q;
+  logic [2:0] clear_q;
   logic [7:0] out_data_q;
   logic       out_valid_q;
   logic       run_rejected_ring;
   logic       bad_command_ring;
   logic       busy_ring;
   logic       core_reset_ring;
+  logic       sum_overflow_ring;
 
   logic       first_byte;
   logic       second_byte;
@@ -60,15 +63,24 @@ module ring_node (
     .q     (clear_core[1])
   );
 
+  sync_bit u_clear_overflow (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (clear_q[2]),
+    .q     (clear_core[2])
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run_rejected_q <= 1'b0;
       bad_command_q <= 1'b0;
       busy_q <= 1'b0;
+      sum_overflow_q <= 1'b0;
     end else begin
       run_rejected_q <= ~clear_core[0] & (run_rejected_q | run_rejected_event);
       bad_command_q <= ~clear_core[1] & (bad_command_q | bad_command_event);
       busy_q <= busy;
+      sum_overflow_q <= ~clear_core[2] & (sum_overflow_q | sum_overflow_event);
     end
   end
 
@@ -101,6 +113,13 @@ module ring_node (
     .q     (core_reset_ring)
   );
 
+  sync_bit u_status_overflow (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (sum_overflow_q),
+    .q     (sum_overflow_ring)
+  );
+
   // frame position
   assign first_byte = ring_in_valid & ~previous_valid_q;
   assign second_byte = ring_in_valid & second_q;
@@ -132,17 +151,17 @@ module ring_node (
   always_comb begin
     case (register_q)
       ADDRESS_ID: read_value = {6'd0, id_q};
-      ADDRESS_STATUS: read_value = {4'd0, core_reset_ring, busy_ring, bad_command_ring, run_rejected_ring};
-      ADDRESS_CLEAR: read_value = {6'd0, clear_q};
+      ADDRESS_STATUS: read_value = {3'd0, sum_overflow_ring, core_reset_ring, busy_ring, bad_command_ring, run_rejected_ring};
+      ADDRESS_CLEAR: read_value = {5'd0, clear_q};
       default: read_value = 8'd0;
     endcase
   end
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      clear_q <= 2'b00;
+      clear_q <= 3'b000;
     end else if (second_byte && hit_q && write_q && register_q == ADDRESS_CLEAR) begin
-      clear_q <= ring_in_data[1:0];
+      clear_q <= ring_in_data[2:0];
     end
   end
 
diff --git a/rtl/tile/tile.sv b/rtl/tile/tile.sv
--- a/rtl/tile/tile.sv
+++ b/rtl/tile/tile.sv
@@ -110,6 +110,7 @@ module tile #(
   logic         writeback_pending;
   logic [1:0]   writeback_accumulator;
   logic         old_ready;
+  logic         sum_overflow;
 
   logic         drain_start;
   logic         drain_bank;
@@ -352,7 +353,8 @@ module tile #(
     .accumulator_wdata   (writeback_wdata),
     .pending             (writeback_pending),
     .pending_accumulator (writeback_accumulator),
-    .old_ready           (old_ready)
+    .old_ready           (old_ready),
+    .sum_overflow        (sum_overflow)
   );
 
   tile_drain u_drain (
@@ -435,7 +437,8 @@ module tile #(
     .run_rejected_event (run_rejected),
     .bad_command_event  (bad_command),
     .busy               (busy),
-    .core_reset         (~port_rst_n)
+    .core_reset         (~port_rst_n),
+    .sum_overflow_event (sum_overflow)
   );
 
   // scan chains are stitched in the layout
diff --git a/rtl/tile/writeback.sv b/rtl/tile/writeback.sv
--- a/rtl/tile/writeback.sv
+++ b/rtl/tile/writeback.sv
@@ -24,7 +24,8 @@ module writeback #(
 
   output logic                pending,
   output logic [1:0]          pending_accumulator,
-  output logic                old_ready
+  output logic                old_ready,
+  output logic                sum_overflow
 );
 
   localparam int WORDS = (LANES + 3) / 4;
@@ -56,6 +57,8 @@ module writeback #(
   logic                final_store;
   logic [WORDS*128-1:0] sum_words;
   logic [127:0]        added;
+  logic [3:0]          wrapped;
+  logic [3:0]          wrapped_q;
   logic                hold_clk;
   logic                old_clk;
 
@@ -175,8 +178,19 @@ module writeback #(
 
   for (genvar slice = 0; slice < 4; slice++) begin : g_add
     assign added[32 * slice +: 32] = hold_q[0][32 * slice +: 32] + old_q[0][32 * slice +: 32];
+    // a sum wraps where the old sum and the vector sum share a sign and the result has the other
+    assign wrapped[slice] = (hold_q[0][32 * slice + 31] == old_q[0][32 * slice + 31])
+      & (added[32 * slice + 31] != hold_q[0][32 * slice + 31]);
   end
 
+  // each word's wrap flags are registered in the cycle of its add, together with that word's
+  // accumulating-write qualifier, so a set flag always belongs to one stored word of an accumulating run
+  always_ff @(posedge clk) begin
+    wrapped_q <= wrapped & {4{writing_q & write_accumulate_q}};
+  end
+
+  assign sum_overflow = |wrapped_q;
+
   // write data is registered because the adders cannot also drive both banks' pins in one cycle
   always_ff @(posedge hold_clk) begin
     if (writing_q) begin
