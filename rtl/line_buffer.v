// ============================================================================
// line_buffer.v            Line stores, read schedule and window column
// ============================================================================

module line_buffer (
    input  wire        clk,
    input  wire        pipe_clk,
    input  wire        rst,
    input  wire        stall,

    input  wire        join_valid,
    input  wire [11:0] join_x,
    input  wire        join_y_odd,
    input  wire        join_row_last,
    input  wire        join_frame_last,

    input  wire [7:0]  mix_luma,
    input  wire [7:0]  mix_bg_mean,
    input  wire [1:0]  mix_code,
    input  wire [7:0]  mix_frame,
    input  wire [11:0] mix_y,

    input  wire [11:0] width,
    input  wire [11:0] height,

    output wire        column_shift,
    output reg  [53:0] column,
    output reg         byte_valid,
    output reg         byte_first,
    output reg         byte_last,
    output reg         byte_left,
    output reg         byte_top,
    output reg         byte_flush,
    output reg         byte_tile_start,
    output reg         byte_tile_zero,
    output reg  [7:0]  byte_frame
);

    // ------------------------------------------------------------------------
    // Side-band delay line, edges 2 to 9
    // ------------------------------------------------------------------------

    reg  [7:0]  delay_valid;
    reg  [7:0]  delay_start;
    reg  [7:0]  delay_odd;
    reg  [7:0]  delay_row_last;
    reg  [7:0]  delay_frame_last;

    always @(posedge pipe_clk) begin
        if (rst)
            delay_valid <= 8'd0;
        else
            delay_valid <= {delay_valid[6:0], join_valid};
    end

    always @(posedge pipe_clk) begin
        delay_start      <= {delay_start[6:0], join_x == 12'd0};
        delay_odd        <= {delay_odd[6:0], join_y_odd};
        delay_row_last   <= {delay_row_last[6:0], join_row_last};
        delay_frame_last <= {delay_frame_last[6:0], join_frame_last};
    end

    // ------------------------------------------------------------------------
    // Flush line
    // ------------------------------------------------------------------------

    // Row H-1 is replicated below itself as a row of W slots that enter at
    // edge 10 right behind the last pixel. The inputs are held closed until
    // frame_done, so no pixel can meet a flush slot.
    reg         flush_active;
    reg  [11:0] flush_x;

    wire [11:0] last_x      = width - 12'd1;
    wire        flush_end   = flush_x == last_x;
    wire        frame_ended = delay_valid[7] & delay_frame_last[7];

    always @(posedge pipe_clk) begin
        if (rst)
            flush_active <= 1'b0;
        else if (frame_ended)
            flush_active <= 1'b1;
        else if (flush_end)
            flush_active <= 1'b0;
    end

    always @(posedge pipe_clk) begin
        if (frame_ended)
            flush_x <= 12'd0;
        else if (flush_active)
            flush_x <= flush_x + 12'd1;
    end

    // ------------------------------------------------------------------------
    // Slot at edge 10 and word position
    // ------------------------------------------------------------------------

    wire        slot_valid = delay_valid[7] | flush_active;
    wire        slot_start = flush_active ? (flush_x == 12'd0) : delay_start[7];
    wire        slot_last  = flush_active ? flush_end : delay_row_last[7];
    wire        slot_odd   = flush_active ? height[0] : delay_odd[7];

    reg         valid_e10;
    reg         flush_e10;
    reg         start_e10;
    reg         last_e10;
    reg  [1:0]  phase_e10;
    reg  [10:0] word_e10;

    wire [1:0]  phase_next = (slot_start | (phase_e10 == 2'd2)) ? 2'd0 : phase_e10 + 2'd1;
    wire [10:0] word_next  = slot_start ? 11'd0 : word_e10 + {10'd0, phase_e10 == 2'd2};
    wire        read_next  = slot_valid & (phase_next == 2'd0);

    always @(posedge pipe_clk) begin
        if (rst)
            valid_e10 <= 1'b0;
        else
            valid_e10 <= slot_valid;
    end

    always @(posedge pipe_clk) begin
        flush_e10 <= flush_active;
        start_e10 <= slot_start;
        last_e10  <= slot_last;
        if (slot_valid) begin
            phase_e10 <= phase_next;
            word_e10  <= word_next;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 11 slot
    // ------------------------------------------------------------------------

    reg         valid_e11;
    reg         flush_e11;
    reg         start_e11;
    reg         last_e11;
    reg  [1:0]  phase_e11;
    reg  [10:0] word_e11;

    always @(posedge pipe_clk) begin
        if (rst)
            valid_e11 <= 1'b0;
        else
            valid_e11 <= valid_e10;
    end

    always @(posedge pipe_clk) begin
        flush_e11 <= flush_e10;
        start_e11 <= start_e10;
        last_e11  <= last_e10;
        phase_e11 <= phase_e10;
        word_e11  <= word_e10;
    end

    // ------------------------------------------------------------------------
    // Word packing and write queues
    // ------------------------------------------------------------------------

    reg  [17:0] pack0;
    reg  [17:0] pack1;

    wire [17:0] pixel      = {mix_code, mix_bg_mean, mix_luma};
    wire        real_e11   = valid_e11 & ~flush_e11;
    wire        word_done  = real_e11 & ((phase_e11 == 2'd2) | last_e11);
    wire [53:0] word_data  = (phase_e11 == 2'd2) ? {pixel, pack1, pack0} :
                             (phase_e11 == 2'd1) ? {18'd0, pixel, pack0} :
                                                   {36'd0, pixel};

    always @(posedge pipe_clk) begin
        if (real_e11 & (phase_e11 == 2'd0))
            pack0 <= pixel;
        if (real_e11 & (phase_e11 == 2'd1))
            pack1 <= pixel;
    end

    wire        queue0_ready;
    wire [10:0] queue0_word;
    wire [53:0] queue0_data;
    wire        queue0_pop = ~read_next & queue0_ready;

    wire        queue1_ready;
    wire [10:0] queue1_word;
    wire [53:0] queue1_data;
    wire        queue1_pop = ~read_next & queue1_ready;

    line_write_queue u_queue0 (
        .clk       (pipe_clk),
        .rst       (rst),
        .push      (word_done & ~mix_y[0]),
        .push_word (word_e11),
        .push_data (word_data),
        .pop       (queue0_pop),
        .ready     (queue0_ready),
        .head_word (queue0_word),
        .head_data (queue0_data)
    );

    line_write_queue u_queue1 (
        .clk       (pipe_clk),
        .rst       (rst),
        .push      (word_done & mix_y[0]),
        .push_word (word_e11),
        .push_data (word_data),
        .pop       (queue1_pop),
        .ready     (queue1_ready),
        .head_word (queue1_word),
        .head_data (queue1_data)
    );

    // ------------------------------------------------------------------------
    // Macro inputs, edge 10
    // ------------------------------------------------------------------------

    // Both stores are read together on the first pixel of every word. A
    // queued write takes any edge without a read.
    reg         read_e10;
    reg         read_odd_e10;
    reg  [4:0]  read_bank_e10;

    reg  [4:0]  store0_enable;
    reg         store0_write;
    reg  [7:0]  store0_address;
    reg  [53:0] store0_data;

    reg  [4:0]  store1_enable;
    reg         store1_write;
    reg  [7:0]  store1_address;
    reg  [53:0] store1_data;

    wire [4:0]  read_bank   = 5'd1 << word_next[10:8];
    wire [4:0]  queue0_bank = 5'd1 << queue0_word[10:8];
    wire [4:0]  queue1_bank = 5'd1 << queue1_word[10:8];

    always @(posedge pipe_clk) begin
        if (rst) begin
            read_e10      <= 1'b0;
            store0_enable <= 5'd0;
            store1_enable <= 5'd0;
        end else begin
            read_e10      <= read_next;
            store0_enable <= read_next ? read_bank : (queue0_ready ? queue0_bank : 5'd0);
            store1_enable <= read_next ? read_bank : (queue1_ready ? queue1_bank : 5'd0);
        end
    end

    always @(posedge pipe_clk) begin
        read_odd_e10   <= slot_odd;
        read_bank_e10  <= read_bank;
        store0_write   <= ~read_next;
        store0_address <= read_next ? word_next[7:0] : queue0_word[7:0];
        store0_data    <= queue0_data;
        store1_write   <= ~read_next;
        store1_address <= read_next ? word_next[7:0] : queue1_word[7:0];
        store1_data    <= queue1_data;
    end

    // ------------------------------------------------------------------------
    // Line-store banks
    // ------------------------------------------------------------------------

    wire [4:0]  store0_ce = store0_enable & {5{~stall}};
    wire [4:0]  store1_ce = store1_enable & {5{~stall}};
    wire [63:0] store0_wdata = {10'd0, store0_data};
    wire [63:0] store1_wdata = {10'd0, store1_data};

    wire [63:0] store0_rdata0;
    wire [63:0] store0_rdata1;
    wire [63:0] store0_rdata2;
    wire [63:0] store0_rdata3;
    wire [63:0] store0_rdata4;
    wire [63:0] store1_rdata0;
    wire [63:0] store1_rdata1;
    wire [63:0] store1_rdata2;
    wire [63:0] store1_rdata3;
    wire [63:0] store1_rdata4;

    sram_256x64 u_store0_bank0 (
        .clk   (clk),
        .ce    (store0_ce[0]),
        .we    (store0_write),
        .addr  (store0_address),
        .wdata (store0_wdata),
        .rdata (store0_rdata0)
    );

    sram_256x64 u_store0_bank1 (
        .clk   (clk),
        .ce    (store0_ce[1]),
        .we    (store0_write),
        .addr  (store0_address),
        .wdata (store0_wdata),
        .rdata (store0_rdata1)
    );

    sram_256x64 u_store0_bank2 (
        .clk   (clk),
        .ce    (store0_ce[2]),
        .we    (store0_write),
        .addr  (store0_address),
        .wdata (store0_wdata),
        .rdata (store0_rdata2)
    );

    sram_256x64 u_store0_bank3 (
        .clk   (clk),
        .ce    (store0_ce[3]),
        .we    (store0_write),
        .addr  (store0_address),
        .wdata (store0_wdata),
        .rdata (store0_rdata3)
    );

    sram_256x64 u_store0_bank4 (
        .clk   (clk),
        .ce    (store0_ce[4]),
        .we    (store0_write),
        .addr  (store0_address),
        .wdata (store0_wdata),
        .rdata (store0_rdata4)
    );

    sram_256x64 u_store1_bank0 (
        .clk   (clk),
        .ce    (store1_ce[0]),
        .we    (store1_write),
        .addr  (store1_address),
        .wdata (store1_wdata),
        .rdata (store1_rdata0)
    );

    sram_256x64 u_store1_bank1 (
        .clk   (clk),
        .ce    (store1_ce[1]),
        .we    (store1_write),
        .addr  (store1_address),
        .wdata (store1_wdata),
        .rdata (store1_rdata1)
    );

    sram_256x64 u_store1_bank2 (
        .clk   (clk),
        .ce    (store1_ce[2]),
        .we    (store1_write),
        .addr  (store1_address),
        .wdata (store1_wdata),
        .rdata (store1_rdata2)
    );

    sram_256x64 u_store1_bank3 (
        .clk   (clk),
        .ce    (store1_ce[3]),
        .we    (store1_write),
        .addr  (store1_address),
        .wdata (store1_wdata),
        .rdata (store1_rdata3)
    );

    sram_256x64 u_store1_bank4 (
        .clk   (clk),
        .ce    (store1_ce[4]),
        .we    (store1_write),
        .addr  (store1_address),
        .wdata (store1_wdata),
        .rdata (store1_rdata4)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // Macro read data are valid only in the cycle after the read edge, and a
    // stall may follow that edge. The selects are therefore registered on clk
    // and high in that cycle alone, and the word is kept in a hold register
    // for its other two pixels. The store holding row y-2, the top of the
    // window, is store y[0].
    reg  [9:0]  top_select;
    reg  [9:0]  middle_select;
    reg         read_pending;
    reg  [53:0] top_hold;
    reg  [53:0] middle_hold;

    wire        read_issued = read_e10 & ~stall;

    always @(posedge clk) begin
        if (rst) begin
            read_pending  <= 1'b0;
            top_select    <= 10'd0;
            middle_select <= 10'd0;
        end else begin
            read_pending  <= read_issued;
            top_select    <= {read_bank_e10 & {5{read_issued & read_odd_e10}},
                              read_bank_e10 & {5{read_issued & ~read_odd_e10}}};
            middle_select <= {read_bank_e10 & {5{read_issued & ~read_odd_e10}},
                              read_bank_e10 & {5{read_issued & read_odd_e10}}};
        end
    end

    wire [53:0] top_fresh =
        ({54{top_select[0]}} & store0_rdata0[53:0]) |
        ({54{top_select[1]}} & store0_rdata1[53:0]) |
        ({54{top_select[2]}} & store0_rdata2[53:0]) |
        ({54{top_select[3]}} & store0_rdata3[53:0]) |
        ({54{top_select[4]}} & store0_rdata4[53:0]) |
        ({54{top_select[5]}} & store1_rdata0[53:0]) |
        ({54{top_select[6]}} & store1_rdata1[53:0]) |
        ({54{top_select[7]}} & store1_rdata2[53:0]) |
        ({54{top_select[8]}} & store1_rdata3[53:0]) |
        ({54{top_select[9]}} & store1_rdata4[53:0]);

    wire [53:0] middle_fresh =
        ({54{middle_select[0]}} & store0_rdata0[53:0]) |
        ({54{middle_select[1]}} & store0_rdata1[53:0]) |
        ({54{middle_select[2]}} & store0_rdata2[53:0]) |
        ({54{middle_select[3]}} & store0_rdata3[53:0]) |
        ({54{middle_select[4]}} & store0_rdata4[53:0]) |
        ({54{middle_select[5]}} & store1_rdata0[53:0]) |
        ({54{middle_select[6]}} & store1_rdata1[53:0]) |
        ({54{middle_select[7]}} & store1_rdata2[53:0]) |
        ({54{middle_select[8]}} & store1_rdata3[53:0]) |
        ({54{middle_select[9]}} & store1_rdata4[53:0]);

    always @(posedge clk) begin
        if (read_pending) begin
            top_hold    <= top_fresh;
            middle_hold <= middle_fresh;
        end
    end

    // ------------------------------------------------------------------------
    // Window column, edge 12
    // ------------------------------------------------------------------------

    // The slot after a row's last pixel shifts the window once more, so that
    // the byte of column W-1 is made with the last column replicated.
    reg         tail;
    reg         column_start;

    assign column_shift = valid_e11 | tail;

    wire        pick_hold0 = valid_e11 & (phase_e11 == 2'd0) & ~read_pending;
    wire        pick_hold1 = valid_e11 & (phase_e11 == 2'd1);
    wire        pick_hold2 = valid_e11 & (phase_e11 == 2'd2);
    wire        pick_keep  = ~column_shift;

    wire [17:0] top_next =
        top_fresh[17:0] |
        ({18{pick_hold0}} & top_hold[17:0]) |
        ({18{pick_hold1}} & top_hold[35:18]) |
        ({18{pick_hold2}} & top_hold[53:36]) |
        ({18{pick_keep}}  & column[17:0]);

    wire [17:0] middle_next =
        middle_fresh[17:0] |
        ({18{pick_hold0}} & middle_hold[17:0]) |
        ({18{pick_hold1}} & middle_hold[35:18]) |
        ({18{pick_hold2}} & middle_hold[53:36]) |
        ({18{pick_keep}}  & column[35:18]);

    always @(posedge pipe_clk) begin
        column[17:0]  <= top_next;
        column[35:18] <= middle_next;
        if (column_shift) begin
            column[53:36] <= pixel;
            column_start  <= valid_e11 & start_e11;
        end
    end

    // ------------------------------------------------------------------------
    // Row context and byte descriptor, edge 12
    // ------------------------------------------------------------------------

    // Class row r = y-1 is built while row y enters. The flush row counts as
    // y = H.
    wire [11:0] row_y          = flush_e11 ? height : mix_y;
    wire        row_bytes      = row_y != 12'd0;
    wire        row_top        = ~flush_e11 & (mix_y == 12'd1);
    wire        row_tile_start = row_y[3:0] == 4'd1;
    wire        row_tile_zero  = flush_e11 ? (height <= 12'd17) : (mix_y == 12'd17);

    reg         context_bytes;
    reg         context_top;
    reg         context_flush;
    reg         context_tile_start;
    reg         context_tile_zero;

    always @(posedge pipe_clk) begin
        if (valid_e11) begin
            context_bytes      <= row_bytes;
            context_top        <= row_top;
            context_flush      <= flush_e11;
            context_tile_start <= row_tile_start;
            context_tile_zero  <= row_tile_zero;
        end
    end

    always @(posedge pipe_clk) begin
        if (rst) begin
            tail       <= 1'b0;
            byte_valid <= 1'b0;
        end else begin
            tail       <= valid_e11 & last_e11;
            byte_valid <= tail ? context_bytes : (valid_e11 & ~start_e11 & row_bytes);
        end
    end

    always @(posedge pipe_clk) begin
        byte_first      <= ~tail & valid_e11 & ~start_e11 & column_start & row_top;
        byte_last       <= tail;
        byte_left       <= ~tail & column_start;
        byte_top        <= tail ? context_top : row_top;
        byte_flush      <= tail ? context_flush : flush_e11;
        byte_tile_start <= tail ? context_tile_start : row_tile_start;
        byte_tile_zero  <= tail ? context_tile_zero : row_tile_zero;
        byte_frame      <= mix_frame;
    end

endmodule
