// ============================================================================
// sod_tb_source.sv         Input stream source with timing patterns
// ============================================================================

`timescale 1ns/1fs

module sod_tb_source #(
    parameter int DATA = 8
) (
    input  logic            clk,
    input  int              cycle,
    output logic            tvalid,
    output logic [DATA-1:0] tdata,
    output logic [8:0]      tuser,
    output logic            tlast,
    input  logic            tready
);

    localparam int BITS  = DATA + 10;
    localparam int DEPTH = 65536;
    localparam int RING  = 131072;

    // ------------------------------------------------------------------------
    // Case beats and progress
    // ------------------------------------------------------------------------

    logic [BITS-1:0] beats [DEPTH];
    int              count = 0;

    // position is the global index of the next beat to enter, counted over
    // repeated passes of the case; limit is the first index not yet released.
    longint          position = 0;
    longint          limit = 0;
    int              entry_cycle [RING];
    int              transfers = 0;

    // ------------------------------------------------------------------------
    // Timing pattern
    // ------------------------------------------------------------------------

    bit              hold = 0;
    int              line_gap_min = 0;
    int              line_gap_max = 0;
    int              frame_gap_min = 0;
    int              frame_gap_max = 0;
    int              bubble_percent = 0;
    int              bubble_max = 1;
    int              short_period = 0;
    int              random_state = 1;

    int              idle = 0;
    int              since_short = 0;
    bit              short_toggle = 0;
    bit              moved = 0;

    function automatic int next_random();
        int unsigned value;
        value = random_state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state = value;
        return int'(value & 32'h7fff_ffff);
    endfunction

    function automatic int pick(input int low, input int high);
        if (high <= low)
            return low;
        return low + next_random() % (high - low + 1);
    endfunction

    function automatic logic [BITS-1:0] beat_at(input longint index);
        return beats[int'(index % count)];
    endfunction

    function automatic bit is_start(input longint index);
        logic [BITS-1:0] beat;
        beat = beat_at(index);
        return beat[DATA];
    endfunction

    task automatic load(input string path);
        for (int i = 0; i < DEPTH; i++)
            beats[i] = '0;
        $readmemh(path, beats);
    endtask

    // A source restarting during a reset may move to a later beat.
    task automatic jump(input longint target);
        position = target;
        idle = 0;
        moved = 1;
    endtask

    initial begin
        tvalid = 1'b0;
        tdata = '0;
        tuser = '0;
        tlast = 1'b0;
        for (int i = 0; i < RING; i++)
            entry_cycle[i] = -1;
    end

    // ------------------------------------------------------------------------
    // Transfer and next beat
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        logic [BITS-1:0] beat;
        longint next;
        int gap;

        // position moves by a nonblocking assignment, so that other blocks
        // at this edge still read the index of the beat that transfers.
        next = position;
        if (tvalid && tready === 1'b1) begin
            entry_cycle[int'(position % RING)] <= cycle;
            next = position + 1;
            position <= next;
            transfers <= transfers + 1;

            gap = 0;
            if (tlast && line_gap_max > 0)
                gap = pick(line_gap_min, line_gap_max);
            if (next < limit && is_start(next) && frame_gap_max > 0)
                gap = gap + pick(frame_gap_min, frame_gap_max);
            if (bubble_percent > 0 && next_random() % 100 < bubble_percent)
                gap = gap + pick(1, bubble_max);
            if (short_period > 0) begin
                since_short = since_short + 1;
                if (since_short >= short_period) begin
                    since_short = 0;
                    short_toggle = !short_toggle;
                    gap = gap + (short_toggle ? 2 : 1);
                end
            end
            idle = gap;
        end

        if (tvalid && tready !== 1'b1 && !hold && !moved) begin
            tvalid <= 1'b1;
        end else if (idle > 0 && !moved) begin
            idle = idle - 1;
            tvalid <= 1'b0;
        end else if (!hold && count > 0 && next < limit) begin
            beat = beat_at(next);
            tvalid <= 1'b1;
            tlast <= beat[BITS-1];
            tuser <= beat[BITS-2:DATA];
            tdata <= beat[DATA-1:0];
            moved = 0;
        end else begin
            tvalid <= 1'b0;
        end
    end

endmodule
