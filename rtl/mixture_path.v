// ============================================================================
// mixture_path.v           Dither, both mixtures and persistence
// ============================================================================

module mixture_path #(
    parameter LT_MODES = 3
) (
    input          clk,
    input          pipe_clk,
    input          rst,

    input          join_valid,
    input  [7:0]   join_luma,
    input  [127:0] join_state,
    input          join_first,
    input  [7:0]   join_frame,
    input  [11:0]  join_x,
    input  [11:0]  join_y,
    input          join_row_last,
    input          join_frame_last,

    input  [3:0]   lt_shift,
    input  [3:0]   st_shift,
    input  [7:0]   lt_match,
    input  [7:0]   st_match,
    input  [5:0]   lt_background,
    input  [4:0]   st_background,
    input  [7:0]   static_threshold,
    input  [3:0]   decay,

    output         mix_valid,
    output [127:0] mix_state,
    output [1:0]   mix_code,
    output [7:0]   mix_bg_mean,
    output [7:0]   mix_luma,
    output         mix_first,
    output [7:0]   mix_frame,
    output [11:0]  mix_x,
    output [11:0]  mix_y,
    output         mix_row_last,
    output         mix_frame_last
);

localparam STAGES      = 10;
localparam SIDE_BITS   = 43;
localparam LT_SUM_BITS = (LT_MODES > 2) ? 7 : 6;

// ============================================================================
// Dither LFSR
// ============================================================================

// The first pixel of a frame uses the seed itself, so the register holds the
// value for the next pixel and steps only on valid pixels.
reg  [15:0] dither_state;
wire [15:0] dither_now  = join_first ? {join_frame, ~join_frame} : dither_state;
wire [15:0] dither_next = {1'b0, dither_now[15:1]} ^ (dither_now[0] ? 16'hb400 : 16'h0000);

always @(posedge pipe_clk) begin
    if (join_valid) begin
        dither_state <= dither_next;
    end
end

// ============================================================================
// Side band and persistence count
// ============================================================================

wire [SIDE_BITS-1:0] side_in = {join_luma, join_first, join_frame, join_x, join_y, join_row_last, join_frame_last};

reg  [STAGES-1:0]           valid_line;
reg  [STAGES*SIDE_BITS-1:0] side_line;
reg  [(STAGES-1)*8-1:0]     count_line;

always @(posedge pipe_clk) begin
    if (rst) begin
        valid_line <= {STAGES{1'b0}};
    end else begin
        valid_line <= {valid_line[STAGES-2:0], join_valid};
    end
end

always @(posedge pipe_clk) begin
    side_line <= {side_line[(STAGES-1)*SIDE_BITS-1:0], side_in};
    count_line <= {count_line[(STAGES-2)*8-1:0], join_state[127:120]};
end

wire [SIDE_BITS-1:0] side_out  = side_line[STAGES*SIDE_BITS-1 -: SIDE_BITS];
wire [7:0]           late_luma = side_line[3*SIDE_BITS-1 -: 8];

// ============================================================================
// Mixtures
// ============================================================================

wire [LT_MODES*26-1:0] lt_ranked;
wire                   lt_hit;
wire [LT_SUM_BITS-1:0] lt_weight_ahead;

mog_update #(
    .MODES       (LT_MODES),
    .FRAC_BITS   (4),
    .VAR_BITS    (8),
    .WEIGHT_BITS (6),
    .MATCH_SHIFT (2),
    .VAR_SHIFT   (2),
    .VAR_MIN     (4),
    .VAR_INIT    (56),
    .WEIGHT_INIT (4),
    .DITHER_BITS (10)
) u_long_term (
    .clk          (pipe_clk),
    .luma         (join_luma),
    .late_luma    (late_luma),
    .modes        (join_state[119 -: LT_MODES*26]),
    .dither       (dither_now[9:0]),
    .shift        (lt_shift),
    .match_limit  (lt_match),
    .ranked       (lt_ranked),
    .hit          (lt_hit),
    .weight_ahead (lt_weight_ahead)
);

wire [41:0] st_ranked;
wire        st_hit;
wire [4:0]  st_weight_ahead;

mog_update #(
    .MODES       (2),
    .FRAC_BITS   (2),
    .VAR_BITS    (6),
    .WEIGHT_BITS (5),
    .MATCH_SHIFT (0),
    .VAR_SHIFT   (4),
    .VAR_MIN     (1),
    .VAR_INIT    (14),
    .WEIGHT_INIT (3),
    .DITHER_BITS (5)
) u_short_term (
    .clk          (pipe_clk),
    .luma         (join_luma),
    .late_luma    (late_luma),
    .modes        (join_state[41:0]),
    .dither       (dither_now[15:11]),
    .shift        (st_shift),
    .match_limit  (st_match),
    .ranked       (st_ranked),
    .hit          (st_hit),
    .weight_ahead (st_weight_ahead)
);

// ============================================================================
// Persistence and packing
// ============================================================================

persistence #(
    .LT_MODES    (LT_MODES),
    .LT_SUM_BITS (LT_SUM_BITS)
) u_persistence (
    .clk              (pipe_clk),
    .lt_hit           (lt_hit),
    .lt_weight_ahead  (lt_weight_ahead),
    .st_hit           (st_hit),
    .st_weight_ahead  (st_weight_ahead),
    .lt_ranked        (lt_ranked),
    .st_ranked        (st_ranked),
    .count            (count_line[(STAGES-1)*8-1 -: 8]),
    .lt_background    (lt_background),
    .st_background    (st_background),
    .static_threshold (static_threshold),
    .decay            (decay),
    .state            (mix_state),
    .code             (mix_code),
    .bg_mean          (mix_bg_mean)
);

assign mix_valid = valid_line[STAGES-1];
assign {mix_luma, mix_first, mix_frame, mix_x, mix_y, mix_row_last, mix_frame_last} = side_out;

endmodule
