--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -53,6 +53,7 @@
 
   // run settings
   string   test_name = "directed";
+  string   case_folder = "tests/cases";
   int      seed = 1;
   int      gap_percent = 0;
   int      ready_percent = 100;
@@ -247,7 +248,7 @@
 
   // ring reset with a cut frame, then a read once the node runs again
   task automatic ring_reset(realtime hold, logic [7:0] byte0, logic [7:0] expected,
-                            logic [7:0] mask);
+                            logic [7:0] mask, int delay);
     wait (!ring_busy);
     ring_busy = 1'b1;
     ring_drive_point();
@@ -264,8 +265,9 @@
     ring_drive_point();
     ring_rst_n = 1'b1;
 
-    // the first byte meets the first edge after the two synchronizer stages and the registered reset
-    repeat (3) ring_drive_point();
+    // the first byte meets the first edge after the two synchronizer stages and the registered reset,
+    // or a later one by the script's delay
+    repeat (3 + delay) ring_drive_point();
     ring_frame(byte0, 8'h00, expected, mask, 1'b1);
   endtask
 
@@ -455,7 +457,8 @@
               automatic logic [7:0] byte0 = data[55:48];
               automatic logic [7:0] expected = data[63:56];
               automatic logic [7:0] mask = data[71:64];
-              ring_reset(hold, byte0, expected, mask);
+              automatic int delay = int'(data[83:80]);
+              ring_reset(hold, byte0, expected, mask, delay);
             join_none
           end else if (arg[3:0] == 4'(TestModeChange)) begin
             test_mode_change(data[72], real'(data[47:32]) * 1ns);
@@ -520,6 +523,7 @@
   initial begin
     string case_name;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gap=%d", gap_percent));
     void'($value$plusargs("ready=%d", ready_percent));
@@ -539,7 +543,7 @@
     for (int index = 0; index < ExpectedDepth; index++) begin
       expected_mem[index] = {4'hf, 128'h0};
     end
-    case_name = {"tests/cases/tile_", test_name};
+    case_name = {case_folder, "/tile_", test_name};
     $readmemh({case_name, ".script.hex"}, script_mem);
     $readmemh({case_name, ".expected.hex"}, expected_mem);
     if (script_mem[0] == '1) begin
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -58,6 +58,7 @@
 
   // run settings
   string   test_name = "directed";
+  string   case_folder = "tests/cases";
   int      seed = 1;
   int      gap_percent = 0;
   int      ready_percent = 100;
@@ -687,6 +688,7 @@
   initial begin
     string case_name;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gap=%d", gap_percent));
     void'($value$plusargs("ready=%d", ready_percent));
@@ -708,7 +710,7 @@
     for (int index = 0; index < ExpectedDepth; index++) begin
       expected_mem[index] = {4'hf, 128'h0};
     end
-    case_name = {"tests/cases/engine_", test_name};
+    case_name = {case_folder, "/engine_", test_name};
     $readmemh({case_name, ".script.hex"}, script_mem);
     $readmemh({case_name, ".expected.hex"}, expected_mem);
     if (script_mem[0] == '1) begin
