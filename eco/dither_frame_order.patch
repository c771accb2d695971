Dither: the frame number times 79 plus a position term from an LFSR that
starts from a fixed seed, modulo 256, widened or cut to the top k bits of
each mixture field.

--- a/rtl/mixture_path.v
+++ b/rtl/mixture_path.v
@@ -46,21 +46,45 @@
 localparam LT_SUM_BITS = (LT_MODES > 2) ? 7 : 6;
 
 // ============================================================================
-// Dither LFSR
+// Dither
 // ============================================================================
 
-// The first pixel of a frame uses the seed itself, so the register holds the
-// value for the next pixel and steps only on valid pixels.
+// The dither of a pixel is the sum, modulo 256, of a frame term and a byte of
+// a position term. The frame term is the frame number times 79, modulo 256,
+// and the position term comes from a 16-bit LFSR that starts from the same
+// seed at every frame. 79 is odd, so at every position the byte takes every
+// value once over any 256 frames numbered in sequence, and of the odd numbers
+// it is one with which each shift moves its field at its rate also where the
+// pixel's value changes with the frame number, in runs of 1 to 128 frames
+// (specification section 3.1). The first pixel of a frame uses the seed and
+// the frame number itself, so the registers hold the values for the next
+// pixel and step only on valid pixels.
+localparam [15:0] DITHER_SEED = 16'hace1;
+localparam [7:0]  FRAME_STEP  = 8'h4f;
+
 reg  [15:0] dither_state;
-wire [15:0] dither_now  = join_first ? {join_frame, ~join_frame} : dither_state;
+reg  [7:0]  frame_term;
+wire [15:0] dither_now  = join_first ? DITHER_SEED : dither_state;
 wire [15:0] dither_next = {1'b0, dither_now[15:1]} ^ (dither_now[0] ? 16'hb400 : 16'h0000);
+wire [7:0]  frame_first = join_frame * FRAME_STEP;
+wire [7:0]  frame_now   = join_first ? frame_first : frame_term;
 
 always @(posedge pipe_clk) begin
     if (join_valid) begin
         dither_state <= dither_next;
+        frame_term   <= frame_now;
     end
 end
 
+// The long-term byte is widened to ten bits by repeating its top two bits,
+// so that at k = 9 and 10 its values reach from 0 to 2^k - 1, and each
+// mixture takes the top k bits of its field.
+wire [7:0] lt_byte   = frame_now + dither_now[7:0];
+wire [7:0] st_byte   = frame_now + dither_now[15:8];
+wire [9:0] lt_wide   = {lt_byte, lt_byte[7:6]};
+wire [9:0] lt_dither = lt_wide >> (4'd10 - lt_shift);
+wire [4:0] st_dither = st_byte[7:3] >> (4'd5 - st_shift);
+
 // ============================================================================
 // Side band and persistence count
 // ============================================================================
@@ -111,7 +135,7 @@
     .luma         (join_luma),
     .late_luma    (late_luma),
     .modes        (join_state[119 -: LT_MODES*26]),
-    .dither       (dither_now[9:0]),
+    .dither       (lt_dither),
     .shift        (lt_shift),
     .match_limit  (lt_match),
     .ranked       (lt_ranked),
@@ -139,7 +163,7 @@
     .luma         (join_luma),
     .late_luma    (late_luma),
     .modes        (join_state[41:0]),
-    .dither       (dither_now[15:11]),
+    .dither       (st_dither),
     .shift        (st_shift),
     .match_limit  (st_match),
     .ranked       (st_ranked),
