// ============================================================================
// tile_stats.v             Tile sums, tile macro access and emission
// ============================================================================

module tile_stats (
    input  wire        clk,
    input  wire        pipe_clk,
    input  wire        rst,
    input  wire        stall,

    input  wire [11:0] width,

    input  wire        edge_valid,
    input  wire        edge_first,
    input  wire        edge_last,
    input  wire        edge_left,
    input  wire        edge_top,
    input  wire        edge_flush,
    input  wire        edge_tile_start,
    input  wire        edge_tile_zero,
    input  wire [7:0]  edge_frame,
    input  wire [1:0]  edge_code,
    input  wire        edge_boundary,
    input  wire [10:0] frame_magnitude,
    input  wire [10:0] background_magnitude,

    output reg         tile_valid,
    output reg  [63:0] tile_data,
    output reg         tile_first,
    output reg  [7:0]  tile_frame,
    output reg         tile_last,
    output reg         frame_done
);

    // ------------------------------------------------------------------------
    // Column of the class byte
    // ------------------------------------------------------------------------

    reg  [11:0] column_count;

    wire [11:0] column    = edge_left ? 12'd0 : column_count;
    wire [7:0]  tile      = column[11:4];
    wire        group_end = edge_valid & ((column[3:0] == 4'd15) | edge_last);

    always @(posedge pipe_clk) begin
        if (rst)
            column_count <= 12'd0;
        else if (edge_valid)
            column_count <= column + 12'd1;
    end

    // ------------------------------------------------------------------------
    // Sums over 16 pixels of a class row
    // ------------------------------------------------------------------------

    reg  [14:0] frame_sum;
    reg  [14:0] background_sum;
    reg  [4:0]  boundary_count;
    reg  [4:0]  static_count;

    wire        group_start = column[3:0] == 4'd0;
    wire [14:0] frame_part      = edge_boundary ? {4'd0, frame_magnitude} : 15'd0;
    wire [14:0] background_part = edge_boundary ? {4'd0, background_magnitude} : 15'd0;

    wire [14:0] frame_total      = (group_start ? 15'd0 : frame_sum) + frame_part;
    wire [14:0] background_total = (group_start ? 15'd0 : background_sum) + background_part;
    wire [4:0]  boundary_total   = (group_start ? 5'd0 : boundary_count) + {4'd0, edge_boundary};
    wire [4:0]  static_total     = (group_start ? 5'd0 : static_count) + {4'd0, edge_code == 2'd3};

    always @(posedge pipe_clk) begin
        if (edge_valid) begin
            frame_sum      <= frame_total;
            background_sum <= background_total;
            boundary_count <= boundary_total;
            static_count   <= static_total;
        end
    end

    // Frame number of the frame whose byte (0, 0) passed last
    reg  [7:0]  frame_number;

    always @(posedge pipe_clk) begin
        if (edge_valid & edge_first)
            frame_number <= edge_frame;
    end

    // ------------------------------------------------------------------------
    // Readout pass
    // ------------------------------------------------------------------------

    reg         readout_active;
    reg  [7:0]  readout_tile;

    wire [11:0] last_x       = width - 12'd1;
    wire        readout_last = (last_x >> 4) == {4'd0, readout_tile};

    // ------------------------------------------------------------------------
    // Macro access pipeline
    // ------------------------------------------------------------------------

    // A token is made for each finished group of 16 pixels and for each entry
    // of the readout pass. Its entry is read at the next edge, the data are
    // taken one edge later, and the result is sent or written back at the
    // edge after that. Group ends are at least 16 slots apart, except at a
    // width of 16n+1 where two come in consecutive slots, so a read never
    // meets a write.
    wire        token_class   = group_end;
    wire        token_readout = readout_active;
    wire        token         = token_class | token_readout;

    reg         access_valid;
    reg  [7:0]  access_tile;
    reg  [39:0] access_sums;
    reg         access_add;
    reg         access_send;
    reg         access_send_sum;
    reg         access_write;
    reg         access_first;
    reg         access_last;
    reg         access_done;
    reg         access_readout;

    reg         wait_valid;
    reg  [7:0]  wait_tile;
    reg  [39:0] wait_sums;
    reg         wait_add;
    reg         wait_send;
    reg         wait_send_sum;
    reg         wait_write;
    reg         wait_first;
    reg         wait_last;
    reg         wait_done;
    reg         wait_readout;

    reg         merge_valid;
    reg  [7:0]  merge_tile;
    reg  [39:0] merge_sums;
    reg         merge_add;
    reg         merge_send;
    reg         merge_send_sum;
    reg         merge_write;
    reg         merge_first;
    reg         merge_last;
    reg         merge_done;
    reg         merge_readout;
    reg  [57:0] merge_old;

    always @(posedge pipe_clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            wait_valid   <= 1'b0;
            merge_valid  <= 1'b0;
        end else begin
            access_valid <= token;
            wait_valid   <= access_valid;
            merge_valid  <= wait_valid;
        end
    end

    // Token, edge after the group end
    always @(posedge pipe_clk) begin
        access_tile     <= token_readout ? readout_tile : tile;
        access_sums     <= {frame_total, background_total, boundary_total, static_total};
        access_add      <= token_class & ~edge_tile_start;
        access_send     <= token_readout | edge_flush | (edge_tile_start & ~edge_top);
        access_send_sum <= token_class & edge_flush & ~edge_tile_start;
        access_write    <= token_class & (~edge_flush | edge_tile_start);
        access_first    <= token_class & edge_tile_zero & (tile == 8'd0);
        access_last     <= token_readout ? readout_last : edge_last;
        access_done     <= token_readout ? readout_last : (edge_flush & ~edge_tile_start & edge_last);
        access_readout  <= token_class & edge_flush & edge_tile_start & edge_last;
    end

    always @(posedge pipe_clk) begin
        wait_tile       <= access_tile;
        wait_sums       <= access_sums;
        wait_add        <= access_add;
        wait_send       <= access_send;
        wait_send_sum   <= access_send_sum;
        wait_write      <= access_write;
        wait_first      <= access_first;
        wait_last       <= access_last;
        wait_done       <= access_done;
        wait_readout    <= access_readout;
    end

    always @(posedge pipe_clk) begin
        merge_tile      <= wait_tile;
        merge_sums      <= wait_sums;
        merge_add       <= wait_add;
        merge_send      <= wait_send;
        merge_send_sum  <= wait_send_sum;
        merge_write     <= wait_write;
        merge_first     <= wait_first;
        merge_last      <= wait_last;
        merge_done      <= wait_done;
        merge_readout   <= wait_readout;
    end

    // ------------------------------------------------------------------------
    // Tile macro
    // ------------------------------------------------------------------------

    reg         ram_enable;
    reg         ram_write;
    reg  [7:0]  ram_address;
    reg  [57:0] ram_data;

    wire [63:0] ram_rdata;

    wire [19:0] old_frame      = merge_add ? merge_old[57:38] : 20'd0;
    wire [19:0] old_background = merge_add ? merge_old[37:18] : 20'd0;
    wire [8:0]  old_boundary   = merge_add ? merge_old[17:9]  : 9'd0;
    wire [8:0]  old_static     = merge_add ? merge_old[8:0]   : 9'd0;

    wire [57:0] merged = {
        old_frame      + {5'd0, merge_sums[39:25]},
        old_background + {5'd0, merge_sums[24:10]},
        old_boundary   + {4'd0, merge_sums[9:5]},
        old_static     + {4'd0, merge_sums[4:0]}
    };

    wire        merge_store = merge_valid & merge_write;

    always @(posedge pipe_clk) begin
        if (rst)
            ram_enable <= 1'b0;
        else
            ram_enable <= token | merge_store;
    end

    always @(posedge pipe_clk) begin
        ram_write   <= ~token;
        ram_address <= token ? (token_readout ? readout_tile : tile) : merge_tile;
        ram_data    <= merged;
    end

    sram_256x64 u_tile_ram (
        .clk   (clk),
        .ce    (ram_enable & ~stall),
        .we    (ram_write),
        .addr  (ram_address),
        .wdata ({6'd0, ram_data}),
        .rdata (ram_rdata)
    );

    // Read data are valid only in the cycle after the read edge, so they are
    // also held on clk for a stall that follows it.
    reg         read_pending;
    reg  [57:0] read_hold;

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= ram_enable & ~ram_write & ~stall;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_hold <= ram_rdata[57:0];
    end

    always @(posedge pipe_clk) begin
        merge_old <= read_pending ? ram_rdata[57:0] : read_hold;
    end

    // ------------------------------------------------------------------------
    // Emission and readout control
    // ------------------------------------------------------------------------

    always @(posedge pipe_clk) begin
        if (rst) begin
            tile_valid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            tile_valid <= merge_valid & merge_send;
            frame_done <= merge_valid & merge_done;
        end
    end

    always @(posedge pipe_clk) begin
        tile_data  <= {6'd0, merge_send_sum ? merged : merge_old};
        tile_first <= merge_valid & merge_first;
        tile_frame <= (merge_valid & merge_first) ? frame_number : 8'd0;
        tile_last  <= merge_valid & merge_last;
    end

    always @(posedge pipe_clk) begin
        if (rst)
            readout_active <= 1'b0;
        else if (merge_valid & merge_readout)
            readout_active <= 1'b1;
        else if (readout_active & readout_last)
            readout_active <= 1'b0;
    end

    always @(posedge pipe_clk) begin
        if (merge_valid & merge_readout)
            readout_tile <= 8'd0;
        else if (readout_active)
            readout_tile <= readout_tile + 8'd1;
    end

endmodule
