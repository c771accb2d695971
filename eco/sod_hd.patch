diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-28 02:19:56.732723762 +0000
+++ b/design.json	2026-12-28 02:19:56.772962369 +0000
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
--- a/rtl/ahb_slave.v	2026-12-28 02:19:56.736010871 +0000
+++ b/rtl/ahb_slave.v	2026-12-28 02:19:56.773447673 +0000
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
--- a/rtl/line_buffer.v	2026-12-28 02:19:56.722064712 +0000
+++ b/rtl/line_buffer.v	2026-12-28 02:19:56.773721025 +0000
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
--- a/rtl/sram_128x64.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_128x64.v	2026-12-28 02:19:56.774007125 +0000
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
--- a/rtl/sram_256x64.v	2026-12-28 02:19:56.723325554 +0000
+++ b/rtl/sram_256x64.v	1970-01-01 00:00:00.000000000 +0000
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
--- a/rtl/tile_stats.v	2026-12-28 02:19:56.723870153 +0000
+++ b/rtl/tile_stats.v	2026-12-28 02:19:56.774374324 +0000
@@ -206,10 +206,10 @@
 
     reg         ram_enable;
     reg         ram_write;
-    reg  [7:0]  ram_address;
+    reg  [6:0]  ram_address;
     reg  [57:0] ram_data;
     reg         write_held;
-    reg  [7:0]  held_tile;
+    reg  [6:0]  held_tile;
 
     wire [63:0] ram_rdata;
 
@@ -240,13 +240,13 @@
     // A held write keeps its data in ram_data and its entry in held_tile.
     always @(posedge pipe_clk) begin
         ram_write   <= ~token;
-        ram_address <= token ? (token_readout ? readout_tile : tile) : (write_held ? held_tile : merge_tile);
-        held_tile   <= merge_tile;
+        ram_address <= token ? (token_readout ? readout_tile[6:0] : tile[6:0]) : (write_held ? held_tile : merge_tile[6:0]);
+        held_tile   <= merge_tile[6:0];
         if (~write_held)
             ram_data <= merged;
     end
 
