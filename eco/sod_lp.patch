Low-power implementation of revision 1.1 (level sod_lp): a clock gate on
each SRAM macro and on register groups that seldom load, and the bench
copy's SRAM clock monitor. Applied to a copy of revision 1.1's patched
sources.

diff --git a/rtl/ahb_slave.v b/rtl/ahb_slave.v
index d88092f..e06915f 100644
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -5,6 +5,7 @@
 module ahb_slave (
     input  wire        hclk,
     input  wire        rst,
+    input  wire        scan_en,
 
     input  wire        ahb_hsel,
     input  wire [11:0] ahb_haddr,
@@ -148,7 +149,21 @@ module ahb_slave (
     wire [2:0]  error_next       = error_cleared | (status_load ? status_errors : 3'b000);
     wire [15:0] frame_count_next = status_load ? status_frame_count : frame_count_q;
 
-    always @(posedge hclk) begin
+    // The staged clock also opens in reset. While hresetn is held every
+    // transfer is refused, so with the write strobes alone the defaults
+    // would never be clocked in.
+    wire write_settings = write_geometry | write_rates | write_match |
+                          write_background | write_persistence | write_edge;
+    wire staged_clk;
+
+    clock_gate u_staged_gate (
+        .clk         (hclk),
+        .enable      (write_settings | rst),
+        .test_enable (scan_en),
+        .gated_clk   (staged_clk)
+    );
+
+    always @(posedge staged_clk) begin
         if (rst) begin
             width_q                <= 12'd3840;
             height_q               <= 12'd2160;
@@ -163,8 +178,6 @@ module ahb_slave (
             occlusion_hold_q       <= 1'b0;
             frame_edge_threshold_q <= 11'd128;
             bg_edge_threshold_q    <= 11'd128;
-            error_q                <= 3'b000;
-            frame_count_q          <= 16'd0;
         end else begin
             width_q                <= width_next;
             height_q               <= height_next;
@@ -179,8 +192,16 @@ module ahb_slave (
             occlusion_hold_q       <= occlusion_hold_next;
             frame_edge_threshold_q <= frame_edge_threshold_next;
             bg_edge_threshold_q    <= bg_edge_threshold_next;
-            error_q                <= error_next;
-            frame_count_q          <= frame_count_next;
+        end
+    end
+
+    always @(posedge hclk) begin
+        if (rst) begin
+            error_q       <= 3'b000;
+            frame_count_q <= 16'd0;
+        end else begin
+            error_q       <= error_next;
+            frame_count_q <= frame_count_next;
         end
     end
 
diff --git a/rtl/frame_control.v b/rtl/frame_control.v
index a198630..e5929a2 100644
--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -6,6 +6,7 @@ module frame_control (
     input  wire        clk,
     input  wire        rst,
     input  wire        stall,
+    input  wire        scan_en,
 
     input  wire        settings_load,
     input  wire [93:0] settings,
@@ -105,7 +106,17 @@ module frame_control (
             pending_valid <= 1'b0;
     end
 
-    always @(posedge clk) begin
+    // Pending set clock, open on a load or in reset
+    wire pending_clk;
+
+    clock_gate u_pending_gate (
+        .clk         (clk),
+        .enable      (settings_load | rst),
+        .test_enable (scan_en),
+        .gated_clk   (pending_clk)
+    );
+
+    always @(posedge pending_clk) begin
         if (settings_load)
             pending <= settings;
     end
@@ -121,7 +132,17 @@ module frame_control (
     wire [11:0] pending_width  = pending[11:0];
     wire [11:0] pending_height = pending[23:12];
 
-    always @(posedge clk) begin
+    // Active set clock, open on a load or in reset
+    wire active_clk;
+
+    clock_gate u_active_gate (
+        .clk         (clk),
+        .enable      (activate | rst),
+        .test_enable (scan_en),
+        .gated_clk   (active_clk)
+    );
+
+    always @(posedge active_clk) begin
         if (activate) begin
             active              <= pending;
             width_last_q        <= pending_width - 12'd1;
diff --git a/rtl/line_buffer.v b/rtl/line_buffer.v
index 48c1d59..38281d3 100644
--- a/rtl/line_buffer.v
+++ b/rtl/line_buffer.v
@@ -7,6 +7,7 @@ module line_buffer (
     input  wire        pipe_clk,
     input  wire        rst,
     input  wire        stall,
+    input  wire        scan_en,
 
     input  wire        join_valid,
     input  wire [11:0] join_x,
@@ -187,6 +188,7 @@ module line_buffer (
     line_write_queue u_queue0 (
         .clk       (pipe_clk),
         .rst       (rst),
+        .scan_en   (scan_en),
         .push      (word_done & ~mix_y[0]),
         .push_word (word_e11),
         .push_data (word_data),
@@ -199,6 +201,7 @@ module line_buffer (
     line_write_queue u_queue1 (
         .clk       (pipe_clk),
         .rst       (rst),
+        .scan_en   (scan_en),
         .push      (word_done & mix_y[0]),
         .push_word (word_e11),
         .push_data (word_data),
@@ -276,93 +279,103 @@ module line_buffer (
     wire [63:0] store1_rdata4;
 
     sram_256x64 u_store0_bank0 (
-        .clk   (clk),
-        .ce    (store0_ce[0]),
-        .we    (store0_write),
-        .addr  (store0_address),
-        .wdata (store0_wdata),
-        .rdata (store0_rdata0)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store0_ce[0]),
+        .we          (store0_write),
+        .addr        (store0_address),
+        .wdata       (store0_wdata),
+        .rdata       (store0_rdata0)
     );
 
     sram_256x64 u_store0_bank1 (
-        .clk   (clk),
-        .ce    (store0_ce[1]),
-        .we    (store0_write),
-        .addr  (store0_address),
-        .wdata (store0_wdata),
-        .rdata (store0_rdata1)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store0_ce[1]),
+        .we          (store0_write),
+        .addr        (store0_address),
+        .wdata       (store0_wdata),
+        .rdata       (store0_rdata1)
     );
 
     sram_256x64 u_store0_bank2 (
-        .clk   (clk),
-        .ce    (store0_ce[2]),
-        .we    (store0_write),
-        .addr  (store0_address),
-        .wdata (store0_wdata),
-        .rdata (store0_rdata2)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store0_ce[2]),
+        .we          (store0_write),
+        .addr        (store0_address),
+        .wdata       (store0_wdata),
+        .rdata       (store0_rdata2)
     );
 
     sram_256x64 u_store0_bank3 (
-        .clk   (clk),
-        .ce    (store0_ce[3]),
-        .we    (store0_write),
-        .addr  (store0_address),
-        .wdata (store0_wdata),
-        .rdata (store0_rdata3)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store0_ce[3]),
+        .we          (store0_write),
+        .addr        (store0_address),
+        .wdata       (store0_wdata),
+        .rdata       (store0_rdata3)
     );
 
     sram_256x64 u_store0_bank4 (
-        .clk   (clk),
-        .ce    (store0_ce[4]),
-        .we    (store0_write),
-        .addr  (store0_address),
-        .wdata (store0_wdata),
-        .rdata (store0_rdata4)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store0_ce[4]),
+        .we          (store0_write),
+        .addr        (store0_address),
+        .wdata       (store0_wdata),
+        .rdata       (store0_rdata4)
     );
 
     sram_256x64 u_store1_bank0 (
-        .clk   (clk),
-        .ce    (store1_ce[0]),
-        .we    (store1_write),
-        .addr  (store1_address),
-        .wdata (store1_wdata),
-        .rdata (store1_rdata0)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store1_ce[0]),
+        .we          (store1_write),
+        .addr        (store1_address),
+        .wdata       (store1_wdata),
+        .rdata       (store1_rdata0)
     );
 
     sram_256x64 u_store1_bank1 (
-        .clk   (clk),
-        .ce    (store1_ce[1]),
-        .we    (store1_write),
-        .addr  (store1_address),
-        .wdata (store1_wdata),
-        .rdata (store1_rdata1)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store1_ce[1]),
+        .we          (store1_write),
+        .addr        (store1_address),
+        .wdata       (store1_wdata),
+        .rdata       (store1_rdata1)
     );
 
     sram_256x64 u_store1_bank2 (
-        .clk   (clk),
-        .ce    (store1_ce[2]),
-        .we    (store1_write),
-        .addr  (store1_address),
-        .wdata (store1_wdata),
-        .rdata (store1_rdata2)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store1_ce[2]),
+        .we          (store1_write),
+        .addr        (store1_address),
+        .wdata       (store1_wdata),
+        .rdata       (store1_rdata2)
     );
 
     sram_256x64 u_store1_bank3 (
-        .clk   (clk),
-        .ce    (store1_ce[3]),
-        .we    (store1_write),
-        .addr  (store1_address),
-        .wdata (store1_wdata),
-        .rdata (store1_rdata3)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store1_ce[3]),
+        .we          (store1_write),
+        .addr        (store1_address),
+        .wdata       (store1_wdata),
+        .rdata       (store1_rdata3)
     );
 
     sram_256x64 u_store1_bank4 (
-        .clk   (clk),
-        .ce    (store1_ce[4]),
-        .we    (store1_write),
-        .addr  (store1_address),
-        .wdata (store1_wdata),
-        .rdata (store1_rdata4)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (store1_ce[4]),
+        .we          (store1_write),
+        .addr        (store1_address),
+        .wdata       (store1_wdata),
+        .rdata       (store1_rdata4)
     );
 
     // ------------------------------------------------------------------------
diff --git a/rtl/line_write_queue.v b/rtl/line_write_queue.v
index 1645e3c..3ae9e9f 100644
--- a/rtl/line_write_queue.v
+++ b/rtl/line_write_queue.v
@@ -5,6 +5,7 @@
 module line_write_queue (
     input  wire        clk,
     input  wire        rst,
+    input  wire        scan_en,
     input  wire        push,
     input  wire [10:0] push_word,
     input  wire [53:0] push_data,
@@ -36,12 +37,33 @@ module line_write_queue (
             count <= count - 2'd1;
     end
 
+    // Entry clocks, open on a load or in reset
+    wire        entry0_clk;
+    wire        entry1_clk;
+
+    clock_gate u_entry0_gate (
+        .clk         (clk),
+        .enable      (load_head_new | load_head_second | rst),
+        .test_enable (scan_en),
+        .gated_clk   (entry0_clk)
+    );
+
+    clock_gate u_entry1_gate (
+        .clk         (clk),
+        .enable      (load_second_new | rst),
+        .test_enable (scan_en),
+        .gated_clk   (entry1_clk)
+    );
+
     // Entries
-    always @(posedge clk) begin
+    always @(posedge entry0_clk) begin
         if (load_head_new)
             entry0 <= {push_word, push_data};
         else if (load_head_second)
             entry0 <= entry1;
+    end
+
+    always @(posedge entry1_clk) begin
         if (load_second_new)
             entry1 <= {push_word, push_data};
     end
diff --git a/rtl/settings_sync.v b/rtl/settings_sync.v
index fb81709..ffea0a4 100644
--- a/rtl/settings_sync.v
+++ b/rtl/settings_sync.v
@@ -7,6 +7,7 @@ module settings_sync (
     input  wire        hrst,
     input  wire        clk,
     input  wire        rst,
+    input  wire        scan_en,
 
     input  wire [93:0] staged,
     input  wire        commit,
@@ -89,8 +90,20 @@ module settings_sync (
 
     // The staged registers hold their defaults during an hclk reset, so the
     // same copy returns the committed set to its defaults.
-    always @(posedge hclk) begin
-        if (settings_idle && (hrst || (send_start && commit_pending)))
+    wire committed_load = settings_idle && (hrst || (send_start && commit_pending));
+
+    // Committed set clock, open on a load or in reset
+    wire committed_clk;
+
+    clock_gate u_committed_gate (
+        .clk         (hclk),
+        .enable      (committed_load | hrst),
+        .test_enable (scan_en),
+        .gated_clk   (committed_clk)
+    );
+
+    always @(posedge committed_clk) begin
+        if (committed_load)
             committed <= staged;
     end
 
diff --git a/rtl/skid_buffer.v b/rtl/skid_buffer.v
index fb0708d..9907077 100644
--- a/rtl/skid_buffer.v
+++ b/rtl/skid_buffer.v
@@ -3,10 +3,12 @@
 // ============================================================================
 
 module skid_buffer #(
-    parameter WIDTH = 8
+    parameter       WIDTH         = 8,
+    parameter [1:0] GATED_ENTRIES = 2'b00
 ) (
     input  wire             clk,
     input  wire             rst,
+    input  wire             scan_en,
 
     input  wire             take,
     input  wire [WIDTH-1:0] in_data,
@@ -33,11 +35,34 @@ module skid_buffer #(
 
     // Every beat taken is written at the write pointer, and the pointer only
     // moves when the beat stays there. The wide entries then never depend on
-    // out_ready, which loads only the output register and a few bits.
-    always @(posedge clk) begin
-        if (take)
-            skid_data[skid_write_ptr] <= in_data;
-    end
+    // out_ready, which loads only the output register and a few bits. An
+    // entry set in GATED_ENTRIES has a clock open on its load or in reset.
+    genvar entry;
+
+    generate
+        for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry
+            localparam [0:0] INDEX = entry;
+
+            wire load = take && (skid_write_ptr == INDEX);
+            wire entry_clk;
+
+            if (GATED_ENTRIES[entry]) begin : g_gated
+                clock_gate u_entry_gate (
+                    .clk         (clk),
+                    .enable      (load | rst),
+                    .test_enable (scan_en),
+                    .gated_clk   (entry_clk)
+                );
+            end else begin : g_free
+                assign entry_clk = clk;
+            end
+
+            always @(posedge entry_clk) begin
+                if (load)
+                    skid_data[INDEX] <= in_data;
+            end
+        end
+    endgenerate
 
     wire [WIDTH-1:0] skid_oldest = skid_data[skid_read_ptr];
 
diff --git a/rtl/sod_top.v b/rtl/sod_top.v
index c690e4f..db75b65 100644
--- a/rtl/sod_top.v
+++ b/rtl/sod_top.v
@@ -137,6 +137,7 @@ module sod_top #(
     ahb_slave u_ahb_slave (
         .hclk               (hclk),
         .rst                (hrst),
+        .scan_en            (scan_en),
         .ahb_hsel           (ahb_hsel),
         .ahb_haddr          (ahb_haddr),
         .ahb_htrans         (ahb_htrans),
@@ -161,6 +162,7 @@ module sod_top #(
         .hrst               (hrst),
         .clk                (clk),
         .rst                (rst),
+        .scan_en            (scan_en),
         .staged             (staged),
         .commit             (commit),
         .commit_busy        (commit_busy),
@@ -197,6 +199,7 @@ module sod_top #(
         .clk                  (clk),
         .rst                  (rst),
         .stall                (stall),
+        .scan_en              (scan_en),
         .settings_load        (settings_load),
         .settings             (settings),
         .status_taken         (status_taken),
@@ -251,6 +254,7 @@ module sod_top #(
         .pipe_clk            (pipe_clk),
         .rst                 (rst),
         .stall               (stall),
+        .scan_en             (scan_en),
         .luma_in_tdata       (luma_in_tdata),
         .luma_in_tvalid      (luma_in_tvalid),
         .luma_in_tready      (luma_in_tready),
@@ -385,6 +389,7 @@ module sod_top #(
         .pipe_clk        (pipe_clk),
         .rst             (rst),
         .stall           (stall),
+        .scan_en         (scan_en),
         .join_valid      (join_valid),
         .join_x          (join_x),
         .join_y_odd      (join_y[0]),
@@ -464,6 +469,7 @@ module sod_top #(
         .pipe_clk             (pipe_clk),
         .rst                  (rst),
         .stall                (stall),
+        .scan_en              (scan_en),
         .width                (width),
         .edge_valid           (edge_valid),
         .edge_first           (edge_first),
diff --git a/rtl/sram_256x64.v b/rtl/sram_256x64.v
index d00439d..1c193f8 100644
--- a/rtl/sram_256x64.v
+++ b/rtl/sram_256x64.v
@@ -4,6 +4,7 @@
 
 module sram_256x64 (
     input  wire        clk,
+    input  wire        test_enable,
     input  wire        ce,
     input  wire        we,
     input  wire [7:0]  addr,
@@ -11,8 +12,20 @@ module sram_256x64 (
     output wire [63:0] rdata
 );
 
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
     fakeram_256x64 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
diff --git a/rtl/stream_input.v b/rtl/stream_input.v
index 9c2639d..18283dc 100644
--- a/rtl/stream_input.v
+++ b/rtl/stream_input.v
@@ -7,6 +7,7 @@ module stream_input (
     input  wire         pipe_clk,
     input  wire         rst,
     input  wire         stall,
+    input  wire         scan_en,
 
     input  wire [7:0]   luma_in_tdata,
     input  wire         luma_in_tvalid,
@@ -190,10 +191,32 @@ module stream_input (
     always @(posedge clk) begin
         if (luma_take)
             luma_mem[luma_write_ptr] <= luma_pin;
-        if (state_take)
-            state_mem[state_write_ptr] <= state_pin;
     end
 
+    // State entries, each on a clock open on its load or in reset
+    genvar entry;
+
+    generate
+        for (entry = 0; entry < 3; entry = entry + 1) begin : g_state_entry
+            localparam [1:0] INDEX = entry;
+
+            wire load = state_take && (state_write_ptr == INDEX);
+            wire entry_clk;
+
+            clock_gate u_entry_gate (
+                .clk         (clk),
+                .enable      (load | rst),
+                .test_enable (scan_en),
+                .gated_clk   (entry_clk)
+            );
+
+            always @(posedge entry_clk) begin
+                if (load)
+                    state_mem[INDEX] <= state_pin;
+            end
+        end
+    endgenerate
+
     always @(posedge clk) begin
         if (rst) begin
             luma_write_ptr  <= 3'd0;
diff --git a/rtl/stream_output.v b/rtl/stream_output.v
index e4a2f67..5f47225 100644
--- a/rtl/stream_output.v
+++ b/rtl/stream_output.v
@@ -68,9 +68,16 @@ module stream_output (
     wire class_nearly_full;
     wire tile_nearly_full;
 
-    skid_buffer #(.WIDTH(138)) u_state_skid (
+    // The second state entry loads only under backpressure, and the tile
+    // entries only while tile records are sent, so their clocks are gated.
+    // The class entries hold 18 flops each and stay on clk.
+    skid_buffer #(
+        .WIDTH         (138),
+        .GATED_ENTRIES (2'b10)
+    ) u_state_skid (
         .clk         (clk),
         .rst         (rst),
+        .scan_en     (scan_en),
         .take        (state_take),
         .in_data     ({mix_row_last, state_user, mix_state}),
         .out_ready   (state_out_tready),
@@ -79,9 +86,13 @@ module stream_output (
         .nearly_full (state_nearly_full)
     );
 
-    skid_buffer #(.WIDTH(18)) u_class_skid (
+    skid_buffer #(
+        .WIDTH         (18),
+        .GATED_ENTRIES (2'b00)
+    ) u_class_skid (
         .clk         (clk),
         .rst         (rst),
+        .scan_en     (scan_en),
         .take        (class_take),
         .in_data     ({cls_last, class_user, cls_data}),
         .out_ready   (class_out_tready),
@@ -90,9 +101,13 @@ module stream_output (
         .nearly_full (class_nearly_full)
     );
 
-    skid_buffer #(.WIDTH(74)) u_tile_skid (
+    skid_buffer #(
+        .WIDTH         (74),
+        .GATED_ENTRIES (2'b11)
+    ) u_tile_skid (
         .clk         (clk),
         .rst         (rst),
+        .scan_en     (scan_en),
         .take        (tile_take),
         .in_data     ({tile_last, tile_user, tile_data}),
         .out_ready   (tile_out_tready),
diff --git a/rtl/tile_stats.v b/rtl/tile_stats.v
index da74a05..a7a88ec 100644
--- a/rtl/tile_stats.v
+++ b/rtl/tile_stats.v
@@ -7,6 +7,7 @@ module tile_stats (
     input  wire        pipe_clk,
     input  wire        rst,
     input  wire        stall,
+    input  wire        scan_en,
 
     input  wire [11:0] width,
 
@@ -236,12 +237,13 @@ module tile_stats (
     end
 
     sram_256x64 u_tile_ram (
-        .clk   (clk),
-        .ce    (ram_enable & ~stall),
-        .we    (ram_write),
-        .addr  (ram_address),
-        .wdata ({6'd0, ram_data}),
-        .rdata (ram_rdata)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (ram_enable & ~stall),
+        .we          (ram_write),
+        .addr        (ram_address),
+        .wdata       ({6'd0, ram_data}),
+        .rdata       (ram_rdata)
     );
 
     // Read data are valid only in the cycle after the read edge, so they are
@@ -256,7 +258,17 @@ module tile_stats (
             read_pending <= ram_enable & ~ram_write & ~stall;
     end
 
-    always @(posedge clk) begin
+    // Hold clock, open on a load or in reset
+    wire        read_hold_clk;
+
+    clock_gate u_read_hold_gate (
+        .clk         (clk),
+        .enable      (read_pending | rst),
+        .test_enable (scan_en),
+        .gated_clk   (read_hold_clk)
+    );
+
+    always @(posedge read_hold_clk) begin
         if (read_pending)
             read_hold <= ram_rdata[57:0];
     end
diff --git a/design.json b/design.json
index 774aa02..bc8f35e 100644
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "sod_top",
   "files": [
-    "build/sod_eco1/src/rtl/sync_2ff.v",
-    "build/sod_eco1/src/rtl/reset_select.v",
-    "build/sod_eco1/src/rtl/clock_gate.v",
-    "build/sod_eco1/src/rtl/sram_256x64.v",
-    "build/sod_eco1/src/rtl/stream_input.v",
-    "build/sod_eco1/src/rtl/frame_control.v",
-    "build/sod_eco1/src/rtl/mog_update.v",
-    "build/sod_eco1/src/rtl/persistence.v",
-    "build/sod_eco1/src/rtl/mixture_path.v",
-    "build/sod_eco1/src/rtl/line_write_queue.v",
-    "build/sod_eco1/src/rtl/line_buffer.v",
-    "build/sod_eco1/src/rtl/edge_compare.v",
-    "build/sod_eco1/src/rtl/class_output.v",
-    "build/sod_eco1/src/rtl/tile_stats.v",
-    "build/sod_eco1/src/rtl/skid_buffer.v",
-    "build/sod_eco1/src/rtl/stream_output.v",
-    "build/sod_eco1/src/rtl/ahb_slave.v",
-    "build/sod_eco1/src/rtl/settings_sync.v",
-    "build/sod_eco1/src/rtl/sod_top.v"
+    "build/sod_lp/src/rtl/sync_2ff.v",
+    "build/sod_lp/src/rtl/reset_select.v",
+    "build/sod_lp/src/rtl/clock_gate.v",
+    "build/sod_lp/src/rtl/sram_256x64.v",
+    "build/sod_lp/src/rtl/stream_input.v",
+    "build/sod_lp/src/rtl/frame_control.v",
+    "build/sod_lp/src/rtl/mog_update.v",
+    "build/sod_lp/src/rtl/persistence.v",
+    "build/sod_lp/src/rtl/mixture_path.v",
+    "build/sod_lp/src/rtl/line_write_queue.v",
+    "build/sod_lp/src/rtl/line_buffer.v",
+    "build/sod_lp/src/rtl/edge_compare.v",
+    "build/sod_lp/src/rtl/class_output.v",
+    "build/sod_lp/src/rtl/tile_stats.v",
+    "build/sod_lp/src/rtl/skid_buffer.v",
+    "build/sod_lp/src/rtl/stream_output.v",
+    "build/sod_lp/src/rtl/ahb_slave.v",
+    "build/sod_lp/src/rtl/settings_sync.v",
+    "build/sod_lp/src/rtl/sod_top.v"
   ],
   "inc": [],
   "clocks": [
@@ -49,14 +49,14 @@
   "bench": {
     "top": "sod_tb",
     "files": [
-      "build/sod_eco1/src/tb/sod_tb_source.sv",
-      "build/sod_eco1/src/tb/sod_tb_sink.sv",
-      "build/sod_eco1/src/tb/sod_tb_ahb.sv",
-      "build/sod_eco1/src/tb/sod_tb.sv"
+      "build/sod_lp/src/tb/sod_tb_source.sv",
+      "build/sod_lp/src/tb/sod_tb_sink.sv",
+      "build/sod_lp/src/tb/sod_tb_ahb.sv",
+      "build/sod_lp/src/tb/sod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/sod_eco1/src/tests/cases"
+      "build/sod_lp/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ps/1ps",
@@ -76,7 +76,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/sod_eco1/src/model/sod_model.py",
+  "model": "build/sod_lp/src/model/sod_model.py",
   "macros": [
     "fakeram_256x64"
   ],
diff --git a/tb/sod_tb_sram_clock.sv b/tb/sod_tb_sram_clock.sv
new file mode 100644
index 0000000..4d87dd5
--- /dev/null
+++ b/tb/sod_tb_sram_clock.sv
@@ -0,0 +1,107 @@
+// ============================================================================
+// sod_tb_sram_clock.sv     Clock gate monitor of each SRAM macro
+// ============================================================================
+
+`timescale 1ns/1fs
+
+module sod_tb_sram_clock (
+    input wire clk,
+    input wire ce_in
+);
+
+    localparam int REPORTED = 3;
+
+    string macro_name;
+    int    pulses = 0;
+    int    ce_cycles = 0;
+    int    faults = 0;
+    bit    started = 1'b0;
+    bit    risen = 1'b0;
+    logic  due = 1'b0;
+
+    initial begin
+        macro_name = $sformatf("%m");
+        macro_name = macro_name.substr(0, macro_name.len() - 14);
+        sod_tb.u_sram_clocks.macros++;
+    end
+
+    function automatic void report(input string text);
+        faults++;
+        if (faults <= REPORTED)
+            sod_tb.fail($sformatf("SRAM clock of %s %s", macro_name, text));
+        else
+            sod_tb.errors++;
+    endfunction
+
+    // A random start state can leave the gate and ce apart until the core
+    // is reset, so checks begin when the first core reset ends.
+    always @(posedge sod_tb.core_rst_n)
+        started = 1'b1;
+
+    // ------------------------------------------------------------------------
+    // ce of the coming edge
+    // ------------------------------------------------------------------------
+
+    // ce is sampled at the falling edge of core_clk, half a cycle away from
+    // the rising edges of both clocks, so that the order of events within
+    // one time step cannot change the verdict.
+    always @(negedge sod_tb.core_clk) begin
+        if (started && due === 1'b1)
+            report("did not rise in a cycle with ce_in high");
+        due = started ? ce_in : 1'b0;
+        risen = 1'b0;
+        if (due === 1'b1)
+            ce_cycles++;
+        else if (due !== 1'b0)
+            report("has ce_in unknown");
+    end
+
+    // ------------------------------------------------------------------------
+    // Macro clock
+    // ------------------------------------------------------------------------
+
+    always @(posedge clk) begin
+        if (started) begin
+            pulses++;
+            if (risen)
+                report("rose twice in one cycle");
+            else if (due === 1'b0 && sod_tb.dut.scan_en !== 1'b1)
+                report("rose with ce_in and scan_en low");
+        end
+        risen = 1'b1;
+        due = 1'b0;
+    end
+
+    // Printed after the verdict in the form of the simulator's closing
+    // report, so that the verdict stays the last line of the run.
+    final
+        $display("- sram clock %s: %0d clock pulses, %0d ce cycles", macro_name, pulses, ce_cycles);
+
+endmodule
+
+// ============================================================================
+// Count of monitored macros
+// ============================================================================
+
+// The monitor finds the macros by their cell name, so a netlist that renames
+// the cell would leave them unchecked. The count guards against that.
+module sod_tb_sram_clocks;
+
+    localparam int MACROS = 11;
+
+    int macros = 0;
+
+    initial begin
+        @(posedge sod_tb.core_rst_n);
+        if (macros != MACROS)
+            sod_tb.fail($sformatf("%0d SRAM macros have a clock monitor, not %0d", macros, MACROS));
+    end
+
+endmodule
+
+bind fakeram_256x64 sod_tb_sram_clock u_sram_clock (
+    .clk   (clk),
+    .ce_in (ce_in)
+);
+
+bind sod_tb sod_tb_sram_clocks u_sram_clocks ();
