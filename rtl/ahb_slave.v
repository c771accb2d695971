// ============================================================================
// ahb_slave.v              AHB-Lite slave and register file
// ============================================================================

module ahb_slave (
    input  wire        hclk,
    input  wire        rst,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    output wire [92:0] staged,
    output wire        commit,
    input  wire        commit_busy,
    input  wire        core_in_reset,
    input  wire        status_load,
    input  wire [15:0] status_frame_count,
    input  wire [2:0]  status_errors
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------

    localparam [9:0] ADDR_ID          = 10'h000;
    localparam [9:0] ADDR_STATUS      = 10'h001;
    localparam [9:0] ADDR_COMMIT      = 10'h002;
    localparam [9:0] ADDR_ERROR       = 10'h003;
    localparam [9:0] ADDR_FRAME_COUNT = 10'h004;
    localparam [9:0] ADDR_GEOMETRY    = 10'h008;
    localparam [9:0] ADDR_RATES       = 10'h009;
    localparam [9:0] ADDR_MATCH       = 10'h00A;
    localparam [9:0] ADDR_BACKGROUND  = 10'h00B;
    localparam [9:0] ADDR_PERSISTENCE = 10'h00C;
    localparam [9:0] ADDR_EDGE        = 10'h00D;

    localparam [31:0] BLOCK_ID        = 32'h50D0_0001;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    wire transfer   = ahb_hsel && ahb_hready && ahb_htrans[1];
    wire bad_access = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
    wire error_now  = transfer && (rst || bad_access);
    wire access_ok  = transfer && !rst && !bad_access;

    // These load every cycle and take no reset, so a transfer in the reset
    // window, or in its first cycles, is still answered with ERROR.
    reg error_first_q;
    reg hreadyout_q;
    reg hresp_q;

    always @(posedge hclk) begin
        error_first_q <= error_now;
        hreadyout_q   <= !error_now;
        hresp_q       <= error_now || error_first_q;
    end

    // ------------------------------------------------------------------------
    // Data phase of a write
    // ------------------------------------------------------------------------

    reg       write_q;
    reg [9:0] write_addr_q;

    always @(posedge hclk) begin
        write_q      <= access_ok && ahb_hwrite;
        write_addr_q <= ahb_haddr[11:2];
    end

    wire write_geometry    = write_q && (write_addr_q == ADDR_GEOMETRY);
    wire write_rates       = write_q && (write_addr_q == ADDR_RATES);
    wire write_match       = write_q && (write_addr_q == ADDR_MATCH);
    wire write_background  = write_q && (write_addr_q == ADDR_BACKGROUND);
    wire write_persistence = write_q && (write_addr_q == ADDR_PERSISTENCE);
    wire write_edge        = write_q && (write_addr_q == ADDR_EDGE);
    wire write_error       = write_q && (write_addr_q == ADDR_ERROR);
    wire write_commit      = write_q && (write_addr_q == ADDR_COMMIT);

    // ------------------------------------------------------------------------
    // Field clamps
    // ------------------------------------------------------------------------

    wire [11:0] wdata_width    = ahb_hwdata[11:0];
    wire [11:0] wdata_height   = ahb_hwdata[27:16];
    wire [3:0]  wdata_lt_shift = ahb_hwdata[3:0];
    wire [3:0]  wdata_st_shift = ahb_hwdata[11:8];

    wire [11:0] clamped_width    = (wdata_width < 12'd8)     ? 12'd8    :
                                   (wdata_width > 12'd3840)  ? 12'd3840 :
                                                               wdata_width;
    wire [11:0] clamped_height   = (wdata_height < 12'd2)    ? 12'd2    :
                                                               wdata_height;
    wire [3:0]  clamped_lt_shift = (wdata_lt_shift < 4'd4)   ? 4'd4     :
                                   (wdata_lt_shift > 4'd10)  ? 4'd10    :
                                                               wdata_lt_shift;
    wire [3:0]  clamped_st_shift = (wdata_st_shift < 4'd1)   ? 4'd1     :
                                   (wdata_st_shift > 4'd5)   ? 4'd5     :
                                                               wdata_st_shift;

    // ------------------------------------------------------------------------
    // Staged registers
    // ------------------------------------------------------------------------

    reg [11:0] width_q;
    reg [11:0] height_q;
    reg [3:0]  lt_shift_q;
    reg [3:0]  st_shift_q;
    reg [7:0]  lt_match_q;
    reg [7:0]  st_match_q;
    reg [5:0]  lt_background_q;
    reg [4:0]  st_background_q;
    reg [7:0]  static_threshold_q;
    reg [3:0]  decay_q;
    reg [10:0] frame_edge_threshold_q;
    reg [10:0] bg_edge_threshold_q;
    reg [2:0]  error_q;
    reg [15:0] frame_count_q;

    // Next values, which the read path also returns, so that a read right
    // after a write sees the written value.
    wire [11:0] width_next                = write_geometry    ? clamped_width       : width_q;
    wire [11:0] height_next               = write_geometry    ? clamped_height      : height_q;
    wire [3:0]  lt_shift_next             = write_rates       ? clamped_lt_shift    : lt_shift_q;
    wire [3:0]  st_shift_next             = write_rates       ? clamped_st_shift    : st_shift_q;
    wire [7:0]  lt_match_next             = write_match       ? ahb_hwdata[7:0]     : lt_match_q;
    wire [7:0]  st_match_next             = write_match       ? ahb_hwdata[15:8]    : st_match_q;
    wire [5:0]  lt_background_next        = write_background  ? ahb_hwdata[5:0]     : lt_background_q;
    wire [4:0]  st_background_next        = write_background  ? ahb_hwdata[12:8]    : st_background_q;
    wire [7:0]  static_threshold_next     = write_persistence ? ahb_hwdata[7:0]     : static_threshold_q;
    wire [3:0]  decay_next                = write_persistence ? ahb_hwdata[11:8]    : decay_q;
    wire [10:0] frame_edge_threshold_next = write_edge        ? ahb_hwdata[10:0]    : frame_edge_threshold_q;
    wire [10:0] bg_edge_threshold_next    = write_edge        ? ahb_hwdata[26:16]   : bg_edge_threshold_q;

    // A flag arriving with a clearing write stays set
    wire [2:0]  error_cleared    = write_error ? (error_q & ~ahb_hwdata[2:0]) : error_q;
    wire [2:0]  error_next       = error_cleared | (status_load ? status_errors : 3'b000);
    wire [15:0] frame_count_next = status_load ? status_frame_count : frame_count_q;

    always @(posedge hclk) begin
        if (rst) begin
            width_q                <= 12'd3840;
            height_q               <= 12'd2160;
            lt_shift_q             <= 4'd8;
            st_shift_q             <= 4'd3;
            lt_match_q             <= 8'd100;
            st_match_q             <= 8'd100;
            lt_background_q        <= 6'd45;
            st_background_q        <= 5'd22;
            static_threshold_q     <= 8'd120;
            decay_q                <= 4'd4;
            frame_edge_threshold_q <= 11'd128;
            bg_edge_threshold_q    <= 11'd128;
            error_q                <= 3'b000;
            frame_count_q          <= 16'd0;
        end else begin
            width_q                <= width_next;
            height_q               <= height_next;
            lt_shift_q             <= lt_shift_next;
            st_shift_q             <= st_shift_next;
            lt_match_q             <= lt_match_next;
            st_match_q             <= st_match_next;
            lt_background_q        <= lt_background_next;
            st_background_q        <= st_background_next;
            static_threshold_q     <= static_threshold_next;
            decay_q                <= decay_next;
            frame_edge_threshold_q <= frame_edge_threshold_next;
            bg_edge_threshold_q    <= bg_edge_threshold_next;
            error_q                <= error_next;
            frame_count_q          <= frame_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (ahb_haddr[11:2])
            ADDR_ID:          read_value = BLOCK_ID;
            // A COMMIT in the data phase counts as busy, since the copy
            // into the committed set lands one cycle later.
            ADDR_STATUS:      read_value = {30'd0, commit_busy | commit, core_in_reset};
            ADDR_ERROR:       read_value = {29'd0, error_next};
            ADDR_FRAME_COUNT: read_value = {16'd0, frame_count_next};
            ADDR_GEOMETRY:    read_value = {4'd0, height_next, 4'd0, width_next};
            ADDR_RATES:       read_value = {20'd0, st_shift_next, 4'd0, lt_shift_next};
            ADDR_MATCH:       read_value = {16'd0, st_match_next, lt_match_next};
            ADDR_BACKGROUND:  read_value = {19'd0, st_background_next, 2'd0, lt_background_next};
            ADDR_PERSISTENCE: read_value = {20'd0, decay_next, static_threshold_next};
            ADDR_EDGE:        read_value = {5'd0, bg_edge_threshold_next, 5'd0, frame_edge_threshold_next};
            default:          read_value = 32'd0;
        endcase
    end

    reg [31:0] hrdata_q;

    always @(posedge hclk) begin
        hrdata_q <= (access_ok && !ahb_hwrite) ? read_value : 32'd0;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign ahb_hrdata    = hrdata_q;
    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp     = hresp_q;

    assign commit = write_commit && ahb_hwdata[0];

    assign staged = {bg_edge_threshold_q, frame_edge_threshold_q, decay_q,
                     static_threshold_q, st_background_q, lt_background_q,
                     st_match_q, lt_match_q, st_shift_q, lt_shift_q,
                     height_q, width_q};

endmodule
