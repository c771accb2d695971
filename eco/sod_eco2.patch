Revision 1.4 (level sod_eco2): static_threshold 0 turns static marking
off, and the ID reads 0x50D0_0003. Applied to a copy of the low-power
level's patched sources.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "sod_top",
   "files": [
-    "build/sod_lp/src/rtl/sync_2ff.v",
-    "build/sod_lp/src/rtl/reset_select.v",
-    "build/sod_lp/src/rtl/clock_gate.v",
-    "build/sod_lp/src/rtl/sram_256x64.v",
-    "build/sod_lp/src/rtl/stream_input.v",
-    "build/sod_lp/src/rtl/frame_control.v",
-    "build/sod_lp/src/rtl/mog_update.v",
-    "build/sod_lp/src/rtl/persistence.v",
-    "build/sod_lp/src/rtl/mixture_path.v",
-    "build/sod_lp/src/rtl/line_write_queue.v",
-    "build/sod_lp/src/rtl/line_buffer.v",
-    "build/sod_lp/src/rtl/edge_compare.v",
-    "build/sod_lp/src/rtl/class_output.v",
-    "build/sod_lp/src/rtl/tile_stats.v",
-    "build/sod_lp/src/rtl/skid_buffer.v",
-    "build/sod_lp/src/rtl/stream_output.v",
-    "build/sod_lp/src/rtl/ahb_slave.v",
-    "build/sod_lp/src/rtl/settings_sync.v",
-    "build/sod_lp/src/rtl/sod_top.v"
+    "build/sod_eco2/src/rtl/sync_2ff.v",
+    "build/sod_eco2/src/rtl/reset_select.v",
+    "build/sod_eco2/src/rtl/clock_gate.v",
+    "build/sod_eco2/src/rtl/sram_256x64.v",
+    "build/sod_eco2/src/rtl/stream_input.v",
+    "build/sod_eco2/src/rtl/frame_control.v",
+    "build/sod_eco2/src/rtl/mog_update.v",
+    "build/sod_eco2/src/rtl/persistence.v",
+    "build/sod_eco2/src/rtl/mixture_path.v",
+    "build/sod_eco2/src/rtl/line_write_queue.v",
+    "build/sod_eco2/src/rtl/line_buffer.v",
+    "build/sod_eco2/src/rtl/edge_compare.v",
+    "build/sod_eco2/src/rtl/class_output.v",
+    "build/sod_eco2/src/rtl/tile_stats.v",
+    "build/sod_eco2/src/rtl/skid_buffer.v",
+    "build/sod_eco2/src/rtl/stream_output.v",
+    "build/sod_eco2/src/rtl/ahb_slave.v",
+    "build/sod_eco2/src/rtl/settings_sync.v",
+    "build/sod_eco2/src/rtl/sod_top.v"
   ],
   "inc": [],
   "clocks": [
@@ -49,14 +49,14 @@
   "bench": {
     "top": "sod_tb",
     "files": [
-      "build/sod_lp/src/tb/sod_tb_source.sv",
-      "build/sod_lp/src/tb/sod_tb_sink.sv",
-      "build/sod_lp/src/tb/sod_tb_ahb.sv",
-      "build/sod_lp/src/tb/sod_tb.sv"
+      "build/sod_eco2/src/tb/sod_tb_source.sv",
+      "build/sod_eco2/src/tb/sod_tb_sink.sv",
+      "build/sod_eco2/src/tb/sod_tb_ahb.sv",
+      "build/sod_eco2/src/tb/sod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/sod_lp/src/tests/cases"
+      "build/sod_eco2/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ps/1ps",
@@ -76,7 +76,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/sod_lp/src/model/sod_model.py",
+  "model": "build/sod_eco2/src/model/sod_model.py",
   "macros": [
     "fakeram_256x64"
   ],
diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -43,7 +43,7 @@
     localparam [9:0] ADDR_PERSISTENCE = 10'h00C;
     localparam [9:0] ADDR_EDGE        = 10'h00D;
 
-    localparam [31:0] BLOCK_ID        = 32'h50D0_0002;
+    localparam [31:0] BLOCK_ID        = 32'h50D0_0003;
 
     // ------------------------------------------------------------------------
     // Address phase
diff -ruN a/rtl/persistence.v b/rtl/persistence.v
--- a/rtl/persistence.v
+++ b/rtl/persistence.v
@@ -45,7 +45,9 @@
 wire [8:0] count_dec    = {1'b0, count} - {5'b00000, decay_used};
 wire [7:0] count_fall   = count_dec[8] ? 8'h00 : count_dec[7:0];
 wire [7:0] count_next   = count_up ? count_inc : count_fall;
-wire       static_pixel = count_next >= static_threshold;
+// Static marking off (revision 1.4): a threshold of 0 marks no pixel as
+// static, while the count and the other class codes follow as before.
+wire       static_pixel = count_next >= static_threshold && static_threshold != 8'd0;
 
 reg  [1:0] code_next;
 
