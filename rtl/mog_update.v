// ============================================================================
// mog_update.v             One Gaussian mixture: match, update, rank
// ============================================================================

module mog_update #(
    parameter MODES       = 3,
    parameter FRAC_BITS   = 4,
    parameter VAR_BITS    = 8,
    parameter WEIGHT_BITS = 6,
    parameter MATCH_SHIFT = 2,
    parameter VAR_SHIFT   = 2,
    parameter VAR_MIN     = 4,
    parameter VAR_INIT    = 56,
    parameter WEIGHT_INIT = 4,
    parameter DITHER_BITS = 10,
    parameter MODE_BITS   = 8 + FRAC_BITS + VAR_BITS + WEIGHT_BITS,
    parameter SUM_BITS    = WEIGHT_BITS + ((MODES > 2) ? 1 : 0)
) (
    input                        clk,
    input  [7:0]                 luma,
    input  [7:0]                 late_luma,     // luma at stage 4, for the replacement
    input  [MODES*MODE_BITS-1:0] modes,
    input  [DITHER_BITS-1:0]     dither,
    input  [3:0]                 shift,
    input  [7:0]                 match_limit,
    output [MODES*MODE_BITS-1:0] ranked,
    output                       hit,
    output [SUM_BITS-1:0]        weight_ahead
);

// ============================================================================
// Widths and constants
// ============================================================================

localparam MEAN_BITS = 8 + FRAC_BITS;
localparam STEP_BITS = MEAN_BITS + 2;
localparam LV_BITS   = 8 + VAR_BITS;
localparam LIM_BITS  = LV_BITS - MATCH_SHIFT;
localparam VSUM_BITS = ((VAR_BITS > DITHER_BITS) ? VAR_BITS : DITHER_BITS) + 2;
localparam SQ_BITS   = 16;
localparam WSQ_BITS  = 2 * WEIGHT_BITS;
localparam LOW_BITS  = VAR_BITS / 2;
localparam HIGH_BITS = VAR_BITS - LOW_BITS;
localparam PART_BITS = WSQ_BITS + HIGH_BITS;
localparam PROD_BITS = WSQ_BITS + VAR_BITS;
localparam PAIRS     = MODES * (MODES - 1) / 2;
localparam POS_BITS  = (MODES > 2) ? 2 : 1;

