Dither: the bit-reversed frame number XOR a position term from an LFSR
that starts from a fixed seed, widened or cut to the top k bits of each
mixture field.

--- a/rtl/mixture_path.v
+++ b/rtl/mixture_path.v
@@ -46,21 +46,42 @@
 localparam LT_SUM_BITS = (LT_MODES > 2) ? 7 : 6;
 
 // ============================================================================
-// Dither LFSR
+// Dither
 // ============================================================================
 
-// The first pixel of a frame uses the seed itself, so the register holds the
-// value for the next pixel and steps only on valid pixels.
+// The dither of a pixel is the bit-reversed frame number XOR a position term
+// from a 16-bit LFSR that starts from the same seed at every frame. Over any
+// 2^k frames numbered in sequence the top k bits of that byte take every
+// value once at every position, so each shift moves its field at its rate.
+// The first pixel of a frame uses the seed and the frame number itself, so
+// the registers hold the values for the next pixel and step only on valid
+// pixels.
+localparam [15:0] DITHER_SEED = 16'hace1;
+
 reg  [15:0] dither_state;
-wire [15:0] dither_now  = join_first ? {join_frame, ~join_frame} : dither_state;
+reg  [7:0]  frame_term;
+wire [15:0] dither_now  = join_first ? DITHER_SEED : dither_state;
 wire [15:0] dither_next = {1'b0, dither_now[15:1]} ^ (dither_now[0] ? 16'hb400 : 16'h0000);
+wire [7:0]  frame_now   = join_first ? {join_frame[0], join_frame[1], join_frame[2], join_frame[3],
+                                        join_frame[4], join_frame[5], join_frame[6], join_frame[7]}
+                                     : frame_term;
 
 always @(posedge pipe_clk) begin
     if (join_valid) begin
         dither_state <= dither_next;
+        frame_term   <= frame_now;
     end
 end
 
+// The long-term byte is widened to ten bits by repeating its top two bits,
+// so that at k = 9 and 10 its values reach from 0 to 2^k - 1, and each
+// mixture takes the top k bits of its field.
+wire [7:0] lt_byte   = frame_now ^ dither_now[7:0];
+wire [7:0] st_byte   = frame_now ^ dither_now[15:8];
+wire [9:0] lt_wide   = {lt_byte, lt_byte[7:6]};
+wire [9:0] lt_dither = lt_wide >> (4'd10 - lt_shift);
+wire [4:0] st_dither = st_byte[7:3] >> (4'd5 - st_shift);
+
 // ============================================================================
 // Side band and persistence count
 // ============================================================================
@@ -111,7 +132,7 @@
     .luma         (join_luma),
     .late_luma    (late_luma),
     .modes        (join_state[119 -: LT_MODES*26]),
-    .dither       (dither_now[9:0]),
+    .dither       (lt_dither),
     .shift        (lt_shift),
     .match_limit  (lt_match),
     .ranked       (lt_ranked),
@@ -139,7 +160,7 @@
     .luma         (join_luma),
     .late_luma    (late_luma),
     .modes        (join_state[41:0]),
-    .dither       (dither_now[15:11]),
+    .dither       (st_dither),
     .shift        (st_shift),
     .match_limit  (st_match),
     .ranked       (st_ranked),
