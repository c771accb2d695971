// ============================================================================
// stream_input.v           Pin registers, landing buffers, pairing, resynchronization
// ============================================================================

module stream_input (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         rst,
    input  wire         stall,

    input  wire [7:0]   luma_in_tdata,
    input  wire         luma_in_tvalid,
    output wire         luma_in_tready,
    input  wire [8:0]   luma_in_tuser,
    input  wire         luma_in_tlast,

    input  wire [127:0] state_in_tdata,
    input  wire         state_in_tvalid,
    output wire         state_in_tready,
    input  wire [8:0]   state_in_tuser,
    input  wire         state_in_tlast,

    input  wire         settings_ready,
    input  wire [11:0]  width_last,
    input  wire [11:0]  height_last,
    input  wire         admit_rem0,
    input  wire         admit_rem1,
    input  wire         admit_rem2,
    output wire         luma_counted,
    output wire [2:0]   luma_backlog,
    output wire         resync_start,
    output wire         resync_ready,
    input  wire         restart,
    output wire         luma_framing_error,
    output wire         state_framing_error,
    output wire         frame_number_error,

    output reg          join_valid,
    output reg  [7:0]   join_luma,
    output reg  [127:0] join_state,
    output reg          join_first,
    output reg  [7:0]   join_frame,
    output reg  [11:0]  join_x,
    output reg  [11:0]  join_y,
    output reg          join_row_last,
    output reg          join_frame_last
);

    localparam LUMA_BITS  = 18;
    localparam STATE_BITS = 138;

    // ========================================================================
    // Pin registers
    // ========================================================================

    // No logic in front, as the input budget leaves no room for it
    reg [LUMA_BITS-1:0]  luma_pin;
    reg                  luma_pin_valid;
    reg [STATE_BITS-1:0] state_pin;
    reg                  state_pin_valid;

    always @(posedge clk) begin
        luma_pin        <= {luma_in_tlast, luma_in_tuser, luma_in_tdata};
        luma_pin_valid  <= luma_in_tvalid;
        state_pin       <= {state_in_tlast, state_in_tuser, state_in_tdata};
        state_pin_valid <= state_in_tvalid;
    end

    // tready as it stood during the captured cycle
    reg luma_ready_q;
    reg luma_ready_last;
    reg state_ready_q;
    reg state_ready_last;

    always @(posedge clk) begin
        if (rst) begin
            luma_ready_last  <= 1'b0;
            state_ready_last <= 1'b0;
        end else begin
            luma_ready_last  <= luma_ready_q;
            state_ready_last <= state_ready_q;
        end
    end

    wire luma_take  = luma_pin_valid  && luma_ready_last;
    wire state_take = state_pin_valid && state_ready_last;

    // ========================================================================
    // Landing buffers
    // ========================================================================

    // Every beat that enters is written at the write pointer. A beat taken
    // straight from the pin register is passed over by the read pointer in
    // the same cycle, which is the bypass of an empty buffer.
    reg [LUMA_BITS-1:0]  luma_mem [0:4];
    reg [2:0]            luma_write_ptr;
    reg [2:0]            luma_read_ptr;
    reg [2:0]            luma_count;

    reg [STATE_BITS-1:0] state_mem [0:2];
    reg [1:0]            state_write_ptr;
    reg [1:0]            state_read_ptr;
    reg [1:0]            state_count;

    wire luma_pop;
    wire state_pop;

    // Buffer entries at the read pointer and the one after it
    wire [2:0] luma_read_next  = (luma_read_ptr  == 3'd4) ? 3'd0 : luma_read_ptr  + 3'd1;
    wire [1:0] state_read_next = (state_read_ptr == 2'd2) ? 2'd0 : state_read_ptr + 2'd1;

    reg [7:0]            luma_oldest;
    reg [9:0]            luma_second_frame;
    reg [127:0]          state_oldest;
    reg [9:0]            state_second_frame;

    always @(*) begin
        case (luma_read_ptr)
            3'd1:    luma_oldest = luma_mem[1][7:0];
            3'd2:    luma_oldest = luma_mem[2][7:0];
            3'd3:    luma_oldest = luma_mem[3][7:0];
            3'd4:    luma_oldest = luma_mem[4][7:0];
            default: luma_oldest = luma_mem[0][7:0];
        endcase
    end

    always @(*) begin
        case (luma_read_next)
            3'd1:    luma_second_frame = luma_mem[1][17:8];
            3'd2:    luma_second_frame = luma_mem[2][17:8];
            3'd3:    luma_second_frame = luma_mem[3][17:8];
            3'd4:    luma_second_frame = luma_mem[4][17:8];
            default: luma_second_frame = luma_mem[0][17:8];
        endcase
    end

    always @(*) begin
        case (state_read_ptr)
            2'd1:    state_oldest = state_mem[1][127:0];
            2'd2:    state_oldest = state_mem[2][127:0];
            default: state_oldest = state_mem[0][127:0];
        endcase
    end

    always @(*) begin
        case (state_read_next)
            2'd1:    state_second_frame = state_mem[1][137:128];
            2'd2:    state_second_frame = state_mem[2][137:128];
            default: state_second_frame = state_mem[0][137:128];
        endcase
    end

    // The framing fields of the oldest entry are kept in registers of their
    // own, so the framing check does not wait for the wide read select.
    reg       luma_empty_q;
    reg       state_empty_q;
    reg [9:0] luma_front;
    reg [9:0] state_front;

    wire [9:0]   luma_head_frame   = luma_empty_q ? luma_pin[17:8] : luma_front;
    wire         luma_head_valid   = !luma_empty_q || luma_take;
    wire         luma_head_first   = luma_head_frame[0];
    wire [7:0]   luma_head_number  = luma_head_frame[8:1];
    wire         luma_head_last    = luma_head_frame[9];
    wire [7:0]   luma_head_data    = (luma_count == 3'd0) ? luma_pin[7:0] : luma_oldest;

    wire [9:0]   state_head_frame  = state_empty_q ? state_pin[137:128] : state_front;
    wire         state_head_valid  = !state_empty_q || state_take;
    wire         state_head_first  = state_head_frame[0];
    wire         state_head_last   = state_head_frame[9];
    wire [127:0] state_head_data   = (state_count == 2'd0) ? state_pin[127:0] : state_oldest;

    wire [9:0]   luma_front_popped  = (luma_count  >= 3'd2) ? luma_second_frame  : luma_pin[17:8];
    wire [9:0]   state_front_popped = (state_count >= 2'd2) ? state_second_frame : state_pin[137:128];

    always @(posedge clk) begin
        luma_front  <= luma_pop  ? luma_front_popped  : luma_head_frame;
        state_front <= state_pop ? state_front_popped : state_head_frame;
    end

    wire [2:0] luma_write_next  = (luma_write_ptr == 3'd4) ? 3'd0 : luma_write_ptr + 3'd1;
    wire [1:0] state_write_next = (state_write_ptr == 2'd2) ? 2'd0 : state_write_ptr + 2'd1;

    // Counts with the pop as the last select
    wire [2:0] luma_count_kept   = luma_count + {2'd0, luma_take};
    wire [2:0] luma_count_popped = luma_count_kept - 3'd1;
    wire [1:0] state_count_kept   = state_count + {1'b0, state_take};
    wire [1:0] state_count_popped = state_count_kept - 2'd1;

    always @(posedge clk) begin
        if (luma_take)
            luma_mem[luma_write_ptr] <= luma_pin;
        if (state_take)
            state_mem[state_write_ptr] <= state_pin;
    end

    always @(posedge clk) begin
        if (rst) begin
            luma_write_ptr  <= 3'd0;
            luma_read_ptr   <= 3'd0;
            luma_count      <= 3'd0;
            luma_empty_q    <= 1'b1;
            state_write_ptr <= 2'd0;
            state_read_ptr  <= 2'd0;
            state_count     <= 2'd0;
            state_empty_q   <= 1'b1;
        end else begin
            if (luma_take)
                luma_write_ptr <= luma_write_next;
            if (luma_pop)
                luma_read_ptr <= luma_read_next;
            luma_count   <= luma_pop ? luma_count_popped : luma_count_kept;
            luma_empty_q <= luma_pop ? (luma_count_popped == 3'd0) : (luma_count_kept == 3'd0);
            if (state_take)
                state_write_ptr <= state_write_next;
            if (state_pop)
                state_read_ptr <= state_read_next;
            state_count   <= state_pop ? state_count_popped : state_count_kept;
            state_empty_q <= state_pop ? (state_count_popped == 2'd0) : (state_count_kept == 2'd0);
        end
    end

    // ========================================================================
    // Frame numbers
    // ========================================================================

    // Compared ahead of the head select
    wire [7:0] luma_pin_number    = luma_pin[16:9];
    wire [7:0] luma_front_number  = luma_front[8:1];
    wire [7:0] state_pin_number   = state_pin[136:129];
    wire [7:0] state_front_number = state_front[8:1];

    // State number less luma number, sign
    wire sign_pin_pin     = |((state_pin_number   - luma_pin_number)   & 8'h80);
    wire sign_pin_front   = |((state_front_number - luma_pin_number)   & 8'h80);
    wire sign_front_pin   = |((state_pin_number   - luma_front_number) & 8'h80);
    wire sign_front_front = |((state_front_number - luma_front_number) & 8'h80);

    wire number_sign = luma_empty_q ? (state_empty_q ? sign_pin_pin   : sign_pin_front)
                                    : (state_empty_q ? sign_front_pin : sign_front_front);

    wire equal_pin_pin     = (state_pin_number   == luma_pin_number);
    wire equal_pin_front   = (state_front_number == luma_pin_number);
    wire equal_front_pin   = (state_pin_number   == luma_front_number);
    wire equal_front_front = (state_front_number == luma_front_number);

    wire numbers_equal = luma_empty_q ? (state_empty_q ? equal_pin_pin   : equal_pin_front)
                                      : (state_empty_q ? equal_front_pin : equal_front_front);

    // A distance of exactly 128 counts the state stream as behind
    wire state_number_ahead = !number_sign;

    // ========================================================================
    // Pairing and framing check
    // ========================================================================

    reg        run_mode;
    reg [11:0] pair_x;
    reg [11:0] pair_y;
    reg        pair_first;
    reg [7:0]  frame_number;

    wire pair_row_last   = (pair_x == width_last);
    wire pair_y_last     = (pair_y == height_last);
    wire pair_frame_last = pair_row_last && pair_y_last;

    // A restart pairs the two held frame starts in the same cycle, so the
    // first line after a resynchronization runs at the full rate.
    wire pairing = run_mode || restart;
    wire attempt = pairing && luma_head_valid && state_head_valid && !stall;

    wire luma_bad   = (luma_head_first  != pair_first) || (luma_head_last  != pair_row_last);
    wire state_bad  = (state_head_first != pair_first) || (state_head_last != pair_row_last);
    wire number_bad = pair_first && !numbers_equal;

    wire mismatch = attempt && (luma_bad || state_bad || number_bad);
    wire pair_ok  = attempt && !mismatch;

    assign luma_framing_error  = attempt && luma_bad;
    assign state_framing_error = attempt && state_bad;
    assign frame_number_error  = attempt && !luma_bad && !state_bad && number_bad;
    assign resync_start        = mismatch;

    always @(posedge clk) begin
        if (rst || mismatch) begin
            pair_x     <= 12'd0;
            pair_y     <= 12'd0;
            pair_first <= 1'b1;
        end else if (pair_ok) begin
            pair_first <= pair_frame_last;
            if (pair_row_last) begin
                pair_x <= 12'd0;
                pair_y <= pair_y_last ? 12'd0 : pair_y + 12'd1;
            end else begin
                pair_x <= pair_x + 12'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pair_ok && pair_first)
            frame_number <= luma_head_number;
    end

    // ========================================================================
    // Resynchronization
    // ========================================================================

    // Held frame starts compared
    wire both_held    = luma_head_valid && luma_head_first &&
                        state_head_valid && state_head_first;
    wire luma_behind  = both_held && !numbers_equal &&  state_number_ahead;
    wire state_behind = both_held && !numbers_equal && !state_number_ahead;

    wire luma_search_pop  = (luma_head_valid  && !luma_head_first)  || luma_behind;
    wire state_search_pop = (state_head_valid && !state_head_first) || state_behind;

    assign resync_ready = !run_mode && both_held && numbers_equal;

    // A beat of a mismatched pair is dropped unless it starts a frame
    assign luma_pop  = pairing ? (pair_ok || (mismatch && !luma_head_first))
                               : luma_search_pop;
    assign state_pop = pairing ? (pair_ok || (mismatch && !state_head_first))
                               : state_search_pop;

    always @(posedge clk) begin
        if (rst || mismatch)
            run_mode <= 1'b0;
        else if (restart)
            run_mode <= 1'b1;
    end

    // ========================================================================
    // Ready
    // ========================================================================

    wire [2:0] luma_total  = luma_count_kept;
    wire [2:0] state_total = {1'b0, state_count} + {2'd0, state_take};

    // Room, assuming no pop
    wire luma_room  = (luma_total + {2'd0, luma_ready_q}) <= 3'd4;
    wire state_room = (state_total + {2'd0, state_ready_q}) <= 3'd2;

    // Last luma beats of a frame
    wire luma_frame_open = !admit_rem0 &&
                           !(admit_rem1 && (luma_take || luma_ready_q)) &&
                           !(admit_rem2 && luma_take && luma_ready_q);

    // Luma beats not yet paired
    wire [3:0] luma_waiting  = {1'b0, luma_total};
    wire [3:0] state_need    = {1'b0, state_total} + {3'd0, state_ready_q} + 4'd1;
    wire       state_follows = (luma_waiting >= state_need);

    // During a search the state stream follows the luma stream as in a
    // frame, so frame starts found together pair without a pause.
    wire luma_ready_next  = settings_ready && luma_room &&
                            (!run_mode || luma_frame_open);
    wire state_ready_next = settings_ready && state_room && state_follows;

    always @(posedge clk) begin
        if (rst) begin
            luma_ready_q  <= 1'b0;
            state_ready_q <= 1'b0;
        end else begin
            luma_ready_q  <= luma_ready_next;
            state_ready_q <= state_ready_next;
        end
    end

    assign luma_in_tready  = luma_ready_q;
    assign state_in_tready = state_ready_q;

    assign luma_counted = run_mode && luma_take;
    assign luma_backlog = luma_total;

    // ========================================================================
    // Join register
    // ========================================================================

    always @(posedge pipe_clk) begin
        if (rst)
            join_valid <= 1'b0;
        else
            join_valid <= pair_ok;
    end

    always @(posedge pipe_clk) begin
        join_luma       <= luma_head_data;
        join_state      <= state_head_data;
        join_first      <= pair_first;
        join_frame      <= pair_first ? luma_head_number : frame_number;
        join_x          <= pair_x;
        join_y          <= pair_y;
        join_row_last   <= pair_row_last;
        join_frame_last <= pair_frame_last;
    end

endmodule
