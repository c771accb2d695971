diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "sod_top",
   "files": [
-    "build/sod_eco2/src/rtl/sync_2ff.v",
-    "build/sod_eco2/src/rtl/reset_select.v",
-    "build/sod_eco2/src/rtl/clock_gate.v",
-    "build/sod_eco2/src/rtl/sram_256x64.v",
-    "build/sod_eco2/src/rtl/stream_input.v",
-    "build/sod_eco2/src/rtl/frame_control.v",
-    "build/sod_eco2/src/rtl/mog_update.v",
-    "build/sod_eco2/src/rtl/persistence.v",
-    "build/sod_eco2/src/rtl/mixture_path.v",
-    "build/sod_eco2/src/rtl/line_write_queue.v",
-    "build/sod_eco2/src/rtl/line_buffer.v",
-    "build/sod_eco2/src/rtl/edge_compare.v",
-    "build/sod_eco2/src/rtl/class_output.v",
-    "build/sod_eco2/src/rtl/tile_stats.v",
-    "build/sod_eco2/src/rtl/skid_buffer.v",
-    "build/sod_eco2/src/rtl/stream_output.v",
-    "build/sod_eco2/src/rtl/ahb_slave.v",
-    "build/sod_eco2/src/rtl/settings_sync.v",
-    "build/sod_eco2/src/rtl/sod_top.v"
+    "build/sod_hd/src/rtl/sync_2ff.v",
+    "build/sod_hd/src/rtl/reset_select.v",
+    "build/sod_hd/src/rtl/clock_gate.v",
+    "build/sod_hd/src/rtl/sram_128x64.v",
+    "build/sod_hd/src/rtl/stream_input.v",
+    "build/sod_hd/src/rtl/frame_control.v",
+    "build/sod_hd/src/rtl/mog_update.v",
+    "build/sod_hd/src/rtl/persistence.v",
+    "build/sod_hd/src/rtl/mixture_path.v",
+    "build/sod_hd/src/rtl/line_write_queue.v",
+    "build/sod_hd/src/rtl/line_buffer.v",
+    "build/sod_hd/src/rtl/edge_compare.v",
+    "build/sod_hd/src/rtl/class_output.v",
+    "build/sod_hd/src/rtl/tile_stats.v",
+    "build/sod_hd/src/rtl/skid_buffer.v",
+    "build/sod_hd/src/rtl/stream_output.v",
+    "build/sod_hd/src/rtl/ahb_slave.v",
+    "build/sod_hd/src/rtl/settings_sync.v",
+    "build/sod_hd/src/rtl/sod_top.v"
   ],
   "inc": [],
   "clocks": [
@@ -49,14 +49,14 @@
   "bench": {
     "top": "sod_tb",
     "files": [
-      "build/sod_eco2/src/tb/sod_tb_source.sv",
-      "build/sod_eco2/src/tb/sod_tb_sink.sv",
-      "build/sod_eco2/src/tb/sod_tb_ahb.sv",
-      "build/sod_eco2/src/tb/sod_tb.sv"
+      "build/sod_hd/src/tb/sod_tb_source.sv",
+      "build/sod_hd/src/tb/sod_tb_sink.sv",
+      "build/sod_hd/src/tb/sod_tb_ahb.sv",
+      "build/sod_hd/src/tb/sod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/sod_eco2/src/tests/cases"
+      "build/sod_hd/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ps/1ps",
@@ -76,9 +76,9 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/sod_eco2/src/model/sod_model.py",
+  "model": "build/sod_hd/src/model/sod_model.py",
   "macros": [
-    "fakeram_256x64"
+    "fakeram7_128x64"
   ],
   "platform": "asap7",
   "flow": {
diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -43,7 +43,7 @@
     localparam [9:0] ADDR_PERSISTENCE = 10'h00C;
     localparam [9:0] ADDR_EDGE        = 10'h00D;
 
-    localparam [31:0] BLOCK_ID        = 32'h50D0_0003;
+    localparam [31:0] BLOCK_ID        = 32'h50D1_0003;
 
     // ------------------------------------------------------------------------
     // Address phase
@@ -97,7 +97,7 @@
     wire [3:0]  wdata_st_shift = ahb_hwdata[11:8];
 
     wire [11:0] clamped_width    = (wdata_width < 12'd8)     ? 12'd8    :
-                                   (wdata_width > 12'd3840)  ? 12'd3840 :
+                                   (wdata_width > 12'd1920)  ? 12'd1920 :
                                                                wdata_width;
     wire [11:0] clamped_height   = (wdata_height < 12'd2)    ? 12'd2    :
                                                                wdata_height;
@@ -165,8 +165,8 @@
 
     always @(posedge staged_clk) begin
         if (rst) begin
-            width_q                <= 12'd3840;
-            height_q               <= 12'd2160;
+            width_q                <= 12'd1920;
+            height_q               <= 12'd1080;
             lt_shift_q             <= 4'd8;
             st_shift_q             <= 4'd3;
             lt_match_q             <= 8'd100;
diff -ruN a/rtl/line_buffer.v b/rtl/line_buffer.v
--- a/rtl/line_buffer.v
+++ b/rtl/line_buffer.v
@@ -223,17 +223,17 @@
 
     reg  [4:0]  store0_enable;
     reg         store0_write;
-    reg  [7:0]  store0_address;
+    reg  [6:0]  store0_address;
     reg  [53:0] store0_data;
 
     reg  [4:0]  store1_enable;
     reg         store1_write;
-    reg  [7:0]  store1_address;
+    reg  [6:0]  store1_address;
     reg  [53:0] store1_data;
 
-    wire [4:0]  read_bank   = 5'd1 << word_next[10:8];
-    wire [4:0]  queue0_bank = 5'd1 << queue0_word[10:8];
-    wire [4:0]  queue1_bank = 5'd1 << queue1_word[10:8];
+    wire [4:0]  read_bank   = 5'd1 << word_next[9:7];
+    wire [4:0]  queue0_bank = 5'd1 << queue0_word[9:7];
+    wire [4:0]  queue1_bank = 5'd1 << queue1_word[9:7];
 
     always @(posedge pipe_clk) begin
         if (rst) begin
@@ -251,10 +251,10 @@
         read_odd_e10   <= slot_odd;
         read_bank_e10  <= read_bank;
         store0_write   <= ~read_next;
-        store0_address <= read_next ? word_next[7:0] : queue0_word[7:0];
+        store0_address <= read_next ? word_next[6:0] : queue0_word[6:0];
         store0_data    <= queue0_data;
         store1_write   <= ~read_next;
-        store1_address <= read_next ? word_next[7:0] : queue1_word[7:0];
+        store1_address <= read_next ? word_next[6:0] : queue1_word[6:0];
         store1_data    <= queue1_data;
     end
 
@@ -278,7 +278,7 @@
     wire [63:0] store1_rdata3;
     wire [63:0] store1_rdata4;
 
-    sram_256x64 u_store0_bank0 (
+    sram_128x64 u_store0_bank0 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store0_ce[0]),
@@ -288,7 +288,7 @@
         .rdata       (store0_rdata0)
     );
 
-    sram_256x64 u_store0_bank1 (
+    sram_128x64 u_store0_bank1 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store0_ce[1]),
@@ -298,7 +298,7 @@
         .rdata       (store0_rdata1)
     );
 
-    sram_256x64 u_store0_bank2 (
+    sram_128x64 u_store0_bank2 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store0_ce[2]),
@@ -308,7 +308,7 @@
         .rdata       (store0_rdata2)
     );
 
-    sram_256x64 u_store0_bank3 (
+    sram_128x64 u_store0_bank3 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store0_ce[3]),
@@ -318,7 +318,7 @@
         .rdata       (store0_rdata3)
     );
 
-    sram_256x64 u_store0_bank4 (
+    sram_128x64 u_store0_bank4 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store0_ce[4]),
@@ -328,7 +328,7 @@
         .rdata       (store0_rdata4)
     );
 
-    sram_256x64 u_store1_bank0 (
+    sram_128x64 u_store1_bank0 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store1_ce[0]),
@@ -338,7 +338,7 @@
         .rdata       (store1_rdata0)
     );
 
-    sram_256x64 u_store1_bank1 (
+    sram_128x64 u_store1_bank1 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store1_ce[1]),
@@ -348,7 +348,7 @@
         .rdata       (store1_rdata1)
     );
 
-    sram_256x64 u_store1_bank2 (
+    sram_128x64 u_store1_bank2 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store1_ce[2]),
@@ -358,7 +358,7 @@
         .rdata       (store1_rdata2)
     );
 
