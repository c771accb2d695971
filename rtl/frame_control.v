// ============================================================================
// frame_control.v          Settings sets, frame counting and input hold
// ============================================================================

module frame_control (
    input  wire        clk,
    input  wire        rst,
    input  wire        stall,

    input  wire        settings_load,
    input  wire [92:0] settings,
    input  wire        status_taken,
    output wire [15:0] frame_count,
    output wire [2:0]  error_events,

    input  wire        luma_counted,
    input  wire [2:0]  luma_backlog,
    output wire        admit_rem0,
    output wire        admit_rem1,
    output wire        admit_rem2,

    input  wire        resync_start,
    input  wire        resync_ready,
    output wire        restart,
    output wire        settings_ready,

    input  wire        luma_framing_error,
    input  wire        state_framing_error,
    input  wire        frame_number_error,

    input  wire        frame_done,

    output wire [11:0] width,
    output wire [11:0] height,
    output wire [11:0] width_last,
    output wire [11:0] height_last,
    output wire [3:0]  lt_shift,
    output wire [3:0]  st_shift,
    output wire [7:0]  lt_match,
    output wire [7:0]  st_match,
    output wire [5:0]  lt_background,
    output wire [4:0]  st_background,
    output wire [7:0]  static_threshold,
    output wire [3:0]  decay,
    output wire [10:0] frame_edge_threshold,
    output wire [10:0] bg_edge_threshold
);

    // Pipeline ticks to wait after a framing mismatch. The pixels paired
    // before it are past every stage that reads settings well within this.
    localparam [4:0] DRAIN_TICKS = 5'd31;

    // ------------------------------------------------------------------------
    // Pending and active sets
    // ------------------------------------------------------------------------

    reg [92:0] pending;
    reg        pending_valid;
    reg [92:0] active;
    reg        active_valid;
    reg [11:0] width_last_q;
    reg [11:0] width_second_last_q;
    reg [11:0] height_last_q;

    reg [11:0] admit_x;
    reg [11:0] admit_y;
    reg        admit_done;
    reg [4:0]  drain_count;

    wire       pipe_tick     = !stall;
    wire       done_tick     = frame_done && pipe_tick;
    wire       frame_release = admit_done && done_tick;
    wire       drained       = (drain_count == 5'd0);

    assign restart = resync_ready && drained && active_valid;

    // A frame starts with its first luma beat after the flush of the frame
    // before, or with the restart after a resynchronization, whose frame
    // start beats are already held. A set arriving between frames is
    // therefore used by the next frame.
    reg        frame_started;
    wire       first_beat    = luma_counted && !frame_started;
    wire       frame_start   = (!active_valid && pending_valid) || first_beat || restart;
    wire       activate      = frame_start && pending_valid;

    always @(posedge clk) begin
        if (rst)
            frame_started <= 1'b0;
        else if (restart)
            frame_started <= 1'b1;
        else if (frame_release)
            frame_started <= 1'b0;
        else if (luma_counted)
            frame_started <= 1'b1;
    end

    // A set captured together with a frame start waits for the next one
    always @(posedge clk) begin
        if (rst)
            pending_valid <= 1'b0;
        else if (settings_load)
            pending_valid <= 1'b1;
        else if (activate)
            pending_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (settings_load)
            pending <= settings;
    end

    always @(posedge clk) begin
        if (rst)
            active_valid <= 1'b0;
        else if (activate)
            active_valid <= 1'b1;
    end

    // Derived geometry
    wire [11:0] pending_width  = pending[11:0];
    wire [11:0] pending_height = pending[23:12];

    always @(posedge clk) begin
        if (activate) begin
            active              <= pending;
            width_last_q        <= pending_width - 12'd1;
            width_second_last_q <= pending_width - 12'd2;
            height_last_q       <= pending_height - 12'd1;
        end
    end

    assign settings_ready = active_valid;

    // ------------------------------------------------------------------------
    // Luma admission count
    // ------------------------------------------------------------------------

    wire admit_x_last        = (admit_x == width_last_q);
    wire admit_x_second_last = (admit_x == width_second_last_q);
    wire admit_y_last        = (admit_y == height_last_q);

    always @(posedge clk) begin
        if (rst) begin
            admit_x    <= 12'd0;
            admit_y    <= 12'd0;
            admit_done <= 1'b0;
        end else if (restart) begin
            admit_x    <= {9'd0, luma_backlog};
            admit_y    <= 12'd0;
            admit_done <= 1'b0;
        end else if (frame_release) begin
            admit_x    <= 12'd0;
            admit_y    <= 12'd0;
            admit_done <= 1'b0;
        end else if (luma_counted) begin
            if (admit_x_last) begin
                admit_x <= 12'd0;
                if (admit_y_last) begin
                    admit_y    <= 12'd0;
                    admit_done <= 1'b1;
                end else begin
                    admit_y <= admit_y + 12'd1;
                end
            end else begin
                admit_x <= admit_x + 12'd1;
            end
        end
    end

    assign admit_rem0 = admit_done;
    assign admit_rem1 = !admit_done && admit_y_last && admit_x_last;
    assign admit_rem2 = !admit_done && admit_y_last && admit_x_second_last;

    // ------------------------------------------------------------------------
    // Drain after a mismatch
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            drain_count <= 5'd0;
        else if (resync_start)
            drain_count <= DRAIN_TICKS;
        else if (!drained && pipe_tick)
            drain_count <= drain_count - 5'd1;
    end

    // ------------------------------------------------------------------------
    // Frame count and error events
    // ------------------------------------------------------------------------

    reg [15:0] frame_count_q;
    reg [2:0]  error_events_q;

    always @(posedge clk) begin
        if (rst)
            frame_count_q <= 16'd0;
        else if (done_tick)
            frame_count_q <= frame_count_q + 16'd1;
    end

    wire [2:0] error_raised = {frame_number_error, state_framing_error, luma_framing_error};

    always @(posedge clk) begin
        if (rst)
            error_events_q <= 3'b000;
        else
            error_events_q <= (status_taken ? 3'b000 : error_events_q) | error_raised;
    end

    assign frame_count  = frame_count_q;
    assign error_events = error_events_q;

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------

    assign width                = active[11:0];
    assign height               = active[23:12];
    assign width_last           = width_last_q;
    assign height_last          = height_last_q;
    assign lt_shift             = active[27:24];
    assign st_shift             = active[31:28];
    assign lt_match             = active[39:32];
    assign st_match             = active[47:40];
    assign lt_background        = active[53:48];
    assign st_background        = active[58:54];
    assign static_threshold     = active[66:59];
    assign decay                = active[70:67];
    assign frame_edge_threshold = active[81:71];
    assign bg_edge_threshold    = active[92:82];

endmodule
