// ============================================================================
// persistence.v            Foreground flags, persistence and class code
// ============================================================================

module persistence #(
    parameter LT_MODES    = 3,
    parameter LT_SUM_BITS = (LT_MODES > 2) ? 7 : 6
) (
    input                    clk,
    input                    lt_hit,
    input  [LT_SUM_BITS-1:0] lt_weight_ahead,
    input                    st_hit,
    input  [4:0]             st_weight_ahead,
    input  [LT_MODES*26-1:0] lt_ranked,
    input  [41:0]            st_ranked,
    input  [7:0]             count,
    input  [5:0]             lt_background,
    input  [4:0]             st_background,
    input  [7:0]             static_threshold,
    input  [3:0]             decay,
    output [127:0]           state,
    output [1:0]             code,
    output [7:0]             bg_mean
);

// ============================================================================
// Foreground flags
// ============================================================================

wire lt_background_pixel = lt_hit && (lt_weight_ahead <= {{(LT_SUM_BITS-6){1'b0}}, lt_background});
wire st_background_pixel = st_hit && (st_weight_ahead <= st_background);
wire count_up = !lt_background_pixel && st_background_pixel;

// ============================================================================
// Persistence counter and static decision
// ============================================================================

wire [7:0] count_inc    = (count == 8'hff) ? 8'hff : count + 8'd1;
wire [8:0] count_dec    = {1'b0, count} - {5'b00000, decay};
wire [7:0] count_fall   = count_dec[8] ? 8'h00 : count_dec[7:0];
wire [7:0] count_next   = count_up ? count_inc : count_fall;
wire       static_pixel = count_next >= static_threshold;

reg  [1:0] code_next;

always @* begin
    if (static_pixel) begin
        code_next = 2'd3;
    end else if (lt_background_pixel) begin
        code_next = 2'd0;
    end else if (st_background_pixel) begin
        code_next = 2'd2;
    end else begin
        code_next = 2'd1;
    end
end

// ============================================================================
// Background mean
// ============================================================================

// The rounded mean can reach 256 only from a mean above 4087, which a word
// from the DMA may hold on an unmatched mode, so it saturates at 255.
wire [11:0] top_mean  = lt_ranked[LT_MODES*26-1 -: 12];
wire [12:0] top_round = {1'b0, top_mean} + 13'd8;
wire [7:0]  mean_next = top_round[12] ? 8'hff : top_round[11:4];

// ============================================================================
// State word
// ============================================================================

reg  [LT_MODES*26+49:0] state_q;
reg  [1:0]              code_q;
reg  [7:0]              bg_mean_q;

always @(posedge clk) begin
    state_q <= {count_next, lt_ranked, st_ranked};
    code_q <= code_next;
    bg_mean_q <= mean_next;
end

// Only the long-term modes in use are registered. An unused third slot is
// driven as zero after the register.
generate
    if (LT_MODES == 3) begin : g_three
        assign state = state_q;
    end else begin : g_two
        assign state = {state_q[LT_MODES*26+49:42], 26'd0, state_q[41:0]};
    end
endgenerate

assign code = code_q;
assign bg_mean = bg_mean_q;

endmodule