-    sram_256x64 u_store1_bank3 (
+    sram_128x64 u_store1_bank3 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store1_ce[3]),
@@ -368,7 +368,7 @@
         .rdata       (store1_rdata3)
     );
 
-    sram_256x64 u_store1_bank4 (
+    sram_128x64 u_store1_bank4 (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (store1_ce[4]),
diff -ruN a/rtl/sram_128x64.v b/rtl/sram_128x64.v
--- a/rtl/sram_128x64.v
+++ b/rtl/sram_128x64.v
@@ -0,0 +1,36 @@
+// ============================================================================
+// sram_128x64.v            Wrapper of the 128x64 single-port macro
+// ============================================================================
+
+module sram_128x64 (
+    input  wire        clk,
+    input  wire        test_enable,
+    input  wire        ce,
+    input  wire        we,
+    input  wire [6:0]  addr,
+    input  wire [63:0] wdata,
+    output wire [63:0] rdata
+);
+
+    wire macro_clk;
+
+    // Clocked only on an access, the macro holds rd_out on the edges where
+    // the ungated model drives it unknown. The design registers rd_out only
+    // in the cycle after a read, so no register sees the difference.
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
+    fakeram7_128x64 u_macro (
+        .clk     (macro_clk),
+        .ce_in   (ce),
+        .we_in   (we),
+        .addr_in (addr),
+        .wd_in   (wdata),
+        .rd_out  (rdata)
+    );
+
+endmodule
diff -ruN a/rtl/sram_256x64.v b/rtl/sram_256x64.v
--- a/rtl/sram_256x64.v
+++ b/rtl/sram_256x64.v
@@ -1,36 +0,0 @@
-// ============================================================================
-// sram_256x64.v            Wrapper of the 256x64 single-port macro
-// ============================================================================
-
-module sram_256x64 (
-    input  wire        clk,
-    input  wire        test_enable,
-    input  wire        ce,
-    input  wire        we,
-    input  wire [7:0]  addr,
-    input  wire [63:0] wdata,
-    output wire [63:0] rdata
-);
-
-    wire macro_clk;
-
-    // Clocked only on an access, the macro holds rd_out on the edges where
-    // the ungated model drives it unknown. The design registers rd_out only
-    // in the cycle after a read, so no register sees the difference.
-    clock_gate u_clock_gate (
-        .clk         (clk),
-        .enable      (ce),
-        .test_enable (test_enable),
-        .gated_clk   (macro_clk)
-    );
-
-    fakeram_256x64 u_macro (
-        .clk     (macro_clk),
-        .ce_in   (ce),
-        .we_in   (we),
-        .addr_in (addr),
-        .wd_in   (wdata),
-        .rd_out  (rdata)
-    );
-
-endmodule
diff -ruN a/rtl/tile_stats.v b/rtl/tile_stats.v
--- a/rtl/tile_stats.v
+++ b/rtl/tile_stats.v
@@ -204,7 +204,7 @@
 
     reg         ram_enable;
     reg         ram_write;
-    reg  [7:0]  ram_address;
+    reg  [6:0]  ram_address;
     reg  [57:0] ram_data;
 
     wire [63:0] ram_rdata;
@@ -232,11 +232,11 @@
 
     always @(posedge pipe_clk) begin
         ram_write   <= ~token;
-        ram_address <= token ? (token_readout ? readout_tile : tile) : merge_tile;
+        ram_address <= token ? (token_readout ? readout_tile[6:0] : tile[6:0]) : merge_tile[6:0];
         ram_data    <= merged;
     end
 
-    sram_256x64 u_tile_ram (
+    sram_128x64 u_tile_ram (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (ram_enable & ~stall),
diff -ruN a/tb/models/fakeram7_128x64.v b/tb/models/fakeram7_128x64.v
--- a/tb/models/fakeram7_128x64.v
+++ b/tb/models/fakeram7_128x64.v
@@ -0,0 +1,31 @@
+// ============================================================================
+// fakeram7_128x64.v        Behavioural 128x64 single-port RAM
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module fakeram7_128x64 (
+    input  wire        clk,
+    input  wire        ce_in,
+    input  wire        we_in,
+    input  wire [6:0]  addr_in,
+    input  wire [63:0] wd_in,
+    output reg  [63:0] rd_out
+);
+
+    reg [63:0] memory [0:127];
+
+    // Read data is only valid in the cycle after a read. A write or an idle
+    // cycle leaves it unknown, so that nothing downstream can rely on it.
+    always @(posedge clk) begin
+        if (ce_in && we_in) begin
+            memory[addr_in] <= wd_in;
+            rd_out <= {64{1'bx}};
+        end else if (ce_in) begin
+            rd_out <= memory[addr_in];
+        end else begin
+            rd_out <= {64{1'bx}};
+        end
+    end
+
+endmodule
diff -ruN a/tb/models/fakeram_256x64.v b/tb/models/fakeram_256x64.v
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -1,31 +0,0 @@
-// ============================================================================
-// fakeram_256x64.v         Behavioural single-port RAM for local runs
-// ============================================================================
-
-`timescale 1ns/1ps
-
-module fakeram_256x64 (
-    input  wire        clk,
-    input  wire        ce_in,
-    input  wire        we_in,
-    input  wire [7:0]  addr_in,
-    input  wire [63:0] wd_in,
-    output reg  [63:0] rd_out
-);
-
-    reg [63:0] memory [0:255];
-
-    // Read data is only valid in the cycle after a read. A write or an idle
-    // cycle leaves it unknown, so that nothing downstream can rely on it.
-    always @(posedge clk) begin
-        if (ce_in && we_in) begin
-            memory[addr_in] <= wd_in;
-            rd_out <= {64{1'bx}};
-        end else if (ce_in) begin
-            rd_out <= memory[addr_in];
-        end else begin
-            rd_out <= {64{1'bx}};
-        end
-    end
-
-endmodule
diff -ruN a/tb/sod_tb.sv b/tb/sod_tb.sv
--- a/tb/sod_tb.sv
+++ b/tb/sod_tb.sv
@@ -297,7 +297,7 @@
 
     // The revision's cases lie in its patched copy, and the bench runs from
     // the project root, so the path must name the copy.
-    string case_root = "build/sod_eco2/src/tests/cases/";
+    string case_root = "build/sod_hd/src/tests/cases/";
 
     task automatic load_case(input string name);
         string folder;
