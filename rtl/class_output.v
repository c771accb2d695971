// ============================================================================
// class_output.v           Class byte assembly and thresholds
// ============================================================================

module class_output (
    input  wire        pipe_clk,
    input  wire        rst,

    input  wire [10:0] frame_edge_threshold,
    input  wire [10:0] bg_edge_threshold,

    input  wire        edge_valid,
    input  wire        edge_first,
    input  wire        edge_last,
    input  wire [7:0]  edge_frame,
    input  wire [1:0]  edge_code,
    input  wire        edge_boundary,
    input  wire [10:0] frame_magnitude,
    input  wire [10:0] background_magnitude,

    output reg         cls_valid,
    output reg  [7:0]  cls_data,
    output reg         cls_first,
    output reg  [7:0]  cls_frame,
    output reg         cls_last
);

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------

    // After a framing mismatch the next frame may start with new settings
    // while the last bytes of the cut frame are still in the edge stages.
    // The thresholds are therefore taken at byte (0, 0) of each frame and
    // held for its other bytes.
    reg  [10:0] frame_threshold;
    reg  [10:0] background_threshold;

    wire        frame_start = edge_valid & edge_first;

    always @(posedge pipe_clk) begin
        if (frame_start) begin
            frame_threshold      <= frame_edge_threshold;
            background_threshold <= bg_edge_threshold;
        end
    end

    wire [10:0] frame_limit      = frame_start ? frame_edge_threshold : frame_threshold;
    wire [10:0] background_limit = frame_start ? bg_edge_threshold : background_threshold;

    wire        frame_edge       = frame_magnitude >= frame_limit;
    wire        background_edge  = background_magnitude >= background_limit;

    // ------------------------------------------------------------------------
    // Class byte, edge 15
    // ------------------------------------------------------------------------

    always @(posedge pipe_clk) begin
        if (rst)
            cls_valid <= 1'b0;
        else
            cls_valid <= edge_valid;
    end

    // Frame number only on the frame start, so tuser is zero elsewhere
    always @(posedge pipe_clk) begin
        cls_data  <= {3'b000, background_edge, frame_edge, edge_boundary, edge_code};
        cls_first <= frame_start;
        cls_frame <= frame_start ? edge_frame : 8'd0;
        cls_last  <= edge_valid & edge_last;
    end

endmodule
