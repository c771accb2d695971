// ============================================================================
// settings_sync.v          Settings and status crossings, hclk and core
// ============================================================================

module settings_sync (
    input  wire        hclk,
    input  wire        hrst,
    input  wire        clk,
    input  wire        rst,

    input  wire [92:0] staged,
    input  wire        commit,
    output wire        commit_busy,
    output wire        core_in_reset,
    output wire        status_load,
    output wire [15:0] status_frame_count,
    output wire [2:0]  status_errors,

    output wire        settings_load,
    output wire [92:0] settings,
    input  wire [15:0] frame_count,
    input  wire [2:0]  error_events,
    output wire        status_taken
);

    reg        settings_ack;
    reg        status_ack;

    // ========================================================================
    // Settings, hclk side
    // ========================================================================

    reg        settings_req;
    reg        settings_req_prev;
    reg [92:0] committed;
    reg        commit_pending;
    reg        resend_pending;

    wire       settings_ack_hclk;
    wire       core_reset_hclk;

    sync_2ff u_settings_ack_sync (
        .clk (hclk),
        .d   (settings_ack),
        .q   (settings_ack_hclk)
    );

    sync_2ff u_core_reset_sync (
        .clk (hclk),
        .d   (rst),
        .q   (core_reset_hclk)
    );

    // The committed set changes only once the request has been low for two
    // edges and the acknowledge is low, so a request dropped by a reset can
    // never be sampled by the core over changing data.
    wire settings_idle = !settings_req && !settings_req_prev && !settings_ack_hclk;
    wire send_start    = settings_idle && !hrst && !core_reset_hclk &&
                         (commit_pending || resend_pending);

    // Transfer handshake
    always @(posedge hclk) begin
        settings_req_prev <= settings_req;
        if (hrst && core_reset_hclk)
            settings_req <= 1'b0;
        else if (settings_req)
            settings_req <= !settings_ack_hclk;
        else
            settings_req <= send_start;
    end

    // An hclk reset clears the commit request but not an open transfer
    always @(posedge hclk) begin
        if (hrst)
            commit_pending <= 1'b0;
        else if (commit)
            commit_pending <= 1'b1;
        else if (send_start)
            commit_pending <= 1'b0;
    end

    // Resend after a core reset
    always @(posedge hclk) begin
        if (core_reset_hclk)
            resend_pending <= 1'b1;
        else if (send_start)
            resend_pending <= 1'b0;
    end

    // The staged registers hold their defaults during an hclk reset, so the
    // same copy returns the committed set to its defaults.
    always @(posedge hclk) begin
        if (settings_idle && (hrst || (send_start && commit_pending)))
            committed <= staged;
    end

    assign commit_busy   = commit_pending || settings_req || settings_ack_hclk;
    assign core_in_reset = core_reset_hclk;

    // ========================================================================
    // Settings, core side
    // ========================================================================

    wire settings_req_core;

    sync_2ff u_settings_req_sync (
        .clk (clk),
        .d   (settings_req),
        .q   (settings_req_core)
    );

    // The acknowledge follows the request also in reset, so an open transfer
    // is completed and discarded while the core is held.
    always @(posedge clk) begin
        settings_ack <= settings_req_core;
    end

    assign settings_load = settings_req_core && !settings_ack && !rst;
    assign settings      = committed;

    // ========================================================================
    // Status, core side
    // ========================================================================

    reg        status_req;
    reg [18:0] status_hold;
    wire       status_ack_core;

    sync_2ff u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_core)
    );

    wire status_idle  = !status_req && !status_ack_core;
    wire status_start = status_idle && !rst;

    always @(posedge clk) begin
        if (rst)
            status_req <= 1'b0;
        else if (status_req)
            status_req <= !status_ack_core;
        else
            status_req <= status_start;
    end

    always @(posedge clk) begin
        if (status_start)
            status_hold <= {error_events, frame_count};
    end

    assign status_taken = status_start;

    // ========================================================================
    // Status, hclk side
    // ========================================================================

    wire status_req_hclk;

    sync_2ff u_status_req_sync (
        .clk (hclk),
        .d   (status_req),
        .q   (status_req_hclk)
    );

    // Acknowledge follows the request, also in reset
    always @(posedge hclk) begin
        status_ack <= status_req_hclk;
    end

    assign status_load        = status_req_hclk && !status_ack && !hrst;
    assign status_frame_count = status_hold[15:0];
    assign status_errors      = status_hold[18:16];

endmodule
