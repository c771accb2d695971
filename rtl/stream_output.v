// ============================================================================
// stream_output.v          Output registers, skid buffers and stall
// ============================================================================

module stream_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    output wire         pipe_clk,
    output wire         stall,

    input  wire         mix_valid,
    input  wire [127:0] mix_state,
    input  wire         mix_first,
    input  wire [7:0]   mix_frame,
    input  wire         mix_row_last,

    input  wire         cls_valid,
    input  wire [7:0]   cls_data,
    input  wire         cls_first,
    input  wire [7:0]   cls_frame,
    input  wire         cls_last,

    input  wire         tile_valid,
    input  wire [63:0]  tile_data,
    input  wire         tile_first,
    input  wire [7:0]   tile_frame,
    input  wire         tile_last,

    output wire [127:0] state_out_tdata,
    output wire         state_out_tvalid,
    input  wire         state_out_tready,
    output wire [8:0]   state_out_tuser,
    output wire         state_out_tlast,

    output wire [7:0]   class_out_tdata,
    output wire         class_out_tvalid,
    input  wire         class_out_tready,
    output wire [8:0]   class_out_tuser,
    output wire         class_out_tlast,

    output wire [63:0]  tile_out_tdata,
    output wire         tile_out_tvalid,
    input  wire         tile_out_tready,
    output wire [8:0]   tile_out_tuser,
    output wire         tile_out_tlast
);

    reg stall_q;

    // ------------------------------------------------------------------------
    // Beats taken from the pipeline
    // ------------------------------------------------------------------------

    wire       state_take = mix_valid  && !stall_q;
    wire       class_take = cls_valid  && !stall_q;
    wire       tile_take  = tile_valid && !stall_q;

    wire [8:0] state_user = {mix_first  ? mix_frame  : 8'd0, mix_first};
    wire [8:0] class_user = {cls_first  ? cls_frame  : 8'd0, cls_first};
    wire [8:0] tile_user  = {tile_first ? tile_frame : 8'd0, tile_first};

    // ------------------------------------------------------------------------
    // Output registers and skid buffers
    // ------------------------------------------------------------------------

    wire state_nearly_full;
    wire class_nearly_full;
    wire tile_nearly_full;

    skid_buffer #(.WIDTH(138)) u_state_skid (
        .clk         (clk),
        .rst         (rst),
        .take        (state_take),
        .in_data     ({mix_row_last, state_user, mix_state}),
        .out_ready   (state_out_tready),
        .out_valid   (state_out_tvalid),
        .out_data    ({state_out_tlast, state_out_tuser, state_out_tdata}),
        .nearly_full (state_nearly_full)
    );

    skid_buffer #(.WIDTH(18)) u_class_skid (
        .clk         (clk),
        .rst         (rst),
        .take        (class_take),
        .in_data     ({cls_last, class_user, cls_data}),
        .out_ready   (class_out_tready),
        .out_valid   (class_out_tvalid),
        .out_data    ({class_out_tlast, class_out_tuser, class_out_tdata}),
        .nearly_full (class_nearly_full)
    );

    skid_buffer #(.WIDTH(74)) u_tile_skid (
        .clk         (clk),
        .rst         (rst),
        .take        (tile_take),
        .in_data     ({tile_last, tile_user, tile_data}),
        .out_ready   (tile_out_tready),
        .out_valid   (tile_out_tvalid),
        .out_data    ({tile_out_tlast, tile_out_tuser, tile_out_tdata}),
        .nearly_full (tile_nearly_full)
    );

    // ------------------------------------------------------------------------
    // Stall and pipeline clock
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            stall_q <= 1'b0;
        else
            stall_q <= state_nearly_full || class_nearly_full || tile_nearly_full;
    end

    assign stall = stall_q;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (!stall_q),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

endmodule
