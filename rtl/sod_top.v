// ============================================================================
// sod_top.v                Static-object detector pixel pipeline, top level
// ============================================================================

module sod_top #(
    parameter LT_MODES = 3
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [127:0] state_in_tdata,
    input  wire         state_in_tvalid,
    output wire         state_in_tready,
    input  wire [8:0]   state_in_tuser,
    input  wire         state_in_tlast,

    output wire [127:0] state_out_tdata,
    output wire         state_out_tvalid,
    input  wire         state_out_tready,
    output wire [8:0]   state_out_tuser,
    output wire         state_out_tlast,

    input  wire [7:0]   luma_in_tdata,
    input  wire         luma_in_tvalid,
    output wire         luma_in_tready,
    input  wire [8:0]   luma_in_tuser,
    input  wire         luma_in_tlast,

    output wire [7:0]   class_out_tdata,
    output wire         class_out_tvalid,
    input  wire         class_out_tready,
    output wire [8:0]   class_out_tuser,
    output wire         class_out_tlast,

    output wire [63:0]  tile_out_tdata,
    output wire         tile_out_tvalid,
    input  wire         tile_out_tready,
    output wire [8:0]   tile_out_tuser,
    output wire         tile_out_tlast,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk = core_clk;
    wire pipe_clk;
    wire stall;

    wire core_rst_n_sync;
    wire hresetn_sync;

    sync_2ff u_core_reset_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    sync_2ff u_ahb_reset_sync (
        .clk (hclk),
        .d   (hresetn),
        .q   (hresetn_sync)
    );

    // Test mode takes the raw pins, so scan can hold the logic in reset
    wire rst;
    wire hrst;

    reset_select u_core_reset_select (
        .test_mode (test_mode),
        .raw_n     (core_rst_n),
        .synced_n  (core_rst_n_sync),
        .reset     (rst)
    );

    reset_select u_ahb_reset_select (
        .test_mode (test_mode),
        .raw_n     (hresetn),
        .synced_n  (hresetn_sync),
        .reset     (hrst)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    wire [11:0] width;
    wire [11:0] height;
    wire [11:0] width_last;
    wire [11:0] height_last;
    wire [3:0]  lt_shift;
    wire [3:0]  st_shift;
    wire [7:0]  lt_match;
    wire [7:0]  st_match;
    wire [5:0]  lt_background;
    wire [4:0]  st_background;
    wire [7:0]  static_threshold;
    wire [3:0]  decay;
    wire [10:0] frame_edge_threshold;
    wire [10:0] bg_edge_threshold;

    wire [92:0] staged;
    wire        commit;
    wire        commit_busy;
    wire        core_in_reset;
    wire        status_load;
    wire [15:0] status_frame_count;
    wire [2:0]  status_errors;
    wire        settings_load;
    wire [92:0] settings;
    wire [15:0] frame_count;
    wire [2:0]  error_events;
    wire        status_taken;

    ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .rst                (hrst),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .staged             (staged),
        .commit             (commit),
        .commit_busy        (commit_busy),
        .core_in_reset      (core_in_reset),
        .status_load        (status_load),
        .status_frame_count (status_frame_count),
        .status_errors      (status_errors)
    );

    settings_sync u_settings_sync (
        .hclk               (hclk),
        .hrst               (hrst),
        .clk                (clk),
        .rst                (rst),
        .staged             (staged),
        .commit             (commit),
        .commit_busy        (commit_busy),
        .core_in_reset      (core_in_reset),
        .status_load        (status_load),
        .status_frame_count (status_frame_count),
        .status_errors      (status_errors),
        .settings_load      (settings_load),
        .settings           (settings),
        .frame_count        (frame_count),
        .error_events       (error_events),
        .status_taken       (status_taken)
    );

    // ------------------------------------------------------------------------
    // Frame control
    // ------------------------------------------------------------------------

    wire luma_counted;
    wire [2:0] luma_backlog;
    wire admit_rem0;
    wire admit_rem1;
    wire admit_rem2;
    wire resync_start;
    wire resync_ready;
    wire restart;
    wire settings_ready;
    wire luma_framing_error;
    wire state_framing_error;
    wire frame_number_error;
    wire frame_done;

    frame_control u_frame_control (
        .clk                  (clk),
        .rst                  (rst),
        .stall                (stall),
        .settings_load        (settings_load),
        .settings             (settings),
        .status_taken         (status_taken),
        .frame_count          (frame_count),
        .error_events         (error_events),
        .luma_counted         (luma_counted),
        .luma_backlog         (luma_backlog),
        .admit_rem0           (admit_rem0),
        .admit_rem1           (admit_rem1),
        .admit_rem2           (admit_rem2),
        .resync_start         (resync_start),
        .resync_ready         (resync_ready),
        .restart              (restart),
        .settings_ready       (settings_ready),
        .luma_framing_error   (luma_framing_error),
        .state_framing_error  (state_framing_error),
        .frame_number_error   (frame_number_error),
        .frame_done           (frame_done),
        .width                (width),
        .height               (height),
        .width_last           (width_last),
        .height_last          (height_last),
        .lt_shift             (lt_shift),
        .st_shift             (st_shift),
        .lt_match             (lt_match),
        .st_match             (st_match),
        .lt_background        (lt_background),
        .st_background        (st_background),
        .static_threshold     (static_threshold),
        .decay                (decay),
        .frame_edge_threshold (frame_edge_threshold),
        .bg_edge_threshold    (bg_edge_threshold)
    );

    // ------------------------------------------------------------------------
    // Stream input and join
    // ------------------------------------------------------------------------

    wire         join_valid;
    wire [7:0]   join_luma;
    wire [127:0] join_state;
    wire         join_first;
    wire [7:0]   join_frame;
    wire [11:0]  join_x;
    wire [11:0]  join_y;
    wire         join_row_last;
    wire         join_frame_last;

    stream_input u_stream_input (
        .clk                 (clk),
        .pipe_clk            (pipe_clk),
        .rst                 (rst),
        .stall               (stall),
        .luma_in_tdata       (luma_in_tdata),
        .luma_in_tvalid      (luma_in_tvalid),
        .luma_in_tready      (luma_in_tready),
        .luma_in_tuser       (luma_in_tuser),
        .luma_in_tlast       (luma_in_tlast),
        .state_in_tdata      (state_in_tdata),
        .state_in_tvalid     (state_in_tvalid),
        .state_in_tready     (state_in_tready),
        .state_in_tuser      (state_in_tuser),
        .state_in_tlast      (state_in_tlast),
        .settings_ready      (settings_ready),
        .width_last          (width_last),
        .height_last         (height_last),
        .admit_rem0          (admit_rem0),
        .admit_rem1          (admit_rem1),
        .admit_rem2          (admit_rem2),
        .luma_counted        (luma_counted),
        .luma_backlog        (luma_backlog),
        .resync_start        (resync_start),
        .resync_ready        (resync_ready),
        .restart             (restart),
        .luma_framing_error  (luma_framing_error),
        .state_framing_error (state_framing_error),
        .frame_number_error  (frame_number_error),
        .join_valid          (join_valid),
        .join_luma           (join_luma),
        .join_state          (join_state),
        .join_first          (join_first),
        .join_frame          (join_frame),
        .join_x              (join_x),
        .join_y              (join_y),
        .join_row_last       (join_row_last),
        .join_frame_last     (join_frame_last)
    );

    // ------------------------------------------------------------------------
    // Mixture path
    // ------------------------------------------------------------------------

    wire         mix_valid;
    wire [127:0] mix_state;
    wire [1:0]   mix_code;
    wire [7:0]   mix_bg_mean;
    wire [7:0]   mix_luma;
    wire         mix_first;
    wire [7:0]   mix_frame;
    wire [11:0]  mix_x;
    wire [11:0]  mix_y;
    wire         mix_row_last;
    wire         mix_frame_last;

    mixture_path #(
        .LT_MODES (LT_MODES)
    ) u_mixture_path (
        .clk              (clk),
        .pipe_clk         (pipe_clk),
        .rst              (rst),
        .join_valid       (join_valid),
        .join_luma        (join_luma),
        .join_state       (join_state),
        .join_first       (join_first),
        .join_frame       (join_frame),
        .join_x           (join_x),
        .join_y           (join_y),
        .join_row_last    (join_row_last),
        .join_frame_last  (join_frame_last),
        .lt_shift         (lt_shift),
        .st_shift         (st_shift),
        .lt_match         (lt_match),
        .st_match         (st_match),
        .lt_background    (lt_background),
        .st_background    (st_background),
        .static_threshold (static_threshold),
        .decay            (decay),
        .mix_valid        (mix_valid),
        .mix_state        (mix_state),
        .mix_code         (mix_code),
        .mix_bg_mean      (mix_bg_mean),
        .mix_luma         (mix_luma),
        .mix_first        (mix_first),
        .mix_frame        (mix_frame),
        .mix_x            (mix_x),
        .mix_y            (mix_y),
        .mix_row_last     (mix_row_last),
        .mix_frame_last   (mix_frame_last)
    );

    // ------------------------------------------------------------------------
    // Class path
    // ------------------------------------------------------------------------

    wire        cls_valid;
    wire [7:0]  cls_data;
    wire        cls_first;
    wire [7:0]  cls_frame;
    wire        cls_last;
    wire        tile_valid;
    wire [63:0] tile_data;
    wire        tile_first;
    wire [7:0]  tile_frame;
    wire        tile_last;

    wire        column_shift;
    wire [53:0] column;
    wire        byte_valid;
    wire        byte_first;
    wire        byte_last;
    wire        byte_left;
    wire        byte_top;
    wire        byte_flush;
    wire        byte_tile_start;
    wire        byte_tile_zero;
    wire [7:0]  byte_frame;

    wire        edge_valid;
    wire        edge_first;
    wire        edge_last;
    wire        edge_left;
    wire        edge_top;
    wire        edge_flush;
    wire        edge_tile_start;
    wire        edge_tile_zero;
    wire [7:0]  edge_frame;
    wire [1:0]  edge_code;
    wire        edge_boundary;
    wire [10:0] frame_magnitude;
    wire [10:0] background_magnitude;

    line_buffer u_line_buffer (
        .clk             (clk),
        .pipe_clk        (pipe_clk),
        .rst             (rst),
        .stall           (stall),
        .join_valid      (join_valid),
        .join_x          (join_x),
        .join_y_odd      (join_y[0]),
        .join_row_last   (join_row_last),
        .join_frame_last (join_frame_last),
        .mix_luma        (mix_luma),
        .mix_bg_mean     (mix_bg_mean),
        .mix_code        (mix_code),
        .mix_frame       (mix_frame),
        .mix_y           (mix_y),
        .width           (width),
        .height          (height),
        .column_shift    (column_shift),
        .column          (column),
        .byte_valid      (byte_valid),
        .byte_first      (byte_first),
        .byte_last       (byte_last),
        .byte_left       (byte_left),
        .byte_top        (byte_top),
        .byte_flush      (byte_flush),
        .byte_tile_start (byte_tile_start),
        .byte_tile_zero  (byte_tile_zero),
        .byte_frame      (byte_frame)
    );

    edge_compare u_edge_compare (
        .pipe_clk             (pipe_clk),
        .rst                  (rst),
        .column_shift         (column_shift),
        .column               (column),
        .byte_valid           (byte_valid),
        .byte_first           (byte_first),
        .byte_last            (byte_last),
        .byte_left            (byte_left),
        .byte_top             (byte_top),
        .byte_flush           (byte_flush),
        .byte_tile_start      (byte_tile_start),
        .byte_tile_zero       (byte_tile_zero),
        .byte_frame           (byte_frame),
        .edge_valid           (edge_valid),
        .edge_first           (edge_first),
        .edge_last            (edge_last),
        .edge_left            (edge_left),
        .edge_top             (edge_top),
        .edge_flush           (edge_flush),
        .edge_tile_start      (edge_tile_start),
        .edge_tile_zero       (edge_tile_zero),
        .edge_frame           (edge_frame),
        .edge_code            (edge_code),
        .edge_boundary        (edge_boundary),
        .frame_magnitude      (frame_magnitude),
        .background_magnitude (background_magnitude)
    );

    class_output u_class_output (
        .pipe_clk             (pipe_clk),
        .rst                  (rst),
        .frame_edge_threshold (frame_edge_threshold),
        .bg_edge_threshold    (bg_edge_threshold),
        .edge_valid           (edge_valid),
        .edge_first           (edge_first),
        .edge_last            (edge_last),
        .edge_frame           (edge_frame),
        .edge_code            (edge_code),
        .edge_boundary        (edge_boundary),
        .frame_magnitude      (frame_magnitude),
        .background_magnitude (background_magnitude),
        .cls_valid            (cls_valid),
        .cls_data             (cls_data),
        .cls_first            (cls_first),
        .cls_frame            (cls_frame),
        .cls_last             (cls_last)
    );

    tile_stats u_tile_stats (
        .clk                  (clk),
        .pipe_clk             (pipe_clk),
        .rst                  (rst),
        .stall                (stall),
        .width                (width),
        .edge_valid           (edge_valid),
        .edge_first           (edge_first),
        .edge_last            (edge_last),
        .edge_left            (edge_left),
        .edge_top             (edge_top),
        .edge_flush           (edge_flush),
        .edge_tile_start      (edge_tile_start),
        .edge_tile_zero       (edge_tile_zero),
        .edge_frame           (edge_frame),
        .edge_code            (edge_code),
        .edge_boundary        (edge_boundary),
        .frame_magnitude      (frame_magnitude),
        .background_magnitude (background_magnitude),
        .tile_valid           (tile_valid),
        .tile_data            (tile_data),
        .tile_first           (tile_first),
        .tile_frame           (tile_frame),
        .tile_last            (tile_last),
        .frame_done           (frame_done)
    );

    // ------------------------------------------------------------------------
    // Stream output and stall
    // ------------------------------------------------------------------------

    stream_output u_stream_output (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .pipe_clk         (pipe_clk),
        .stall            (stall),
        .mix_valid        (mix_valid),
        .mix_state        (mix_state),
        .mix_first        (mix_first),
        .mix_frame        (mix_frame),
        .mix_row_last     (mix_row_last),
        .cls_valid        (cls_valid),
        .cls_data         (cls_data),
        .cls_first        (cls_first),
        .cls_frame        (cls_frame),
        .cls_last         (cls_last),
        .tile_valid       (tile_valid),
        .tile_data        (tile_data),
        .tile_first       (tile_first),
        .tile_frame       (tile_frame),
        .tile_last        (tile_last),
        .state_out_tdata  (state_out_tdata),
        .state_out_tvalid (state_out_tvalid),
        .state_out_tready (state_out_tready),
        .state_out_tuser  (state_out_tuser),
        .state_out_tlast  (state_out_tlast),
        .class_out_tdata  (class_out_tdata),
        .class_out_tvalid (class_out_tvalid),
        .class_out_tready (class_out_tready),
        .class_out_tuser  (class_out_tuser),
        .class_out_tlast  (class_out_tlast),
        .tile_out_tdata   (tile_out_tdata),
        .tile_out_tvalid  (tile_out_tvalid),
        .tile_out_tready  (tile_out_tready),
        .tile_out_tuser   (tile_out_tuser),
        .tile_out_tlast   (tile_out_tlast)
    );

endmodule