-    sram_256x64 u_tile_ram (
+    sram_128x64 u_tile_ram (
         .clk         (clk),
         .test_enable (scan_en),
         .ce          (ram_enable & ~stall),
diff -ruN a/tb/models/fakeram7_128x64.v b/tb/models/fakeram7_128x64.v
--- a/tb/models/fakeram7_128x64.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/fakeram7_128x64.v	2026-12-28 02:19:56.774609455 +0000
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
--- a/tb/models/fakeram_256x64.v	2026-12-28 02:19:56.684647928 +0000
+++ b/tb/models/fakeram_256x64.v	1970-01-01 00:00:00.000000000 +0000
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
--- a/tb/sod_tb.sv	2026-12-28 02:19:56.737614221 +0000
+++ b/tb/sod_tb.sv	2026-12-28 02:19:56.775062126 +0000
@@ -27,7 +27,10 @@
     localparam logic [11:0] PERSISTENCE = 12'h030;
     localparam logic [11:0] EDGE        = 12'h034;
 
-    localparam logic [31:0] BLOCK_ID    = 32'h50D0_0003;
+    localparam logic [31:0] BLOCK_ID    = 32'h50D1_0003;
+
+    localparam int          LINE_LIMIT     = 1920;
+    localparam logic [31:0] GEOMETRY_RESET = {16'd1080, 16'd1920};
 
     // ========================================================================
     // Clocks, resets and the design
@@ -297,7 +300,7 @@
 
     // The revision's cases lie in its patched copy, and the bench runs from
     // the project root, so the path must name the copy.
-    string case_root = "build/sod_eco2/src/tests/cases/";
+    string case_root = "build/sod_hd/src/tests/cases/";
 
     task automatic load_case(input string name);
         string folder;
@@ -327,7 +330,7 @@
             frame_flags[r] = int'(frame_words[r * 14 + 1]);
             for (int k = 0; k < 6; k++)
                 frame_regs[r][k] = frame_words[r * 14 + 2 + k];
-            frame_width[r] = clamp(int'(frame_regs[r][0][11:0]), 8, 3840);
+            frame_width[r] = clamp(int'(frame_regs[r][0][11:0]), 8, LINE_LIMIT);
             frame_height[r] = clamp(int'(frame_regs[r][0][27:16]), 2, 4095);
             for (int s = 0; s < 3; s++) begin
                 expected_offset[s][r] = int'(frame_words[r * 14 + 8 + 2 * s]);
@@ -1028,8 +1031,27 @@
         tile_sink.long_permille = 0;
     endtask
 
+    // The first half of the full-width case enters with quiet inputs and
+    // the second half with bubbles on both inputs and short line gaps, in
+    // whichever run plays it.
+    task automatic full_width_patterns(input int r);
+        quiet_inputs();
+        if (r >= frame_total / 2) begin
+            luma_source.line_gap_min = 1;
+            luma_source.line_gap_max = 3;
+            luma_source.bubble_percent = 10;
+            luma_source.bubble_max = 1;
+            state_source.bubble_percent = 10;
+            state_source.bubble_max = 1;
+        end
+    endtask
+
     task automatic apply_patterns(input int r, input int pass);
         int choice;
+        if (case_name == "full_width") begin
+            full_width_patterns(r);
+            return;
+        end
         case (test_name)
             "widths": begin
                 quiet_inputs();
@@ -1181,6 +1203,13 @@
         check_frame_count(released_frames);
     endtask
 
+    task automatic run_full_width();
+        latency_on = 1'b1;
+        feed(1);
+        drain();
+        check_frame_count(released_frames);
+    endtask
+
     task automatic run_bubbles();
         latency_on = 1'b1;
         feed(2);
@@ -1454,7 +1483,7 @@
                 if (error)
                     fail("test mode: a write in the first cycle after hresetn rose got ERROR");
                 expect_read(MATCH, 32'h0000_3355, "MATCH written as hresetn rose in test mode");
-                expect_read(GEOMETRY, 32'h0870_0F00, "GEOMETRY after an hclk reset in test mode");
+                expect_read(GEOMETRY, GEOMETRY_RESET, "GEOMETRY after an hclk reset in test mode");
                 expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after an hclk reset while the core is held");
                 expect_read(STATUS, 32'h1, "STATUS while the core is held in test mode");
                 ahb.release_lock();
@@ -1500,7 +1529,7 @@
             end
         join
         repeat (6) @(posedge hclk);
-        expect_read(GEOMETRY, 32'h0870_0F00, "GEOMETRY after hclk reset");
+        expect_read(GEOMETRY, GEOMETRY_RESET, "GEOMETRY after hclk reset");
         expect_read(MATCH, 32'h0000_6464, "MATCH after hclk reset");
         frames = whole_frames;
         wait_whole(frames + 2, "after the hclk reset");
@@ -1576,7 +1605,7 @@
     endfunction
 
     // Without a COMMIT after an hclk reset the core receives the default
-    // set, so every 64-pixel row ends early against a width of 3840.
+    // set, so every 64-pixel row ends early against a width of 1920.
     task automatic run_on_defaults();
         bit error;
         logic [31:0] value;
@@ -1850,8 +1879,10 @@
             fail($sformatf("%s at 0x%03h, hsize %0d, was not refused with ERROR", what, addr, size));
     endtask
 
-    int widths_tried [16] = '{0, 1, 7, 8, 9, 255, 256, 1023, 2048, 3000, 3585, 3712, 3839, 3840, 3841, 4095};
-    int heights_tried [16] = '{0, 1, 2, 3, 255, 256, 2160, 4095, 4094, 1, 17, 33, 1024, 2047, 3000, 4000};
+    int widths_tried [19] = '{0, 1, 7, 8, 9, 255, 256, 1023, 1919, 1920, 1921, 2048, 3000, 3585, 3712, 3839,
+                              3840, 3841, 4095};
+    int heights_tried [19] = '{0, 1, 2, 3, 255, 256, 2160, 4095, 1079, 1080, 1081, 4094, 1, 17, 33, 1024, 2047,
+                               3000, 4000};
 
     task automatic run_registers();
         bit error;
@@ -1860,8 +1891,8 @@
         int slot_read;
         logic [31:0] defaults [6];
         logic [31:0] ones [6];
-        defaults = '{32'h0870_0F00, 32'h0000_0308, 32'h0000_6464, 32'h0000_162D, 32'h0000_0478, 32'h0080_0080};
-        ones = '{32'h0FFF_0F00, 32'h0000_050A, 32'h0000_FFFF, 32'h0000_1F3F, 32'h0000_1FFF, 32'h07FF_07FF};
+        defaults = '{GEOMETRY_RESET, 32'h0000_0308, 32'h0000_6464, 32'h0000_162D, 32'h0000_0478, 32'h0080_0080};
+        ones = '{32'h0FFF_0780, 32'h0000_050A, 32'h0000_FFFF, 32'h0000_1F3F, 32'h0000_1FFF, 32'h07FF_07FF};
 
         repeat (200) @(posedge hclk);
         ahb.acquire();
@@ -1884,7 +1915,7 @@
         expect_write(GEOMETRY, 32'h0001_0007);
         expect_read(GEOMETRY, 32'h0002_0008, "GEOMETRY 7 x 1 clamps to 8 x 2");
         expect_write(GEOMETRY, 32'h0FFF_0F01);
-        expect_read(GEOMETRY, 32'h0FFF_0F00, "width 3841 clamps to 3840");
+        expect_read(GEOMETRY, 32'h0FFF_0780, "width 3841 clamps to 1920");
         expect_write(GEOMETRY, 32'h0003_0281);
         expect_read(GEOMETRY, 32'h0003_0281, "GEOMETRY 641 x 3");
         expect_write(RATES, 32'h0000_0000);
@@ -1903,13 +1934,13 @@
         expect_read(EDGE, 32'h0555_02AA, "EDGE");
 
         // clamping at and around every bound
-        for (int i = 0; i < 16; i++) begin
+        foreach (widths_tried[i]) begin
             int width;
             int height;
             width = widths_tried[i];
             height = heights_tried[i];
             expect_write(GEOMETRY, {4'h0, 12'(height), 4'h0, 12'(width)});
-            expect_read(GEOMETRY, {4'h0, 12'(clamp(height, 2, 4095)), 4'h0, 12'(clamp(width, 8, 3840))},
+            expect_read(GEOMETRY, {4'h0, 12'(clamp(height, 2, 4095)), 4'h0, 12'(clamp(width, 8, LINE_LIMIT))},
                         $sformatf("GEOMETRY written as %0d x %0d", width, height));
         end
         for (int lt_shift = 0; lt_shift < 16; lt_shift++) begin
@@ -2273,8 +2304,9 @@
 
     // Frames learnt with static_threshold 0, then marked at 100 and turned
     // off again, in three passes with the commits placed as in the commit
-    // run, each frame checked whole against the model. The ID tells this
-    // revision from 1.1 before firmware writes 0.
+    // run, each frame checked whole against the model. Firmware reads the
+    // ID before it writes 0, and on this part gates the write on the
+    // revision field alone.
     task automatic run_threshold();
         ahb.acquire();
         expect_read(ID, BLOCK_ID, "ID before static marking is turned off");
@@ -2329,6 +2361,7 @@
             "backpressure": case_name = "widths";
             "bubbles":      case_name = "widths";
             "widths":       case_name = "widths";
+            "full_width":   case_name = "full_width";
             "commit":       case_name = "commit";
             "framing":      case_name = "framing";
             "random":       case_name = "random";
@@ -2352,7 +2385,12 @@
             "sustained":    run_sustained();
             "backpressure": run_backpressure();
             "bubbles":      run_bubbles();
-            "widths":       run_widths();
+            "widths": begin
+                run_widths();
+                switch_case("full_width");
+                run_full_width();
+            end
+            "full_width":   run_full_width();
             "commit":       run_commit();
             "core_reset":   run_core_reset();
             "hclk_reset":   run_hclk_reset();
diff -ruN a/tb/sod_tb_sram_clock.sv b/tb/sod_tb_sram_clock.sv
--- a/tb/sod_tb_sram_clock.sv	2026-12-28 02:19:56.724253431 +0000
+++ b/tb/sod_tb_sram_clock.sv	2026-12-28 02:19:56.775734778 +0000
@@ -99,7 +99,7 @@
 
 endmodule
 
-bind fakeram_256x64 sod_tb_sram_clock u_sram_clock (
+bind fakeram7_128x64 sod_tb_sram_clock u_sram_clock (
     .clk   (clk),
     .ce_in (ce_in)
 );
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,51 +12,56 @@
 Each folder below holds the input beats of a run of frames, the settings of
 every frame and the output that the reference model (model/sod_model.py)
 expects for it. The files are written by tests/cases/generate.py from fixed
-seeds and are never edited by hand. The cases are listed in the following
-table.
-
-=========  ==================================================================
-Case       Frames
-=========  ==================================================================
-sustained  frames 1 and 2 at 3840x3 with the reset settings, back to back,
-           for throughput, latency and power activity
-widths     frames 1 to 9 at 640x4, 320x5, 641x3, 8x2, 16x17, 20x33, 33x18,
-           30x2 and 8x2160, with rates, levels and thresholds changed at
-           every frame, then frames 10 to 17 at 18x17, 18x20, 19x17, 19x20,
-           34x33, 34x32, 35x33 and 35x32 with every pixel static
-           (persistence 250, empty modes, static_threshold 1, decay 0),
-           then frames of five chains from a learnt luma 80, in which each
-           frame's state words are the model's output for the frame before:
-           the luma turns to 200 at 64x17 with the reset settings (frames 64
-           to 67, 130, 136, 141, 145, 187, 39 and 165) and at 64x54 at
-           lt_shift 10 and st_shift 5 (frames 194, 146 and 38), and it
-           takes 200 and 80 in turn at 64x17 with the reset settings, each
-           frame (frames 232, 233 and 61 to 63) and in pairs of frames
-           (frames 235, 236 and 52 to 54), and at 32x9 at lt_shift 10 in
-           runs of 16 frames (frames 33, 34 and 207 to 209); by the last
-           frames of each chain every position holds the change or both
-           values as background
-commit     320x6, 641x5 and 320x6, with thresholds, rates and width changed
-           at every frame
-framing    21 frames numbered 250 to 255, 0 to 5 and 8 to 40: first
-           seven 64x4 frames (a good frame, a luma row 1 that ends two
-           pixels early, a good frame, a luma row 2 without tlast, a good
-           frame, frame 255 missing from the state stream, a good frame),
-           then 64x4 frames with an early state tlast and a state row
-           without its last tlast, and 48x5 frames whose state row ends
-           early in the last row, each followed by a good frame
-resets     twelve good 64x4 frames with one set of settings, for cutting by
-           core resets at random points
-random     six frames of random size (W 8 to 200, H 2 to 40) numbered 253 to
-           2, with random settings in range and random state words
-occlusion  ten 32x3 frames: a static object that pixels matching no mode of
-           either mixture cover in frames 2 to 4 and leave in frame 5, with
-           occlusion_hold clear, then the same scene in frames 6 to 10 with
-           it set
-threshold  seven 32x4 frames numbered 20 to 26 of a still object, a moving
-           region and background, with static_threshold 0 in frames 20 to
-           22, 100 in frames 23 to 25 and 0 again in frame 26
-=========  ==================================================================
+seeds when the level's copy of the sources is made, and are never edited by
+hand. The generator gives the model the part of this level, with lines of at
+most 1,920 pixels and the ID 0x50D1_0003, so a GEOMETRY width above 1,920
+runs at 1,920 as in the block. The cases are listed in the following table.
+
+==========  ==================================================================
+Case        Frames
+==========  ==================================================================
+sustained   frames 1 and 2 at 1920x3 with the reset settings, back to back,
+            for throughput, latency and power activity
+widths      frames 1 to 9 at 640x4, 320x5, 641x3, 8x2, 16x17, 20x33, 33x18,
+            30x2 and 8x2160, with rates, levels and thresholds changed at
+            every frame, then frames 10 to 17 at 18x17, 18x20, 19x17, 19x20,
+            34x33, 34x32, 35x33 and 35x32 with every pixel static
+            (persistence 250, empty modes, static_threshold 1, decay 0),
+            then frames of five chains from a learnt luma 80, in which each
+            frame's state words are the model's output for the frame before:
+            the luma turns to 200 at 64x17 with the reset settings (frames 64
+            to 67, 130, 136, 141, 145, 187, 39 and 165) and at 64x54 at
+            lt_shift 10 and st_shift 5 (frames 194, 146 and 38), and it
+            takes 200 and 80 in turn at 64x17 with the reset settings, each
+            frame (frames 232, 233 and 61 to 63) and in pairs of frames
+            (frames 235, 236 and 52 to 54), and at 32x9 at lt_shift 10 in
+            runs of 16 frames (frames 33, 34 and 207 to 209); by the last
+            frames of each chain every position holds the change or both
+            values as background
+commit      320x6, 641x5 and 320x6, with thresholds, rates and width changed
+            at every frame
+framing     21 frames numbered 250 to 255, 0 to 5 and 8 to 40: first
+            seven 64x4 frames (a good frame, a luma row 1 that ends two
+            pixels early, a good frame, a luma row 2 without tlast, a good
+            frame, frame 255 missing from the state stream, a good frame),
+            then 64x4 frames with an early state tlast and a state row
+            without its last tlast, and 48x5 frames whose state row ends
+            early in the last row, each followed by a good frame
+resets      twelve good 64x4 frames with one set of settings, for cutting by
+            core resets at random points
+random      six frames of random size (W 8 to 200, H 2 to 40) numbered 253 to
+            2, with random settings in range and random state words
+occlusion   ten 32x3 frames: a static object that pixels matching no mode of
+            either mixture cover in frames 2 to 4 and leave in frame 5, with
+            occlusion_hold clear, then the same scene in frames 6 to 10 with
+            it set
+threshold   seven 32x4 frames numbered 20 to 26 of a still object, a moving
+            region and background, with static_threshold 0 in frames 20 to
+            22, 100 in frames 23 to 25 and 0 again in frame 26
+full_width  frames 101 to 106 at 1920x17, 1919x3, 1918x3, a GEOMETRY width
+            of 3840 with 3 lines, which runs at 1920x3, then 1919x3 and
+            1918x3 again, with the reset settings
+==========  ==================================================================
 
 The state words are built around a scene of luma bands, steps, gradients and
 texture with rectangular objects. Their modes are placed near and far from the
@@ -86,6 +91,19 @@
 In the framing case frame 255 meets state frame 0, so the frame-number
 compare must be taken modulo 256 for the luma stream to be found behind.
 
+The full_width case holds the line stores at their limit. Each line store
+keeps 640 words of three pixels in five banks of 128 words, so a line
+crosses bank boundaries at pixels 384, 768, 1,152 and 1,536, and the last
+word of a line of 1,920, 1,919 and 1,918 pixels holds three, two and one
+pixels. Every line covers 120 tiles, and the 17-line frame fills the 120th
+tile with 16 lines and starts a second tile row. In one line of each frame a
+run of six pixels is centred on each bank boundary and another ends the line.
+Their counts are saturated, so the run stays static and its end pixels are
+static boundaries, whose tile sums take both sides of the boundary. The
+generator checks that these pixels are static boundaries. The widths run of
+the testbench plays this case after the widths case, its first three frames
+with quiet inputs and the last three with bubbles and short line gaps.
+
 2. Files
 ========
 
@@ -157,7 +175,7 @@
 
 The cases are regenerated by ``python3 tests/cases/generate.py``, which needs
 only the Python 3 standard library. The option ``--check`` regenerates into a
-temporary folder and fails when a committed file differs. The option
+temporary folder and fails when a file in place differs. The option
 ``--lt-modes 2`` makes the cases for two long-term modes, and ``--out DIR``
 writes them elsewhere.
 
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py	2026-12-28 02:19:56.740011065 +0000
+++ b/tests/cases/generate.py	2026-12-28 02:19:56.776495708 +0000
@@ -28,6 +28,9 @@
 LT_FIELD_MAX = (1 << 12) - 1
 ST_FIELD_MAX = (1 << 10) - 1
 
+# Line limit and ID of the 1,920-pixel derivative
+PART = sm.Part(line_limit=1920, block_id=0x50D1_0003)
+
 
 # ----------------------------------------------------------------------------
 # Scene
@@ -528,7 +531,7 @@
 
 def case_sustained(lt_modes):
     case = Case("sustained", lt_modes, 101)
-    settings = sm.make_settings(3840, 3)
+    settings = PART.settings(1920, 3)
     case.add(1, settings)
     case.add(2, settings)
     return case
@@ -575,7 +578,7 @@
         {"lt_shift": 9, "st_shift": 4, "decay": 1, "bg_edge_threshold": 90},
     ]
     for number, ((width, height), variant) in enumerate(zip(sizes, variants), 1):
-        case.add(number, sm.make_settings(width, height, **variant))
+        case.add(number, PART.settings(width, height, **variant))
 
     # Widths 16n+3 at full rate, and 16n+2 with a pause after pixel 16n, put
     # two tile-column ends of a class row three cycles apart. Heights 16n+1
@@ -584,31 +587,31 @@
     static_sizes = [(18, 17), (18, 20), (19, 17), (19, 20), (34, 33),
                     (34, 32), (35, 33), (35, 32)]
     for number, (width, height) in enumerate(static_sizes, len(sizes) + 1):
-        case.add_static(number, sm.make_settings(width, height,
-                                                 static_threshold=1, decay=0))
+        case.add_static(number, PART.settings(width, height,
+                                              static_threshold=1, decay=0))
     return case
 
 
 def case_commit(lt_modes):
     case = Case("commit", lt_modes, 303)
-    case.add(1, sm.make_settings(320, 6, lt_shift=5, st_shift=2,
-                                 static_threshold=100,
-                                 frame_edge_threshold=100,
-                                 bg_edge_threshold=150))
-    case.add(2, sm.make_settings(641, 5, lt_shift=9, st_shift=4,
-                                 static_threshold=140, decay=8,
-                                 frame_edge_threshold=220,
-                                 bg_edge_threshold=60))
-    case.add(3, sm.make_settings(320, 6, lt_shift=6, st_shift=3, lt_match=160,
-                                 st_match=64, static_threshold=110, decay=2,
-                                 frame_edge_threshold=80,
-                                 bg_edge_threshold=200))
+    case.add(1, PART.settings(320, 6, lt_shift=5, st_shift=2,
+                              static_threshold=100,
+                              frame_edge_threshold=100,
+                              bg_edge_threshold=150))
+    case.add(2, PART.settings(641, 5, lt_shift=9, st_shift=4,
+                              static_threshold=140, decay=8,
+                              frame_edge_threshold=220,
+                              bg_edge_threshold=60))
+    case.add(3, PART.settings(320, 6, lt_shift=6, st_shift=3, lt_match=160,
+                              st_match=64, static_threshold=110, decay=2,
+                              frame_edge_threshold=80,
+                              bg_edge_threshold=200))
     return case
 
 
 def case_framing(lt_modes):
     case = Case("framing", lt_modes, 404)
-    settings = sm.make_settings(64, 4, static_threshold=100)
+    settings = PART.settings(64, 4, static_threshold=100)
 
     # Frame 255 meets state frame 0, which is ahead only modulo 256.
     case.add(250, settings)
@@ -625,9 +628,9 @@
     case.add(1, settings, state_early_row=1)
     case.add(2, settings)
     case.add(3, settings, state_missing_row=3)
-    other = sm.make_settings(48, 5, lt_shift=5, st_shift=2,
-                             static_threshold=60, decay=9,
-                             frame_edge_threshold=40, bg_edge_threshold=400)
+    other = PART.settings(48, 5, lt_shift=5, st_shift=2,
+                          static_threshold=60, decay=9,
+                          frame_edge_threshold=40, bg_edge_threshold=400)
     case.add(4, other)
 
     # A state row that ends early in the last row leaves the luma stream two
@@ -648,7 +651,7 @@
 
 def case_resets(lt_modes):
     case = Case("resets", lt_modes, 505)
-    settings = sm.make_settings(64, 4, static_threshold=90)
+    settings = PART.settings(64, 4, static_threshold=90)
     for number in range(1, 13):
         case.add(number, settings, wild=0.05 * (number % 3))
     return case
@@ -658,7 +661,7 @@
     case = Case("random", lt_modes, 606)
     rng = random.Random(6060)
     for index in range(6):
-        settings = sm.make_settings(
+        settings = PART.settings(
             rng.randint(8, 200), rng.randint(2, 40),
             lt_shift=rng.randint(4, 10), st_shift=rng.randint(1, 5),
             lt_match=rng.randint(0, 255), st_match=rng.randint(0, 255),
@@ -687,9 +690,9 @@
 
 
 def occlusion_settings(hold):
-    return sm.make_settings(OCCLUSION_WIDTH, OCCLUSION_HEIGHT, lt_match=50,
-                            st_match=50, static_threshold=100, decay=4,
-                            occlusion_hold=hold)
+    return PART.settings(OCCLUSION_WIDTH, OCCLUSION_HEIGHT, lt_match=50,
+                         st_match=50, static_threshold=100, decay=4,
+                         occlusion_hold=hold)
 
 
 def occlusion_pixels():
@@ -870,8 +873,8 @@
 
 
 def threshold_settings(threshold):
-    return sm.make_settings(THRESHOLD_WIDTH, THRESHOLD_HEIGHT, lt_match=50,
-                            st_match=50, static_threshold=threshold, decay=4)
+    return PART.settings(THRESHOLD_WIDTH, THRESHOLD_HEIGHT, lt_match=50,
+                         st_match=50, static_threshold=threshold, decay=4)
 
 
 def threshold_pixels():
@@ -978,8 +981,75 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Full-width lines
+# ----------------------------------------------------------------------------
+
+BANK_STARTS = (384, 768, 1152, 1536)
+TILE_COLUMNS = 120
+MARK_PIXELS = 6
+
+# Frame number, GEOMETRY width and height. The width written as 3840 runs at
+# the line limit.
+FULL_FRAMES = ((101, 1920, 17), (102, 1919, 3), (103, 1918, 3),
+               (104, 3840, 3), (105, 1919, 3), (106, 1918, 3))
+
+
+def mark_lefts(width):
+    return ([start - MARK_PIXELS // 2 for start in BANK_STARTS]
+            + [width - MARK_PIXELS])
+
+
+# A saturated count keeps a marked run static, so the pixels at its ends are
+# static boundaries whose windows and tile sums take both sides of a bank
+# boundary, or the end of the line.
+def mark_row(rng, lumas, words, width, row):
+    for left in mark_lefts(width):
+        offset = rng.choice([-1, 1]) * rng.randint(60, 100)
+        for x in range(left, left + MARK_PIXELS):
+            p = row * width + x
+            level = lumas[p] + offset
+            if level < 0 or level > 255:
+                level = lumas[p] - offset
+            lumas[p] = clip(level)
+            words[p] |= 0xFF << sm.PERSISTENCE_LSB
+
+
+def case_full_width(lt_modes):
+    # Lines at the line limit and one and two pixels short of it, whose last
+    # words hold three, two and one pixels. Each line crosses every bank
+    # boundary, and the 17-line frame fills the 120th tile and starts a
+    # second tile row.
+    case = Case("full_width", lt_modes, 909)
+    rng = case.rng
+    for number, written, height in FULL_FRAMES:
+        settings = PART.settings(written, height)
+        width = settings.width
+        if width > PART.line_limit or (width + 15) // 16 != TILE_COLUMNS:
+            raise SystemExit("full_width: frame %d is %d wide"
+                             % (number, width))
+        lumas, words = make_frame(rng, number, settings, case.lt_shape)
+        row = rng.randint(1, height - 2)
+        mark_row(rng, lumas, words, width, row)
+        case.add_beats(number, settings, lumas, words)
+
+        result = sm.run_frame(number, list(zip(lumas, words)), settings,
+                              case.lt_shape, True)
+        codes = [beat.data & 7 for beat in
+                 result.class_out[row * width:(row + 1) * width]]
+        ends = [start + side for start in BANK_STARTS for side in (-1, 0)]
+        for x in ends + [width - 1]:
+            if codes[x] != sm.STATIC | 4:
+                raise SystemExit("full_width: pixel (%d, %d) of frame %d is "
+                                 "no static boundary" % (x, row, number))
+    if {settings.width % 3 for _, settings, _ in case.frames} != {0, 1, 2}:
+        raise SystemExit("full_width: the last words do not hold 1, 2 and 3 "
+                         "pixels")
+    return case
+
+
 CASES = [case_sustained, case_widths, case_commit, case_framing, case_resets,
-         case_random, case_occlusion, case_threshold]
+         case_random, case_occlusion, case_threshold, case_full_width]
 
 
 # ----------------------------------------------------------------------------
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py	2026-12-28 02:19:56.744329706 +0000
+++ b/tests/model/test_model.py	2026-12-28 02:19:56.777123674 +0000
@@ -388,6 +388,28 @@
 check("missing tlast next", (results[1].number, results[1].whole), (2, True))
 
 # ----------------------------------------------------------------------------
+# Part with 1,920-pixel line stores
+# ----------------------------------------------------------------------------
+
+check("1.0 part", (sm.Part().line_limit, sm.Part().block_id),
+      (3840, 0x50D0_0001))
+check("1.0 width limit", sm.Part().settings(3841, 2).width, 3840)
+hd = sm.Part(line_limit=1920, block_id=0x50D1_0003)
+check("hd fields", (hd.variant, hd.revision), (0x50D1, 3))
+check("hd widths",
+      [hd.settings(width, 2).width
+       for width in (7, 1918, 1919, 1920, 1921, 3840, 4095)],
+      [8, 1918, 1919, 1920, 1920, 1920, 1920])
+check("hd register as written", hd.settings(3840, 3).geometry, 0x0003_0F00)
+
+# A frame written 3840 wide runs in lines of 1920
+pairs = [(50 if x < 1000 else 200, 0) for x in range(2 * 1920)]
+frame = sm.run_frame(4, pairs, hd.settings(3840, 2), LT, True)
+check("hd line ends",
+      [p for p, beat in enumerate(frame.state_out) if beat.last], [1919, 3839])
+check("hd tiles", len(frame.tile_out), 120)
+
+# ----------------------------------------------------------------------------
 # Result
 # ----------------------------------------------------------------------------
 
