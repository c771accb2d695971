Tile macro: a write-back that a token finds due in its slot is held for
one slot instead of dropped.

--- a/rtl/tile_stats.v
+++ b/rtl/tile_stats.v
@@ -98,12 +98,14 @@
     // Macro access pipeline
     // ------------------------------------------------------------------------
 
-    // A token is made for each finished group of 16 pixels and for each entry
-    // of the readout pass. Its entry is read at the next edge, the data are
-    // taken one edge later, and the result is sent or written back at the
-    // edge after that. Group ends are at least 16 slots apart, except at a
-    // width of 16n+1 where two come in consecutive slots, so a read never
-    // meets a write.
+    // A token is made for each finished group of a class row and for each
+    // entry of the readout pass. Its entry is read at the next edge, the data
+    // are taken one edge later, and the result is sent or written back at the
+    // edge after that. The short last group of a row can end three slots
+    // after the one before it, so a token takes the port from a write-back
+    // that is due in its slot, and that write is made in the next slot. Any
+    // other two group ends are at least eight slots apart, and the readout
+    // pass starts four slots after the last one, so that slot is free.
     wire        token_class   = group_end;
     wire        token_readout = readout_active;
     wire        token         = token_class | token_readout;
@@ -205,6 +207,8 @@
     reg         ram_write;
     reg  [7:0]  ram_address;
     reg  [57:0] ram_data;
+    reg         write_held;
+    reg  [7:0]  held_tile;
 
     wire [63:0] ram_rdata;
 
@@ -223,16 +227,22 @@
     wire        merge_store = merge_valid & merge_write;
 
     always @(posedge pipe_clk) begin
-        if (rst)
+        if (rst) begin
             ram_enable <= 1'b0;
-        else
-            ram_enable <= token | merge_store;
+            write_held <= 1'b0;
+        end else begin
+            ram_enable <= token | merge_store | write_held;
+            write_held <= token & merge_store;
+        end
     end
 
+    // A held write keeps its data in ram_data and its entry in held_tile.
     always @(posedge pipe_clk) begin
         ram_write   <= ~token;
-        ram_address <= token ? (token_readout ? readout_tile : tile) : merge_tile;
-        ram_data    <= merged;
+        ram_address <= token ? (token_readout ? readout_tile : tile) : (write_held ? held_tile : merge_tile);
+        held_tile   <= merge_tile;
+        if (~write_held)
+            ram_data <= merged;
     end
 
     sram_256x64 u_tile_ram (
