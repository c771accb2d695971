// ============================================================================
// edge_compare.v           3x3 windows, Sobel magnitudes, static boundary
// ============================================================================

module edge_compare (
    input  wire        pipe_clk,
    input  wire        rst,

    input  wire        column_shift,
    input  wire [53:0] column,
    input  wire        byte_valid,
    input  wire        byte_first,
    input  wire        byte_last,
    input  wire        byte_left,
    input  wire        byte_top,
    input  wire        byte_flush,
    input  wire        byte_tile_start,
    input  wire        byte_tile_zero,
    input  wire [7:0]  byte_frame,

    output reg         edge_valid,
    output reg         edge_first,
    output reg         edge_last,
    output reg         edge_left,
    output reg         edge_top,
    output reg         edge_flush,
    output reg         edge_tile_start,
    output reg         edge_tile_zero,
    output reg  [7:0]  edge_frame,
    output reg  [1:0]  edge_code,
    output reg         edge_boundary,
    output wire [10:0] frame_magnitude,
    output wire [10:0] background_magnitude
);

    // ------------------------------------------------------------------------
    // Window columns, edge 12
    // ------------------------------------------------------------------------

    reg  [53:0] window_left;
    reg  [53:0] window_centre;

    always @(posedge pipe_clk) begin
        if (column_shift) begin
            window_left   <= window_centre;
            window_centre <= column;
        end
    end

    // ------------------------------------------------------------------------
    // Border replication
    // ------------------------------------------------------------------------

    wire [53:0] left  = byte_left ? window_centre : window_left;
    wire [53:0] right = byte_last ? window_centre : column;

    wire [17:0] top_left      = byte_top   ? left[35:18]          : left[17:0];
    wire [17:0] top_centre    = byte_top   ? window_centre[35:18] : window_centre[17:0];
    wire [17:0] top_right     = byte_top   ? right[35:18]         : right[17:0];
    wire [17:0] middle_left   = left[35:18];
    wire [1:0]  centre_code   = window_centre[35:34];
    wire [17:0] middle_right  = right[35:18];
    wire [17:0] bottom_left   = byte_flush ? left[35:18]          : left[53:36];
    wire [17:0] bottom_centre = byte_flush ? window_centre[35:18] : window_centre[53:36];
    wire [17:0] bottom_right  = byte_flush ? right[35:18]         : right[53:36];

    // ------------------------------------------------------------------------
    // Sobel sums, edge 13
    // ------------------------------------------------------------------------

    wire [9:0]  luma_left   = {2'd0, top_left[7:0]} + {1'b0, middle_left[7:0], 1'b0} + {2'd0, bottom_left[7:0]};
    wire [9:0]  luma_right  = {2'd0, top_right[7:0]} + {1'b0, middle_right[7:0], 1'b0} + {2'd0, bottom_right[7:0]};
    wire [9:0]  luma_top    = {2'd0, top_left[7:0]} + {1'b0, top_centre[7:0], 1'b0} + {2'd0, top_right[7:0]};
    wire [9:0]  luma_bottom = {2'd0, bottom_left[7:0]} + {1'b0, bottom_centre[7:0], 1'b0} + {2'd0, bottom_right[7:0]};

    wire [9:0]  mean_left   = {2'd0, top_left[15:8]} + {1'b0, middle_left[15:8], 1'b0} + {2'd0, bottom_left[15:8]};
    wire [9:0]  mean_right  = {2'd0, top_right[15:8]} + {1'b0, middle_right[15:8], 1'b0} + {2'd0, bottom_right[15:8]};
    wire [9:0]  mean_top    = {2'd0, top_left[15:8]} + {1'b0, top_centre[15:8], 1'b0} + {2'd0, top_right[15:8]};
    wire [9:0]  mean_bottom = {2'd0, bottom_left[15:8]} + {1'b0, bottom_centre[15:8], 1'b0} + {2'd0, bottom_right[15:8]};

    reg  [10:0] frame_gx;
    reg  [10:0] frame_gy;
    reg  [10:0] background_gx;
    reg  [10:0] background_gy;

    always @(posedge pipe_clk) begin
        frame_gx      <= {1'b0, luma_right} - {1'b0, luma_left};
        frame_gy      <= {1'b0, luma_bottom} - {1'b0, luma_top};
        background_gx <= {1'b0, mean_right} - {1'b0, mean_left};
        background_gy <= {1'b0, mean_bottom} - {1'b0, mean_top};
    end

    // ------------------------------------------------------------------------
    // Static boundary, edge 13
    // ------------------------------------------------------------------------

    wire [7:0]  neighbour_static = {
        top_left[17:16] == 2'd3,    top_centre[17:16] == 2'd3,    top_right[17:16] == 2'd3,
        middle_left[17:16] == 2'd3,                               middle_right[17:16] == 2'd3,
        bottom_left[17:16] == 2'd3, bottom_centre[17:16] == 2'd3, bottom_right[17:16] == 2'd3
    };

    reg  [1:0]  code_e13;
    reg         boundary_e13;

    always @(posedge pipe_clk) begin
        code_e13     <= centre_code;
        boundary_e13 <= (centre_code == 2'd3) & ~(&neighbour_static);
    end

    // ------------------------------------------------------------------------
    // Descriptor, edges 13 and 14
    // ------------------------------------------------------------------------

    reg         valid_e13;
    reg         first_e13;
    reg         last_e13;
    reg         left_e13;
    reg         top_e13;
    reg         flush_e13;
    reg         tile_start_e13;
    reg         tile_zero_e13;
    reg  [7:0]  frame_e13;

    always @(posedge pipe_clk) begin
        if (rst) begin
            valid_e13  <= 1'b0;
            edge_valid <= 1'b0;
        end else begin
            valid_e13  <= byte_valid;
            edge_valid <= valid_e13;
        end
    end

    always @(posedge pipe_clk) begin
        first_e13       <= byte_first;
        last_e13        <= byte_last;
        left_e13        <= byte_left;
        top_e13         <= byte_top;
        flush_e13       <= byte_flush;
        tile_start_e13  <= byte_tile_start;
        tile_zero_e13   <= byte_tile_zero;
        frame_e13       <= byte_frame;

        edge_first      <= first_e13;
        edge_last       <= last_e13;
        edge_left       <= left_e13;
        edge_top        <= top_e13;
        edge_flush      <= flush_e13;
        edge_tile_start <= tile_start_e13;
        edge_tile_zero  <= tile_zero_e13;
        edge_frame      <= frame_e13;
        edge_code       <= code_e13;
        edge_boundary   <= boundary_e13;
    end

    // ------------------------------------------------------------------------
    // Magnitudes, edge 14
    // ------------------------------------------------------------------------

    wire [10:0] frame_abs_x      = frame_gx[10]      ? -frame_gx      : frame_gx;
    wire [10:0] frame_abs_y      = frame_gy[10]      ? -frame_gy      : frame_gy;
    wire [10:0] background_abs_x = background_gx[10] ? -background_gx : background_gx;
    wire [10:0] background_abs_y = background_gy[10] ? -background_gy : background_gy;

    // |Gx| and |Gy| have the same parity, so a magnitude is always even and
    // only its upper ten bits are stored.
    reg  [9:0]  frame_half;
    reg  [9:0]  background_half;

    always @(posedge pipe_clk) begin
        frame_half      <= frame_abs_x[10:1] + frame_abs_y[10:1] + {9'd0, frame_abs_x[0]};
        background_half <= background_abs_x[10:1] + background_abs_y[10:1] + {9'd0, background_abs_x[0]};
    end

    assign frame_magnitude      = {frame_half, 1'b0};
    assign background_magnitude = {background_half, 1'b0};

endmodule