localparam [MEAN_BITS:0]     ROUND        = 1 << (FRAC_BITS - 1);
localparam [SQ_BITS:0]       VAR_HALF     = 1 << (VAR_SHIFT - 1);
localparam [STEP_BITS-1:0]   UNIT         = 1 << WEIGHT_BITS;
localparam [WEIGHT_BITS-1:0] WEIGHT_MAX   = {WEIGHT_BITS{1'b1}};
localparam [VAR_BITS-1:0]    VAR_MAX      = {VAR_BITS{1'b1}};
localparam [VAR_BITS-1:0]    VAR_FLOOR    = VAR_MIN;
localparam [VAR_BITS-1:0]    VAR_START    = VAR_INIT;
localparam [WEIGHT_BITS-1:0] WEIGHT_START = WEIGHT_INIT;

genvar i;
genvar j;

// ============================================================================
// Stage 1: dither, distances
// ============================================================================

wire [DITHER_BITS-1:0] dither_mask;

generate
    for (i = 0; i < DITHER_BITS; i = i + 1) begin : g_mask
        localparam [3:0] BIT = i;

        assign dither_mask[i] = shift > BIT;
    end
endgenerate

wire [MEAN_BITS-1:0] scaled_luma = {luma, {FRAC_BITS{1'b0}}};

reg  [DITHER_BITS-1:0]       e2_dither;
reg  [MODES*8-1:0]           e2_mag;
reg  [MODES*MEAN_BITS-1:0]   e2_diff;
reg  [MODES*MEAN_BITS-1:0]   e2_mean;
reg  [MODES*VAR_BITS-1:0]    e2_var;
reg  [MODES*WEIGHT_BITS-1:0] e2_weight;

always @(posedge clk) begin
    e2_dither <= dither & dither_mask;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage1
        wire [MODE_BITS-1:0]   mode   = modes[(MODES-i)*MODE_BITS-1 -: MODE_BITS];
        wire [MEAN_BITS-1:0]   mean   = mode[MODE_BITS-1 -: MEAN_BITS];
        wire [VAR_BITS-1:0]    var_in = mode[WEIGHT_BITS +: VAR_BITS];
        wire [WEIGHT_BITS-1:0] weight = mode[WEIGHT_BITS-1:0];

        // Both signs of the distance are formed with the rounding term folded
        // in and one is picked, so a single carry chain sits in front of the
        // saturation.
        wire                 above = scaled_luma >= mean;
        wire [MEAN_BITS:0]   rise  = {1'b0, scaled_luma} - {1'b0, mean} + ROUND;
        wire [MEAN_BITS:0]   fall  = {1'b0, mean} - {1'b0, scaled_luma} + ROUND;
        wire [MEAN_BITS:0]   distance = above ? rise : fall;
        wire [8:0]           mag_wide = distance[MEAN_BITS:FRAC_BITS];
        wire [7:0]           mag = mag_wide[8] ? 8'hff : mag_wide[7:0];

        // Bit 0 of the difference equals bit 0 of the mean and is not stored.
        wire [MEAN_BITS:0]   diff  = {1'b0, scaled_luma} - {1'b0, mean};

        always @(posedge clk) begin
            e2_mag[i*8 +: 8] <= mag;
            e2_diff[i*MEAN_BITS +: MEAN_BITS] <= diff[MEAN_BITS:1];
            e2_mean[i*MEAN_BITS +: MEAN_BITS] <= mean;
            e2_var[i*VAR_BITS +: VAR_BITS] <= var_in;
            e2_weight[i*WEIGHT_BITS +: WEIGHT_BITS] <= weight;
        end
    end
endgenerate

// ============================================================================
// Stage 2: squares, threshold products, candidates
// ============================================================================

wire [STEP_BITS-1:0] dither_step = {{(STEP_BITS-DITHER_BITS){1'b0}}, e2_dither};

reg  [DITHER_BITS-1:0]       e3_dither;
reg  [MODES*(SQ_BITS-1)-1:0] e3_square;
reg  [MODES*LIM_BITS-1:0]    e3_limit;
reg  [MODES-1:0]             e3_live;
reg  [MODES*MEAN_BITS-1:0]   e3_mean;
reg  [MODES*MEAN_BITS-1:0]   e3_mean_up;
reg  [MODES*VAR_BITS-1:0]    e3_var;
reg  [MODES*WEIGHT_BITS-1:0] e3_weight_up;
reg  [MODES*WEIGHT_BITS-1:0] e3_weight_down;

always @(posedge clk) begin
    e3_dither <= e2_dither;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage2
        wire [7:0]             mag    = e2_mag[i*8 +: 8];
        wire [MEAN_BITS-1:0]   mean   = e2_mean[i*MEAN_BITS +: MEAN_BITS];
        wire [MEAN_BITS:0]     diff   = {e2_diff[i*MEAN_BITS +: MEAN_BITS], mean[0]};
        wire [WEIGHT_BITS-1:0] weight = e2_weight[i*WEIGHT_BITS +: WEIGHT_BITS];
        wire [VAR_BITS-1:0]    var_in = e2_var[i*VAR_BITS +: VAR_BITS];
        wire [STEP_BITS-1:0]   weight_wide = {{(STEP_BITS-WEIGHT_BITS){1'b0}}, weight};

        // Bit 1 of a square is always zero and is not stored.
        wire [SQ_BITS-1:0] square = mag * mag;
        wire [LV_BITS-1:0] limit  = match_limit * var_in;

        // Matched mean
        wire signed [STEP_BITS-1:0] mean_sum  = {diff[MEAN_BITS], diff} + dither_step;
        wire        [STEP_BITS-1:0] mean_step = mean_sum >>> shift;
        wire        [MEAN_BITS-1:0] mean_up   = mean + mean_step[MEAN_BITS-1:0];

        // Weight toward unit
        wire [STEP_BITS-1:0]   rise_sum  = UNIT - weight_wide + dither_step;
        wire [STEP_BITS-1:0]   rise_step = rise_sum >> shift;
        wire [WEIGHT_BITS:0]   rise_wide = {1'b0, weight} + rise_step[WEIGHT_BITS:0];
        wire [WEIGHT_BITS-1:0] weight_up = rise_wide[WEIGHT_BITS] ? WEIGHT_MAX : rise_wide[WEIGHT_BITS-1:0];

        // Weight toward zero
        wire signed [STEP_BITS-1:0]   fall_sum    = dither_step - weight_wide;
        wire        [STEP_BITS-1:0]   fall_step   = fall_sum >>> shift;
        wire        [WEIGHT_BITS-1:0] weight_down = weight + fall_step[WEIGHT_BITS-1:0];

        always @(posedge clk) begin
            e3_square[i*(SQ_BITS-1) +: SQ_BITS-1] <= {square[SQ_BITS-1:2], square[0]};
            e3_limit[i*LIM_BITS +: LIM_BITS] <= limit[LV_BITS-1:MATCH_SHIFT];
            e3_live[i] <= weight != 0;
            e3_mean[i*MEAN_BITS +: MEAN_BITS] <= mean;
            e3_mean_up[i*MEAN_BITS +: MEAN_BITS] <= mean_up;
            e3_var[i*VAR_BITS +: VAR_BITS] <= var_in;
            e3_weight_up[i*WEIGHT_BITS +: WEIGHT_BITS] <= weight_up;
            e3_weight_down[i*WEIGHT_BITS +: WEIGHT_BITS] <= weight_down;
        end
    end
endgenerate

// ============================================================================
// Stage 3: match, first-match select, variance target
// ============================================================================

wire [MODES-1:0] match;
wire [MODES-1:0] lead_match;

assign lead_match[0] = match[0];

generate
    for (i = 1; i < MODES; i = i + 1) begin : g_first
        assign lead_match[i] = match[i] && !(|match[i-1:0]);
    end
endgenerate

reg                          e4_hit;
reg  [MODES-1:0]             e4_select;
reg  [MODES*VSUM_BITS-1:0]   e4_var_sum;
reg  [MODES*MEAN_BITS-1:0]   e4_mean;
reg  [MODES*MEAN_BITS-1:0]   e4_mean_up;
reg  [MODES*VAR_BITS-1:0]    e4_var;
reg  [MODES*WEIGHT_BITS-1:0] e4_weight_up;
reg  [MODES*WEIGHT_BITS-1:0] e4_weight_down;

always @(posedge clk) begin
    e4_hit <= |match;
    e4_select <= lead_match;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage3
        wire [SQ_BITS-2:0]  stored = e3_square[i*(SQ_BITS-1) +: SQ_BITS-1];
        wire [SQ_BITS-1:0]  square = {stored[SQ_BITS-2:1], 1'b0, stored[0]};
        wire [LIM_BITS-1:0] limit  = e3_limit[i*LIM_BITS +: LIM_BITS];
        wire [VAR_BITS-1:0] var_in = e3_var[i*VAR_BITS +: VAR_BITS];

        wire [SQ_BITS-1:0]  limit_wide = {{(SQ_BITS-LIM_BITS){1'b0}}, limit};

        assign match[i] = e3_live[i] && (square <= limit_wide);

        // Variance target, saturated
        wire [SQ_BITS:0]    target_rounded = {1'b0, square} + VAR_HALF;
        wire [SQ_BITS:0]    target_shifted = target_rounded >> VAR_SHIFT;
        wire [VAR_BITS-1:0] target = (|target_shifted[SQ_BITS:VAR_BITS]) ? VAR_MAX : target_shifted[VAR_BITS-1:0];

        wire [VSUM_BITS-1:0] target_term = {{(VSUM_BITS-VAR_BITS){1'b0}}, target};
        wire [VSUM_BITS-1:0] var_term    = {{(VSUM_BITS-VAR_BITS){1'b0}}, var_in};
        wire [VSUM_BITS-1:0] dither_term = {{(VSUM_BITS-DITHER_BITS){1'b0}}, e3_dither};
        wire [VSUM_BITS-1:0] var_sum     = target_term - var_term + dither_term;

        always @(posedge clk) begin
            e4_var_sum[i*VSUM_BITS +: VSUM_BITS] <= var_sum;
            e4_mean[i*MEAN_BITS +: MEAN_BITS] <= e3_mean[i*MEAN_BITS +: MEAN_BITS];
            e4_mean_up[i*MEAN_BITS +: MEAN_BITS] <= e3_mean_up[i*MEAN_BITS +: MEAN_BITS];
            e4_var[i*VAR_BITS +: VAR_BITS] <= var_in;
            e4_weight_up[i*WEIGHT_BITS +: WEIGHT_BITS] <= e3_weight_up[i*WEIGHT_BITS +: WEIGHT_BITS];
            e4_weight_down[i*WEIGHT_BITS +: WEIGHT_BITS] <= e3_weight_down[i*WEIGHT_BITS +: WEIGHT_BITS];
        end
    end
endgenerate

// ============================================================================
// Stage 4: variance update, select, replacement
// ============================================================================

reg                          e5_hit;
reg  [MODES-1:0]             e5_select;
reg  [MODES*MEAN_BITS-1:0]   e5_mean;
reg  [MODES*VAR_BITS-1:0]    e5_var;
reg  [MODES*WEIGHT_BITS-1:0] e5_weight;

always @(posedge clk) begin
    e5_hit <= e4_hit;
    e5_select <= e4_select;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage4
        wire                   selected = e4_select[i];
        wire                   replace  = (i == MODES - 1) && !e4_hit;
        wire [VAR_BITS-1:0]    var_in   = e4_var[i*VAR_BITS +: VAR_BITS];

        wire signed [VSUM_BITS-1:0] var_sum  = e4_var_sum[i*VSUM_BITS +: VSUM_BITS];
        wire        [VSUM_BITS-1:0] var_step = var_sum >>> shift;
        wire        [VAR_BITS-1:0]  var_up   = var_in + var_step[VAR_BITS-1:0];

        wire [MEAN_BITS-1:0]   mean_kept   = selected ? e4_mean_up[i*MEAN_BITS +: MEAN_BITS] : e4_mean[i*MEAN_BITS +: MEAN_BITS];
        wire [VAR_BITS-1:0]    var_kept    = selected ? var_up : var_in;
        wire [WEIGHT_BITS-1:0] weight_kept = selected ? e4_weight_up[i*WEIGHT_BITS +: WEIGHT_BITS] : e4_weight_down[i*WEIGHT_BITS +: WEIGHT_BITS];
        wire [VAR_BITS-1:0]    var_held    = (var_kept < VAR_FLOOR) ? VAR_FLOOR : var_kept;

        wire [MEAN_BITS-1:0]   mean_next   = replace ? {late_luma, {FRAC_BITS{1'b0}}} : mean_kept;
        wire [VAR_BITS-1:0]    var_next    = replace ? VAR_START : var_held;
        wire [WEIGHT_BITS-1:0] weight_next = replace ? WEIGHT_START : weight_kept;

        always @(posedge clk) begin
            e5_mean[i*MEAN_BITS +: MEAN_BITS] <= mean_next;
            e5_var[i*VAR_BITS +: VAR_BITS] <= var_next;
            e5_weight[i*WEIGHT_BITS +: WEIGHT_BITS] <= weight_next;
        end
    end
endgenerate

// ============================================================================
// Stage 5: weight squares
// ============================================================================

reg                          e6_hit;
reg  [MODES-1:0]             e6_select;
reg  [MODES*MEAN_BITS-1:0]   e6_mean;
reg  [MODES*VAR_BITS-1:0]    e6_var;
reg  [MODES*WEIGHT_BITS-1:0] e6_weight;
reg  [MODES*(WSQ_BITS-2)-1:0] e6_weight_square;

always @(posedge clk) begin
    e6_hit <= e5_hit;
    e6_select <= e5_select;
    e6_mean <= e5_mean;
    e6_var <= e5_var;
    e6_weight <= e5_weight;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage5
        wire [WEIGHT_BITS-1:0] weight = e5_weight[i*WEIGHT_BITS +: WEIGHT_BITS];

        // Bit 1 of a square is zero and bit 0 equals bit 0 of the weight,
        // so neither is stored.
        wire [WSQ_BITS-1:0]    weight_square = weight * weight;

        always @(posedge clk) begin
            e6_weight_square[i*(WSQ_BITS-2) +: WSQ_BITS-2] <= weight_square[WSQ_BITS-1:2];
        end
    end
endgenerate

// ============================================================================
// Stages 6 and 7: cross products W'^2 x V'
// ============================================================================

// Each product is split on the variance into a low and a high part, which
// are registered and summed in the next stage, because the product is
// wider than 8x8.

reg                          e7_hit;
reg  [MODES-1:0]             e7_select;
reg  [MODES*MEAN_BITS-1:0]   e7_mean;
reg  [MODES*VAR_BITS-1:0]    e7_var;
reg  [MODES*WEIGHT_BITS-1:0] e7_weight;
reg  [2*PAIRS*PART_BITS-1:0] e7_low;
reg  [2*PAIRS*PART_BITS-1:0] e7_high;

reg                          e8_hit;
reg  [MODES-1:0]             e8_select;
reg  [MODES*MEAN_BITS-1:0]   e8_mean;
reg  [MODES*VAR_BITS-1:0]    e8_var;
reg  [MODES*WEIGHT_BITS-1:0] e8_weight;
reg  [2*PAIRS*PROD_BITS-1:0] e8_product;

always @(posedge clk) begin
    e7_hit <= e6_hit;
    e7_select <= e6_select;
    e7_mean <= e6_mean;
    e7_var <= e6_var;
    e7_weight <= e6_weight;
    e8_hit <= e7_hit;
    e8_select <= e7_select;
    e8_mean <= e7_mean;
    e8_var <= e7_var;
    e8_weight <= e7_weight;
end

// Product 2p is W'^2 of the earlier mode of pair p times V' of the later
// one, product 2p+1 the reverse.
generate
    for (i = 0; i < MODES; i = i + 1) begin : g_first_mode
        for (j = i + 1; j < MODES; j = j + 1) begin : g_second_mode
            localparam PAIR = i * MODES - i * (i + 1) / 2 + (j - i - 1);

            wire [WSQ_BITS-3:0] stored_first  = e6_weight_square[i*(WSQ_BITS-2) +: WSQ_BITS-2];
            wire [WSQ_BITS-3:0] stored_second = e6_weight_square[j*(WSQ_BITS-2) +: WSQ_BITS-2];
            wire [WSQ_BITS-1:0] square_first  = {stored_first, 1'b0, e6_weight[i*WEIGHT_BITS]};
            wire [WSQ_BITS-1:0] square_second = {stored_second, 1'b0, e6_weight[j*WEIGHT_BITS]};
            wire [VAR_BITS-1:0] var_first     = e6_var[i*VAR_BITS +: VAR_BITS];
            wire [VAR_BITS-1:0] var_second    = e6_var[j*VAR_BITS +: VAR_BITS];

            wire [PART_BITS-1:0] low_forward   = square_first * var_second[LOW_BITS-1:0];
            wire [PART_BITS-1:0] high_forward  = square_first * var_second[VAR_BITS-1:LOW_BITS];
            wire [PART_BITS-1:0] low_backward  = square_second * var_first[LOW_BITS-1:0];
            wire [PART_BITS-1:0] high_backward = square_second * var_first[VAR_BITS-1:LOW_BITS];

            always @(posedge clk) begin
                e7_low[(2*PAIR)*PART_BITS +: PART_BITS] <= low_forward;
                e7_high[(2*PAIR)*PART_BITS +: PART_BITS] <= high_forward;
                e7_low[(2*PAIR+1)*PART_BITS +: PART_BITS] <= low_backward;
                e7_high[(2*PAIR+1)*PART_BITS +: PART_BITS] <= high_backward;
            end
        end
    end

    for (i = 0; i < 2 * PAIRS; i = i + 1) begin : g_product
        wire [PART_BITS-1:0] low  = e7_low[i*PART_BITS +: PART_BITS];
        wire [PART_BITS-1:0] high = e7_high[i*PART_BITS +: PART_BITS];
        wire [PROD_BITS-1:0] product = {{(PROD_BITS-PART_BITS){1'b0}}, low} + {high, {LOW_BITS{1'b0}}};

        always @(posedge clk) begin
            e8_product[i*PROD_BITS +: PROD_BITS] <= product;
        end
    end
endgenerate

// ============================================================================
// Stage 8: rank positions, weight ahead of the match
// ============================================================================

// ahead[a*MODES+b] is set when mode a ranks ahead of mode b. Ties keep the
// stored order.
wire [MODES*MODES-1:0] ahead;

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_ahead_self
        assign ahead[i*MODES+i] = 1'b0;
    end

    for (i = 0; i < MODES; i = i + 1) begin : g_ahead_first
        for (j = i + 1; j < MODES; j = j + 1) begin : g_ahead_second
            localparam PAIR = i * MODES - i * (i + 1) / 2 + (j - i - 1);

            wire [PROD_BITS-1:0] forward  = e8_product[(2*PAIR)*PROD_BITS +: PROD_BITS];
            wire [PROD_BITS-1:0] backward = e8_product[(2*PAIR+1)*PROD_BITS +: PROD_BITS];
            wire                 precedes = forward >= backward;

            assign ahead[i*MODES+j] = precedes;
            assign ahead[j*MODES+i] = !precedes;
        end
    end
endgenerate

reg  [MODES*POS_BITS-1:0]    position;
reg  [SUM_BITS-1:0]          weight_sum;
integer                      row;
integer                      column;

always @* begin
    position = {MODES*POS_BITS{1'b0}};
    weight_sum = {SUM_BITS{1'b0}};
    for (column = 0; column < MODES; column = column + 1) begin
        for (row = 0; row < MODES; row = row + 1) begin
            if (ahead[row*MODES+column]) begin
                position[column*POS_BITS +: POS_BITS] = position[column*POS_BITS +: POS_BITS] + 1'b1;
            end
            if (ahead[row*MODES+column] && e8_select[column]) begin
                weight_sum = weight_sum + {{(SUM_BITS-WEIGHT_BITS){1'b0}}, e8_weight[row*WEIGHT_BITS +: WEIGHT_BITS]};
            end
        end
    end
end

reg                          e9_hit;
reg  [SUM_BITS-1:0]          e9_weight_sum;
reg  [MODES*POS_BITS-1:0]    e9_position;
reg  [MODES*MODE_BITS-1:0]   e9_mode;

always @(posedge clk) begin
    e9_hit <= e8_hit;
    e9_weight_sum <= weight_sum;
    e9_position <= position;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_stage8
        always @(posedge clk) begin
            e9_mode[i*MODE_BITS +: MODE_BITS] <= {e8_mean[i*MEAN_BITS +: MEAN_BITS], e8_var[i*VAR_BITS +: VAR_BITS], e8_weight[i*WEIGHT_BITS +: WEIGHT_BITS]};
        end
    end
endgenerate

// ============================================================================
// Stage 9: reorder
// ============================================================================

reg                          e10_hit;
reg  [SUM_BITS-1:0]          e10_weight_sum;
reg  [MODES*MODE_BITS-1:0]   e10_ranked;

always @(posedge clk) begin
    e10_hit <= e9_hit;
    e10_weight_sum <= e9_weight_sum;
end

generate
    for (i = 0; i < MODES; i = i + 1) begin : g_rank
        localparam [POS_BITS-1:0] RANK = i;

        reg [MODE_BITS-1:0] slot;
        integer source;

        always @* begin
            slot = {MODE_BITS{1'b0}};
            for (source = 0; source < MODES; source = source + 1) begin
                if (e9_position[source*POS_BITS +: POS_BITS] == RANK) begin
                    slot = slot | e9_mode[source*MODE_BITS +: MODE_BITS];
                end
            end
        end

        always @(posedge clk) begin
            e10_ranked[(MODES-1-i)*MODE_BITS +: MODE_BITS] <= slot;
        end
    end
endgenerate

assign ranked = e10_ranked;
assign hit = e10_hit;
assign weight_ahead = e10_weight_sum;

endmodule
