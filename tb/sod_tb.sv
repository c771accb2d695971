// ============================================================================
// sod_tb.sv                Self-checking testbench of the detector
// ============================================================================

`timescale 1ns/1fs

module sod_tb;

    localparam int MAX_FRAMES   = 64;
    localparam int DEPTH        = 65536;
    localparam int RING         = 131072;
    localparam int STALL_LIMIT  = 20000;

    localparam int STATE = 0;
    localparam int CLASS = 1;
    localparam int TILE  = 2;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] STATUS      = 12'h004;
    localparam logic [11:0] COMMIT      = 12'h008;
    localparam logic [11:0] ERROR       = 12'h00C;
    localparam logic [11:0] FRAME_COUNT = 12'h010;
    localparam logic [11:0] GEOMETRY    = 12'h020;
    localparam logic [11:0] RATES       = 12'h024;
    localparam logic [11:0] MATCH       = 12'h028;
    localparam logic [11:0] BACKGROUND  = 12'h02C;
    localparam logic [11:0] PERSISTENCE = 12'h030;
    localparam logic [11:0] EDGE        = 12'h034;

    // ========================================================================
    // Clocks, resets and the design
    // ========================================================================

    logic core_clk = 1'b0;
    logic hclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic hresetn = 1'b0;
    int   cycle = 0;
    real  core_period = 0.9615;

    logic [127:0] state_in_tdata;
    logic         state_in_tvalid;
    logic         state_in_tready;
    logic [8:0]   state_in_tuser;
    logic         state_in_tlast;
    logic [127:0] state_out_tdata;
    logic         state_out_tvalid;
    logic         state_out_tready;
    logic [8:0]   state_out_tuser;
    logic         state_out_tlast;
    logic [7:0]   luma_in_tdata;
    logic         luma_in_tvalid;
    logic         luma_in_tready;
    logic [8:0]   luma_in_tuser;
    logic         luma_in_tlast;
    logic [7:0]   class_out_tdata;
    logic         class_out_tvalid;
    logic         class_out_tready;
    logic [8:0]   class_out_tuser;
    logic         class_out_tlast;
    logic [63:0]  tile_out_tdata;
    logic         tile_out_tvalid;
    logic         tile_out_tready;
    logic [8:0]   tile_out_tuser;
    logic         tile_out_tlast;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [15:0]  scan_out;
    logic         test_mode = 1'b0;
    logic         core_reset_seen = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.9615;
        forever begin
            #(core_period / 2.0) core_clk = 1'b1;
            #(core_period / 2.0) core_clk = 1'b0;
        end
    end

    // The fabric clock starts at an odd phase and never lines up with core_clk.
    initial begin
        #0.7133;
        forever begin
            hclk = 1'b1;
            #1.25 hclk = 1'b0;
            #1.25;
        end
    end

    assign ahb_hready = ahb_hreadyout;

    sod_top dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .state_in_tdata   (state_in_tdata),
        .state_in_tvalid  (state_in_tvalid),
        .state_in_tready  (state_in_tready),
        .state_in_tuser   (state_in_tuser),
        .state_in_tlast   (state_in_tlast),
        .state_out_tdata  (state_out_tdata),
        .state_out_tvalid (state_out_tvalid),
        .state_out_tready (state_out_tready),
        .state_out_tuser  (state_out_tuser),
        .state_out_tlast  (state_out_tlast),
        .luma_in_tdata    (luma_in_tdata),
        .luma_in_tvalid   (luma_in_tvalid),
        .luma_in_tready   (luma_in_tready),
        .luma_in_tuser    (luma_in_tuser),
        .luma_in_tlast    (luma_in_tlast),
        .class_out_tdata  (class_out_tdata),
        .class_out_tvalid (class_out_tvalid),
        .class_out_tready (class_out_tready),
        .class_out_tuser  (class_out_tuser),
        .class_out_tlast  (class_out_tlast),
        .tile_out_tdata   (tile_out_tdata),
        .tile_out_tvalid  (tile_out_tvalid),
        .tile_out_tready  (tile_out_tready),
        .tile_out_tuser   (tile_out_tuser),
        .tile_out_tlast   (tile_out_tlast),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .scan_en          (1'b0),
        .test_mode        (test_mode),
        .scan_in          (16'h0000),
        .scan_out         (scan_out)
    );

    sod_tb_source #(.DATA(8)) luma_source (
        .clk    (core_clk),
        .cycle  (cycle),
        .tvalid (luma_in_tvalid),
        .tdata  (luma_in_tdata),
        .tuser  (luma_in_tuser),
        .tlast  (luma_in_tlast),
        .tready (luma_in_tready)
    );

    sod_tb_source #(.DATA(128)) state_source (
        .clk    (core_clk),
        .cycle  (cycle),
        .tvalid (state_in_tvalid),
        .tdata  (state_in_tdata),
        .tuser  (state_in_tuser),
        .tlast  (state_in_tlast),
        .tready (state_in_tready)
    );

    sod_tb_sink #(.DATA(128), .NAME("state_out")) state_sink (
        .clk        (core_clk),
        .cycle      (cycle),
        .reset_seen (core_reset_seen),
        .tvalid     (state_out_tvalid),
        .tdata      (state_out_tdata),
        .tuser      (state_out_tuser),
        .tlast      (state_out_tlast),
        .tready     (state_out_tready)
    );

    sod_tb_sink #(.DATA(8), .NAME("class_out")) class_sink (
        .clk        (core_clk),
        .cycle      (cycle),
        .reset_seen (core_reset_seen),
        .tvalid     (class_out_tvalid),
        .tdata      (class_out_tdata),
        .tuser      (class_out_tuser),
        .tlast      (class_out_tlast),
        .tready     (class_out_tready)
    );

    sod_tb_sink #(.DATA(64), .NAME("tile_out")) tile_sink (
        .clk        (core_clk),
        .cycle      (cycle),
        .reset_seen (core_reset_seen),
        .tvalid     (tile_out_tvalid),
        .tdata      (tile_out_tdata),
        .tuser      (tile_out_tuser),
        .tlast      (tile_out_tlast),
        .tready     (tile_out_tready)
    );

    sod_tb_ahb ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string test_name = "sustained";
    string case_name = "sustained";
    int    seed = 1;
    int    errors = 0;
    int    cycle_budget = 600000;
    bit    latency_on = 1'b0;
    bit    throughput_required = 1'b0;

    real   lowest_rate = 0.0;
    int    lines_measured = 0;
    int    worst_state_latency = 0;
    int    worst_class_latency = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 60)
            $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, text);
        else if (errors == 61)
            $display("ERROR further errors are counted only");
    endfunction

    function automatic void fatal(input string text);
        $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, text);
        $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic string stream_name(input int stream);
        case (stream)
            STATE:   return "state_out";
            CLASS:   return "class_out";
            default: return "tile_out";
        endcase
    endfunction

    int random_state = 12345;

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

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0]  meta [16];
    logic [31:0]  frame_words [MAX_FRAMES * 14];
    logic [137:0] state_expected [DEPTH];
    logic [17:0]  class_expected [DEPTH];
    logic [73:0]  tile_expected [8192];

    int          frame_total = 0;
    int          frame_number [MAX_FRAMES];
    int          frame_flags [MAX_FRAMES];
    logic [31:0] frame_regs [MAX_FRAMES][6];
    int          frame_width [MAX_FRAMES];
    int          frame_height [MAX_FRAMES];
    int          expected_offset [3][MAX_FRAMES];
    int          expected_count [3][MAX_FRAMES];
    int          record_of [256];
    int          luma_first [MAX_FRAMES];
    int          state_first [MAX_FRAMES];
    int          luma_next [MAX_FRAMES];
    int          state_next [MAX_FRAMES];

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 16; i++)
            meta[i] = '0;
        $readmemh({folder, "meta.hex"}, meta);
        $readmemh({folder, "frames.hex"}, frame_words);
        $readmemh({folder, "state_exp.hex"}, state_expected);
        $readmemh({folder, "class_exp.hex"}, class_expected);
        $readmemh({folder, "tile_exp.hex"}, tile_expected);
        luma_source.load({folder, "luma_in.hex"});
        state_source.load({folder, "state_in.hex"});

        frame_total = int'(meta[0]);
        if (frame_total < 1 || frame_total > MAX_FRAMES)
            fatal($sformatf("case %s has %0d frames or could not be read", name, frame_total));
        luma_source.count = int'(meta[1]);
        state_source.count = int'(meta[2]);

        for (int i = 0; i < 256; i++)
            record_of[i] = -1;
        for (int r = 0; r < frame_total; r++) begin
            frame_number[r] = int'(frame_words[r * 14][7:0]);
            frame_flags[r] = int'(frame_words[r * 14 + 1]);
            for (int k = 0; k < 6; k++)
                frame_regs[r][k] = frame_words[r * 14 + 2 + k];
            frame_width[r] = clamp(int'(frame_regs[r][0][11:0]), 8, 3840);
            frame_height[r] = clamp(int'(frame_regs[r][0][27:16]), 2, 4095);
            for (int s = 0; s < 3; s++) begin
                expected_offset[s][r] = int'(frame_words[r * 14 + 8 + 2 * s]);
                expected_count[s][r] = int'(frame_words[r * 14 + 9 + 2 * s]);
            end
            record_of[frame_number[r]] = r;
            luma_first[r] = -1;
            state_first[r] = -1;
        end

        for (int i = 0; i < luma_source.count; i++)
            if (luma_source.beats[i][8] && record_of[luma_source.beats[i][16:9]] >= 0)
                luma_first[record_of[luma_source.beats[i][16:9]]] = i;
        for (int i = 0; i < state_source.count; i++)
            if (state_source.beats[i][128] && record_of[state_source.beats[i][136:129]] >= 0)
                state_first[record_of[state_source.beats[i][136:129]]] = i;

        for (int r = 0; r < frame_total; r++) begin
            luma_next[r] = luma_source.count;
            state_next[r] = state_source.count;
            for (int k = frame_total - 1; k > r; k--) begin
                if (luma_first[k] >= 0)
                    luma_next[r] = luma_first[k];
                if (state_first[k] >= 0)
                    state_next[r] = state_first[k];
            end
        end

        $display("case %s: %0d frames, %0d luma beats, %0d state beats", name, frame_total,
                 luma_source.count, state_source.count);
    endtask

    function automatic int clamp(input int value, input int low, input int high);
        return value < low ? low : (value > high ? high : value);
    endfunction

    // ========================================================================
    // Frames sent
    // ========================================================================

    // A case frame may be sent again in a later pass, and these entries
    // describe its latest sending. A frame is cut when a core reset hit it
    // or a source skipped part of it.
    longint sent_luma_start [MAX_FRAMES];
    longint sent_state_start [MAX_FRAMES];
    bit     frame_sent [MAX_FRAMES];
    bit     frame_cut [MAX_FRAMES];
    bit     frame_measured [MAX_FRAMES];
    bit     frame_done [3][MAX_FRAMES];
    int     whole_frames = 0;
    int     released_frames = 0;

    function automatic bit frame_whole(input int r);
        for (int s = 0; s < 3; s++)
            if (expected_count[s][r] > 0 && !frame_done[s][r])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void check_whole(input int r);
        if (!frame_sent[r] || (frame_flags[r] & 1) == 0 || frame_cut[r])
            return;
        for (int s = 0; s < 3; s++)
            if (expected_count[s][r] > 0 && !frame_done[s][r])
                fail($sformatf("frame %0d did not come out whole on %s (%0d beats expected)",
                               frame_number[r], stream_name(s), expected_count[s][r]));
    endfunction

    // ========================================================================
    // Core clock monitors
    // ========================================================================

    int  core_low_edges = 0;
    int  core_high_edges = 0;
    int  core_reset_count = 0;
    bit  core_x_check = 1'b0;
    bit  core_released_once = 1'b0;
    bit  window_reported = 1'b0;

    int  out_record [3];
    int  out_position [3];
    int  out_resets [3];
    int  out_mismatches [3];
    int  state_record = -1;

    initial begin
        for (int s = 0; s < 3; s++) begin
            out_record[s] = -1;
            out_position[s] = 0;
            out_resets[s] = 0;
            out_mismatches[s] = 0;
        end
        for (int r = 0; r < MAX_FRAMES; r++) begin
            frame_sent[r] = 1'b0;
            frame_cut[r] = 1'b0;
            frame_measured[r] = 1'b0;
            sent_luma_start[r] = -1;
            sent_state_start[r] = -1;
            for (int s = 0; s < 3; s++)
                frame_done[s][r] = 1'b0;
        end
    end

    function automatic void core_reset_asserted();
        core_reset_count++;
        window_reported = 1'b0;
        for (int r = 0; r < frame_total; r++)
            if (frame_sent[r] && !frame_whole(r))
                frame_cut[r] = 1'b1;
    endfunction

    // A frame none of whose beats had entered when the reset ended is not cut.
    function automatic void core_reset_released();
        for (int r = 0; r < frame_total; r++)
            if (frame_cut[r] && frame_sent[r]
                && (sent_luma_start[r] < 0 || sent_luma_start[r] >= luma_source.position)
                && (sent_state_start[r] < 0 || sent_state_start[r] >= state_source.position))
                frame_cut[r] = 1'b0;
        state_record = -1;
    endfunction

    function automatic void close_frame(input int s);
        int r;
        r = out_record[s];
        if (r >= 0 && out_position[s] < expected_count[s][r]
            && (frame_flags[r] & 2) == 0 && out_resets[s] == core_reset_count && !frame_cut[r])
            fail($sformatf("frame %0d on %s ended after %0d of %0d beats", frame_number[r],
                           stream_name(s), out_position[s], expected_count[s][r]));
        out_record[s] = -1;
    endfunction

    function automatic logic [137:0] expected_beat(input int s, input int index);
        case (s)
            STATE:   return state_expected[index];
            CLASS:   return {120'b0, class_expected[index]};
            default: return {64'b0, tile_expected[index]};
        endcase
    endfunction

    function automatic void take_beat(input int s, input logic last, input logic [8:0] user,
                                      input logic [127:0] data);
        int r;
        int position;
        int width;
        logic [137:0] wanted;
        logic [127:0] wanted_data;
        logic [8:0]   wanted_user;
        logic         wanted_last;

        // frame start
        if (user[0] === 1'b1) begin
            if (out_record[s] >= 0)
                close_frame(s);
            r = record_of[user[8:1]];
            if (r < 0) begin
                fail($sformatf("%s started frame %0d, which the case does not have", stream_name(s), user[8:1]));
                out_record[s] = -2;
                return;
            end
            if ((frame_flags[r] & 4) != 0)
                fail($sformatf("%s gave dropped frame %0d", stream_name(s), frame_number[r]));
            if (!frame_sent[r])
                fail($sformatf("%s gave frame %0d before it was sent", stream_name(s), frame_number[r]));
            out_record[s] = r;
            out_position[s] = 0;
            out_resets[s] = core_reset_count;
            out_mismatches[s] = 0;
        end else if (out_record[s] == -1) begin
            fail($sformatf("%s beat outside a frame: tlast %b tuser %h tdata %h", stream_name(s), last, user, data));
            out_record[s] = -2;
            return;
        end
        if (out_record[s] == -2)
            return;

        // compare
        r = out_record[s];
        position = out_position[s];
        if (position >= expected_count[s][r]) begin
            fail($sformatf("%s frame %0d has more than its %0d beats", stream_name(s), frame_number[r],
                           expected_count[s][r]));
            out_record[s] = -2;
            return;
        end
        wanted = expected_beat(s, expected_offset[s][r] + position);
        width = s == STATE ? 128 : (s == CLASS ? 8 : 64);
        wanted_data = '0;
        for (int i = 0; i < width; i++)
            wanted_data[i] = wanted[i];
        wanted_user = wanted[width +: 9];
        wanted_last = wanted[width + 9];
        if (data !== wanted_data || user !== wanted_user || last !== wanted_last) begin
            out_mismatches[s]++;
            if (out_mismatches[s] <= 3)
                fail($sformatf("%s frame %0d beat %0d: expected tlast %b tuser %h tdata %h, got tlast %b tuser %h tdata %h",
                               stream_name(s), frame_number[r], position, wanted_last, wanted_user,
                               wanted_data, last, user, data));
        end

        if (latency_on && frame_measured[r] && !frame_cut[r]) begin
            if (s == STATE)
                measure_state(r, position);
            else if (s == CLASS)
                measure_class(r, position);
        end

        out_position[s] = position + 1;
        if (out_position[s] == expected_count[s][r]) begin
            if (out_mismatches[s] == 0)
                frame_done[s][r] = 1'b1;
            out_record[s] = -1;
            if (frame_whole(r))
                whole_frames++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Latency and throughput
    // ------------------------------------------------------------------------

    function automatic void measure_state(input int r, input int position);
        longint index;
        int latency;
        index = sent_state_start[r] + position;
        if (index >= state_source.position) begin
            fail($sformatf("state_out frame %0d beat %0d left before its state beat entered",
                           frame_number[r], position));
            return;
        end
        latency = cycle - state_source.entry_cycle[int'(index % RING)];
        if (latency > worst_state_latency)
            worst_state_latency = latency;
        if (latency > 14)
            fail($sformatf("state_out frame %0d beat %0d left %0d cycles after it entered (limit 14)",
                           frame_number[r], position, latency));
    endfunction

    function automatic void measure_class(input int r, input int position);
        int width;
        int row;
        int column;
        int pixel;
        longint luma_index;
        longint state_index;
        int entry;
        int latency;
        width = frame_width[r];
        row = position / width;
        column = position % width;
        if (row >= frame_height[r] - 1)
            return;
        pixel = (row + 1) * width + (column == width - 1 ? column : column + 1);
        luma_index = sent_luma_start[r] + pixel;
        state_index = sent_state_start[r] + pixel;
        if (luma_index >= luma_source.position || state_index >= state_source.position) begin
            fail($sformatf("class_out frame %0d byte (%0d, %0d) left before pixel %0d entered",
                           frame_number[r], column, row, pixel));
            return;
        end
        entry = luma_source.entry_cycle[int'(luma_index % RING)];
        if (state_source.entry_cycle[int'(state_index % RING)] > entry)
            entry = state_source.entry_cycle[int'(state_index % RING)];
        latency = cycle - entry;
        if (latency > worst_class_latency)
            worst_class_latency = latency;
        if (latency > 20)
            fail($sformatf("class_out frame %0d byte (%0d, %0d) left %0d cycles after its pixel entered (limit 20)",
                           frame_number[r], column, row, latency));
    endfunction

    function automatic void state_entered(input logic [8:0] user);
        int r;
        longint index;
        longint pixel;
        longint luma_index;
        int width;
        int first;
        int span;
        real rate;

        index = state_source.position;
        if (user[0]) begin
            r = record_of[user[8:1]];
            state_record = (r >= 0 && sent_state_start[r] == index) ? r : -1;
        end
        r = state_record;
        if (r < 0 || !frame_measured[r] || frame_cut[r])
            return;
        pixel = index - sent_state_start[r];
        width = frame_width[r];
        if (pixel >= width * frame_height[r])
            return;

        // A state beat must wait for the luma beat of its pixel.
        luma_index = sent_luma_start[r] + pixel;
        if (luma_index >= luma_source.position) begin
            fail($sformatf("state beat of frame %0d pixel %0d entered before its luma beat",
                           frame_number[r], pixel));
            return;
        end

        if (pixel % width == width - 1) begin
            first = luma_source.entry_cycle[int'((luma_index - width + 1) % RING)];
            if (state_source.entry_cycle[int'((index - width + 1) % RING)] > first)
                first = state_source.entry_cycle[int'((index - width + 1) % RING)];
            span = cycle - first + 1;
            rate = real'(width) / real'(span);
            if (lines_measured == 0 || rate < lowest_rate)
                lowest_rate = rate;
            lines_measured++;
            if (throughput_required && span != width)
                fail($sformatf("frame %0d row %0d: %0d pixels entered over %0d cycles",
                               frame_number[r], pixel / width, width, span));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Per edge
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        bit in_window;
        int reset_acts;

        cycle <= cycle + 1;

        // reset tracking
        if (core_rst_n !== 1'b1) begin
            if (core_low_edges == 0)
                core_reset_asserted();
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            if (core_low_edges > 0) begin
                core_reset_released();
                core_released_once = 1'b1;
            end
            core_low_edges = 0;
            core_high_edges++;
        end
        if (core_released_once && core_high_edges >= 4)
            core_x_check = 1'b1;

        // The synchronizer and the output flop take three edges to act, and
        // the synchronizer holds the reset for three edges after release.
        // Until the reset acts the outputs keep the stream rules. In test
        // mode the raw pin acts at the first edge.
        reset_acts = test_mode ? 2 : 4;
        core_reset_seen <= core_low_edges > 0 ? core_low_edges >= reset_acts - 1 : core_high_edges <= 3;
        in_window = core_low_edges >= reset_acts
                 || (core_released_once && core_high_edges >= 1 && core_high_edges <= 3);
        if (in_window && !window_reported
            && (luma_in_tready !== 1'b0 || state_in_tready !== 1'b0 || state_out_tvalid !== 1'b0
                || class_out_tvalid !== 1'b0 || tile_out_tvalid !== 1'b0)) begin
            window_reported = 1'b1;
            fail($sformatf("core reset: ready or valid not low (luma_in_tready %b, state_in_tready %b, state_out_tvalid %b, class_out_tvalid %b, tile_out_tvalid %b)",
                           luma_in_tready, state_in_tready, state_out_tvalid, class_out_tvalid, tile_out_tvalid));
        end

        // unknown control outputs
        if (core_x_check && $isunknown({luma_in_tready, state_in_tready, state_out_tvalid, class_out_tvalid,
                                         tile_out_tvalid}))
            fail($sformatf("unknown control output: luma_in_tready %b, state_in_tready %b, state_out_tvalid %b, class_out_tvalid %b, tile_out_tvalid %b",
                           luma_in_tready, state_in_tready, state_out_tvalid, class_out_tvalid, tile_out_tvalid));

        // Nothing is judged before the first reset has acted.
        if (core_released_once) begin
            if (state_in_tvalid && state_in_tready === 1'b1)
                state_entered(state_in_tuser);

            if (state_out_tvalid === 1'b1 && state_out_tready)
                take_beat(STATE, state_out_tlast, state_out_tuser, state_out_tdata);
            if (class_out_tvalid === 1'b1 && class_out_tready)
                take_beat(CLASS, class_out_tlast, class_out_tuser, {120'b0, class_out_tdata});
            if (tile_out_tvalid === 1'b1 && tile_out_tready)
                take_beat(TILE, tile_out_tlast, tile_out_tuser, {64'b0, tile_out_tdata});
        end
    end

    // ========================================================================
    // Fabric clock monitors
    // ========================================================================

    int  hclk_low_edges = 0;
    int  hclk_high_edges = 0;
    bit  hclk_released_once = 1'b0;
    bit  hclk_x_check = 1'b0;
    bit  hready_reported = 1'b0;

    always @(posedge hclk) begin
        if (hresetn !== 1'b1) begin
            if (hclk_low_edges == 0)
                hready_reported = 1'b0;
            hclk_low_edges++;
            hclk_high_edges = 0;
            if (hclk_low_edges >= 2 && ahb_hreadyout !== 1'b1 && !hready_reported) begin
                hready_reported = 1'b1;
                fail($sformatf("ahb_hreadyout is %b while hresetn is low", ahb_hreadyout));
            end
        end else begin
            if (hclk_low_edges > 0)
                hclk_released_once = 1'b1;
            hclk_low_edges = 0;
            hclk_high_edges++;
        end
        if (hclk_released_once && hclk_high_edges >= 4 && !hclk_x_check) begin
            hclk_x_check = 1'b1;
            ahb.check_idle = 1'b1;
        end
        if (hclk_x_check && $isunknown({ahb_hreadyout, ahb_hresp}))
            fail($sformatf("unknown AHB response: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    int progress_mark = 0;
    int progress_cycle = 0;

    always @(posedge core_clk) begin
        int progress;
        progress = luma_source.transfers + state_source.transfers + state_sink.transfers
                 + class_sink.transfers + tile_sink.transfers + ahb.completed;
        if (progress != progress_mark) begin
            progress_mark = progress;
            progress_cycle = cycle;
        end else if (cycle - progress_cycle > STALL_LIMIT) begin
            fatal($sformatf("no progress for %0d cycles (luma %0d/%0d, state %0d/%0d entered/released)",
                            STALL_LIMIT, luma_source.position, luma_source.limit, state_source.position,
                            state_source.limit));
        end
        if (cycle > cycle_budget)
            fatal($sformatf("cycle budget of %0d exceeded", cycle_budget));
    end

    // ========================================================================
    // Register access
    // ========================================================================

    logic [31:0] committed [6];
    bit          committed_valid = 1'b0;

    task automatic expect_write(input logic [11:0] addr, input logic [31:0] value);
        bit error;
        ahb.write(addr, value, error);
        if (error)
            fail($sformatf("write of %h to 0x%03h got ERROR", value, addr));
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted, input string what);
        bit error;
        logic [31:0] value;
        ahb.read(addr, value, error);
        if (error)
            fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
        else if (value !== wanted)
            fail($sformatf("%s: 0x%03h read %h, expected %h", what, addr, value, wanted));
    endtask

    task automatic wait_commit_done(input string what);
        bit error;
        logic [31:0] value;
        for (int polls = 0; polls < 200; polls++) begin
            ahb.read(STATUS, value, error);
            if (!error && value[1] === 1'b0)
                return;
        end
        fail($sformatf("%s: STATUS commit busy did not clear", what));
    endtask

    task automatic write_staged(input int r);
        for (int k = 0; k < 6; k++)
            expect_write(GEOMETRY + 12'(4 * k), frame_regs[r][k]);
    endtask

    task automatic commit_record(input int r);
        ahb.acquire();
        write_staged(r);
        expect_write(COMMIT, 32'h1);
        wait_commit_done($sformatf("commit for frame %0d", frame_number[r]));
        for (int k = 0; k < 6; k++)
            committed[k] = frame_regs[r][k];
        committed_valid = 1'b1;
        ahb.release_lock();
    endtask

    function automatic bit settings_differ(input int r);
        if (!committed_valid)
            return 1'b1;
        for (int k = 0; k < 6; k++)
            if (committed[k] !== frame_regs[r][k])
                return 1'b1;
        return 1'b0;
    endfunction

    // ========================================================================
    // Feeding frames
    // ========================================================================

    bit feed_stop = 1'b0;
    bit feed_running = 1'b0;
    bit feed_pause [MAX_FRAMES];
    int commit_mode = 0;
    int last_good = -1;

    initial
        for (int r = 0; r < MAX_FRAMES; r++)
            feed_pause[r] = 1'b0;

    function automatic bit frame_started(input int r);
        return (sent_luma_start[r] < 0 || luma_source.position > sent_luma_start[r])
            && (sent_state_start[r] < 0 || state_source.position > sent_state_start[r]);
    endfunction

    // A frame may be sent again once all of it has entered and no output
    // stream still has it open.
    function automatic bit frame_settled(input int r);
        if (!frame_sent[r] || frame_whole(r))
            return 1'b1;
        if (sent_luma_start[r] >= 0 && luma_source.position < sent_luma_start[r] + luma_next[r] - luma_first[r])
            return 1'b0;
        if (sent_state_start[r] >= 0 && state_source.position < sent_state_start[r] + state_next[r] - state_first[r])
            return 1'b0;
        for (int s = 0; s < 3; s++)
            if (out_record[s] == r)
                return 1'b0;
        return core_rst_n === 1'b1 && ((frame_flags[r] & 1) == 0 || frame_cut[r]);
    endfunction

    // Waits end on progress alone, and the watchdog ends a run that stops.
    task automatic wait_started(input int r);
        while (!frame_started(r) && !feed_stop)
            @(posedge core_clk);
    endtask

    task automatic release_frame(input int r, input int pass, input bit clean_before);
        check_whole(r);
        sent_luma_start[r] = luma_first[r] >= 0 ? longint'(pass) * luma_source.count + luma_first[r] : -1;
        sent_state_start[r] = state_first[r] >= 0 ? longint'(pass) * state_source.count + state_first[r] : -1;
        for (int s = 0; s < 3; s++)
            frame_done[s][r] = 1'b0;
        frame_cut[r] = 1'b0;
        frame_sent[r] = 1'b1;
        frame_measured[r] = latency_on && (frame_flags[r] & 1) != 0 && clean_before;
        apply_patterns(r, pass);
        if (luma_first[r] >= 0)
            luma_source.limit = longint'(pass) * luma_source.count + luma_next[r];
        if (state_first[r] >= 0)
            state_source.limit = longint'(pass) * state_source.count + state_next[r];
        released_frames++;
    endtask

    task automatic feed(input int passes);
        bit clean;
        clean = 1'b1;
        feed_running = 1'b1;
        for (int pass = 0; pass < passes && !feed_stop; pass++) begin
            for (int r = 0; r < frame_total && !feed_stop; r++) begin
                while (feed_pause[r] && !feed_stop)
                    @(posedge core_clk);
                while (!frame_settled(r) && !feed_stop)
                    @(posedge core_clk);
                if (feed_stop)
                    break;
                if ((frame_flags[r] & 4) == 0) begin
                    if (settings_differ(r)) begin
                        if (last_good >= 0)
                            wait_started(last_good);
                        commit_delay(last_good);
                        commit_record(r);
                    end
                    last_good = r;
                end
                release_frame(r, pass, clean);
                clean = (frame_flags[r] & 1) != 0;
            end
        end
        feed_running = 1'b0;
    endtask

    // Commits land early in the frame before, after its last beat has
    // entered (while the flush line runs), or at a random point.
    task automatic commit_delay(input int previous);
        int delay;
        if (previous < 0 || commit_mode == 0)
            return;
        if (commit_mode == 1) begin
            while ((luma_source.position < luma_source.limit || state_source.position < state_source.limit)
                   && !feed_stop)
                @(posedge core_clk);
        end else begin
            delay = pick(0, frame_width[previous] * frame_height[previous]);
            repeat (delay) @(posedge core_clk);
        end
    endtask

    task automatic drain();
        int quiet;
        int mark;
        feed_stop = 1'b1;
        while (feed_running)
            @(posedge core_clk);
        quiet = 0;
        mark = -1;
        while (quiet < 6000) begin
            bit done;
            done = luma_source.position >= luma_source.limit && state_source.position >= state_source.limit;
            for (int r = 0; r < frame_total; r++)
                if (frame_sent[r] && (frame_flags[r] & 1) != 0 && !frame_cut[r] && !frame_whole(r))
                    done = 1'b0;
            if (done)
                break;
            repeat (16) @(posedge core_clk);
            if (state_sink.transfers + class_sink.transfers + tile_sink.transfers == mark)
                quiet += 16;
            else
                quiet = 0;
            mark = state_sink.transfers + class_sink.transfers + tile_sink.transfers;
        end
        repeat (40) @(posedge core_clk);
        for (int r = 0; r < frame_total; r++)
            check_whole(r);
    endtask

    task automatic wait_whole(input int count, input string what);
        int start;
        start = cycle;
        while (whole_frames < count) begin
            @(posedge core_clk);
            if (cycle - start > 200000)
                fatal($sformatf("%s: no whole frame came out", what));
        end
    endtask

    // ========================================================================
    // Timing patterns
    // ========================================================================

    task automatic quiet_inputs();
        luma_source.line_gap_min = 0;
        luma_source.line_gap_max = 0;
        luma_source.frame_gap_min = 0;
        luma_source.frame_gap_max = 0;
        luma_source.bubble_percent = 0;
        luma_source.short_period = 0;
        state_source.line_gap_min = 0;
        state_source.line_gap_max = 0;
        state_source.frame_gap_min = 0;
        state_source.frame_gap_max = 0;
        state_source.bubble_percent = 0;
        state_source.short_period = 0;
    endtask

    task automatic ready_outputs();
        state_sink.stall_percent = 0;
        state_sink.long_permille = 0;
        class_sink.stall_percent = 0;
        class_sink.long_permille = 0;
        tile_sink.stall_percent = 0;
        tile_sink.long_permille = 0;
    endtask

    task automatic apply_patterns(input int r, input int pass);
        int choice;
        case (test_name)
            "widths": begin
                quiet_inputs();
                if (pass == 1) begin
                    luma_source.line_gap_min = 1;
                    luma_source.line_gap_max = 3;
                end else if (pass == 2) begin
                    luma_source.bubble_percent = 10;
                    luma_source.bubble_max = 1;
                    state_source.bubble_percent = 10;
                    state_source.bubble_max = 1;
                end
            end
            "bubbles": begin
                quiet_inputs();
                choice = (r + pass) % 4;
                case (choice)
                    0: begin
                        luma_source.bubble_percent = 25;
                        luma_source.bubble_max = 3;
                    end
                    1: begin
                        state_source.bubble_percent = 25;
                        state_source.bubble_max = 3;
                    end
                    2: luma_source.short_period = 7;
                    default: begin
                        state_source.line_gap_min = 1;
                        state_source.line_gap_max = 24;
                        state_source.bubble_percent = 5;
                        state_source.bubble_max = 6;
                    end
                endcase
            end
            "backpressure": begin
                ready_outputs();
                choice = (r + pass) % 4;
                if (choice == 0 || choice == 3) begin
                    class_sink.stall_percent = 30;
                    class_sink.long_permille = 3;
                end
                if (choice == 1 || choice == 3) begin
                    state_sink.stall_percent = 30;
                    state_sink.long_permille = 3;
                end
                if (choice == 2 || choice == 3) begin
                    tile_sink.stall_percent = 30;
                    tile_sink.long_permille = 20;
                end
            end
            "commit": commit_mode = pass % 3;
            "framing": begin
                // The DMA pauses 0 to 5 cycles before each frame start, so
                // that after some mismatches both frame starts meet at the
                // input registers.
                state_source.frame_gap_min = r % 6;
                state_source.frame_gap_max = r % 6;
            end
            default: ;
        endcase
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Resets change at falling edges, so that each is seen low at exactly
    // the given number of rising edges.
    task automatic pulse_core_reset(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_hclk_reset(input int cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    task automatic first_reset(input int core_cycles, input int hclk_cycles);
        fork
            begin
                repeat (core_cycles) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (hclk_cycles) @(negedge hclk);
                hresetn = 1'b1;
            end
        join
        repeat (8) @(posedge core_clk);
    endtask

    // The next frame start at or after a source position, within the case pass.
    function automatic longint next_start(input bit luma, input longint from);
        longint pass;
        longint best;
        int count;
        count = luma ? luma_source.count : state_source.count;
        pass = from / count;
        best = -1;
        for (int r = 0; r < frame_total; r++) begin
            longint start;
            int first;
            first = luma ? luma_first[r] : state_first[r];
            if (first < 0)
                continue;
            start = pass * count + first;
            if (start > from && (best < 0 || start < best))
                best = start;
        end
        return best;
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_sustained();
        latency_on = 1'b1;
        throughput_required = 1'b1;
        luma_source.line_gap_min = 165;
        luma_source.line_gap_max = 175;
        feed(1);
        drain();
        check_frame_count(released_frames);
        $display("FIGURE line_pixels_per_cycle %0.4f", lowest_rate);
        $display("FIGURE state_latency_cycles %0d", worst_state_latency);
        $display("FIGURE class_latency_cycles %0d", worst_class_latency);
        if (lines_measured == 0)
            fail("no line was measured");
    endtask

    task automatic check_frame_count(input int frames);
        repeat (100) @(posedge core_clk);
        ahb.acquire();
        expect_read(FRAME_COUNT, 32'(frames), "frame count");
        expect_read(ERROR, 32'h0, "ERROR after frames without framing errors");
        ahb.release_lock();
    endtask

    task automatic run_widths();
        latency_on = 1'b1;
        feed(3);
        drain();
        check_frame_count(released_frames);
    endtask

    task automatic run_bubbles();
        latency_on = 1'b1;
        feed(2);
        drain();
        check_frame_count(released_frames);
    endtask

    task automatic run_backpressure();
        latency_on = 1'b0;
        feed(2);
        drain();
        check_frame_count(released_frames);
    endtask

    task automatic run_random();
        latency_on = 1'b0;
        luma_source.bubble_percent = 15;
        luma_source.bubble_max = 4;
        luma_source.frame_gap_min = 0;
        luma_source.frame_gap_max = 60;
        state_source.bubble_percent = 15;
        state_source.bubble_max = 4;
        state_source.frame_gap_min = 0;
        state_source.frame_gap_max = 60;
        state_sink.stall_percent = 20;
        state_sink.long_permille = 2;
        class_sink.stall_percent = 20;
        class_sink.long_permille = 2;
        tile_sink.stall_percent = 20;
        tile_sink.long_permille = 10;
        feed(2);
        drain();
        check_frame_count(released_frames);
    endtask

    task automatic run_commit();
        bit error;
        logic [31:0] value;
        bit seen_clear;
        latency_on = 1'b1;
        feed(3);
        drain();
        check_frame_count(released_frames);

        // A second COMMIT while the first is still open waits for it, and
        // STATUS shows busy until both have been sent.
        ahb.acquire();
        write_staged(0);
        expect_write(COMMIT, 32'h1);
        ahb.read(STATUS, value, error);
        if (error || value[1] !== 1'b1)
            fail($sformatf("STATUS read right after COMMIT shows %h, commit busy expected", value));
        expect_write(COMMIT, 32'h1);
        ahb.read(STATUS, value, error);
        if (error || value[1] !== 1'b1)
            fail($sformatf("STATUS after a second COMMIT shows %h, commit busy expected", value));
        seen_clear = 1'b0;
        for (int polls = 0; polls < 200 && !seen_clear; polls++) begin
            ahb.read(STATUS, value, error);
            seen_clear = !error && value[1] === 1'b0;
        end
        if (!seen_clear)
            fail("STATUS commit busy did not clear after two COMMIT writes");
        for (int polls = 0; polls < 10; polls++) begin
            ahb.read(STATUS, value, error);
            if (value[1] !== 1'b0)
                fail("STATUS commit busy came back without a COMMIT");
        end
        expect_write(COMMIT, 32'h0);
        expect_read(STATUS, 32'h0, "COMMIT written with bit 0 clear");
        ahb.release_lock();

        // COMMIT during a core reset, while the resend is open and after it,
        // one hclk cycle later each time. The next frame must use the new set.
        for (int delay = 0; delay <= 20; delay++) begin
            int r;
            r = delay % 2 == 0 ? 2 : 0;
            ahb.acquire();
            write_staged(r);
            ahb.release_lock();
            fork
                pulse_core_reset(16);
                begin
                    repeat (delay) @(posedge hclk);
                    ahb.acquire();
                    expect_write(COMMIT, 32'h1);
                    wait_commit_done($sformatf("COMMIT %0d hclk cycles into a core reset", delay));
                    ahb.release_lock();
                end
            join
            for (int k = 0; k < 6; k++)
                committed[k] = frame_regs[r][k];
            send_again(r);
        end
    endtask

    // Plays one case frame again on its own, from a later pass of the case.
    task automatic send_again(input int r);
        longint pass;
        longint state_pass;
        int frames;
        pass = (luma_source.position + luma_source.count - 1) / luma_source.count;
        state_pass = (state_source.position + state_source.count - 1) / state_source.count;
        if (state_pass > pass)
            pass = state_pass;
        luma_source.jump(pass * luma_source.count + luma_first[r]);
        state_source.jump(pass * state_source.count + state_first[r]);
        frames = whole_frames;
        release_frame(r, int'(pass), 1'b1);
        wait_whole(frames + 1, $sformatf("frame %0d sent again", frame_number[r]));
        check_whole(r);
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // One source restarts a given number of frames further on while the
    // core is in reset.
    task automatic skip_during_reset(input bit luma, input int frames, input int cycles);
        fork
            pulse_core_reset(cycles);
            begin
                longint target;
                repeat (6) @(negedge core_clk);
                target = next_start(luma, luma ? luma_source.position : state_source.position);
                for (int i = 1; i < frames && target >= 0; i++)
                    target = next_start(luma, target);
                if (luma && target >= 0 && target <= luma_source.limit)
                    luma_source.jump(target);
                // The state stream now holds a frame start that its luma beat
                // reaches only later, so that frame is not timed.
                if (!luma && target >= 0 && target <= state_source.limit) begin
                    state_source.jump(target);
                    for (int r = 0; r < frame_total; r++)
                        if (sent_state_start[r] == target)
                            frame_measured[r] = 1'b0;
                end
            end
        join
    endtask

    task automatic stall_outputs(input int cycles);
        state_sink.stall_left = cycles;
        class_sink.stall_left = cycles;
        tile_sink.stall_left = cycles;
    endtask

    task automatic run_core_reset();
        int writes;
        int frames;
        latency_on = 1'b1;
        fork
            feed(5);
        join_none
        wait_whole(1, "before the first reset");
        for (int k = 0; k < 14; k++) begin
            repeat (pick(120, 500)) @(posedge core_clk);

            // Staged values written without COMMIT must not be resent.
            if (k % 3 == 2) begin
                ahb.acquire();
                expect_write(GEOMETRY, 32'h0005_0041);
                expect_write(EDGE, 32'h0001_0001);
                ahb.release_lock();
            end

            writes = ahb.writes_done;
            case (k % 7)
                0: begin
                    // Outputs stalled with beats waiting, so that the stream
                    // rules run into the reset until the synchronizer has
                    // passed it.
                    for (int waited = 0; waited < 2000 && class_out_tvalid !== 1'b1; waited++)
                        @(posedge core_clk);
                    stall_outputs(pick(8, 30));
                    repeat (pick(2, 5)) @(posedge core_clk);
                    pulse_core_reset(16);
                end
                1: begin
                    // luma runs ahead of a stalled DMA
                    state_source.hold = 1'b1;
                    repeat (pick(3, 10)) @(posedge core_clk);
                    fork
                        pulse_core_reset(16);
                        begin
                            repeat (4) @(posedge core_clk);
                            state_source.hold = 1'b0;
                        end
                    join
                end
                2: skip_during_reset(1'b1, 1, 40);
                3: skip_during_reset(1'b0, 2, 16);
                4: skip_during_reset(1'b1, 2, 16);
                5: skip_during_reset(1'b0, 1, 24);
                default: begin
                    // at the end of a frame, while the flush line runs
                    for (int waited = 0; waited < STALL_LIMIT; waited++) begin
                        if (next_start(1'b0, state_source.position - 1) == state_source.position)
                            break;
                        @(posedge core_clk);
                    end
                    repeat (pick(1, 40)) @(posedge core_clk);
                    pulse_core_reset(100);
                end
            endcase
            frames = whole_frames;
            wait_whole(frames + 1, $sformatf("after core reset %0d", k));
            if (ahb.writes_done != writes)
                fail("a register write was made after a core reset");

            // A reset that leaves both sources in one frame raises no flag. A
            // source that skipped frames may raise one, which is cleared.
            repeat (60) @(posedge core_clk);
            ahb.acquire();
            if (k % 7 < 2 || k % 7 == 6)
                expect_read(ERROR, 32'h0, $sformatf("ERROR after core reset %0d", k));
            else
                expect_write(ERROR, 32'h7);
            ahb.release_lock();
        end
        test_mode_resets();
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------------

    // With test_mode set and scan_en low the raw pins are the resets. The
    // ports go quiet from the second edge of a core reset (checked per
    // edge), and a transfer right after hresetn rises is taken.
    task automatic test_mode_resets();
        int frames;

        test_mode = 1'b1;

        // core reset in mid-traffic
        repeat (pick(150, 400)) @(posedge core_clk);
        pulse_core_reset(16);
        frames = whole_frames;
        wait_whole(frames + 1, "after a core reset in test mode");
        ahb.acquire();
        expect_read(STATUS, 32'h0, "STATUS after a core reset in test mode");
        expect_read(ERROR, 32'h0, "ERROR after a core reset in test mode");
        ahb.release_lock();

        // An hclk reset inside a long core reset. No status transfer can
        // arrive while the core is held, so FRAME_COUNT keeps its reset
        // value, and a COMMIT made then reaches the core on its release.
        repeat (pick(150, 400)) @(posedge core_clk);
        fork
            pulse_core_reset(150);
            begin
                int slot;
                bit error;
                logic [31:0] value;
                repeat (4) @(posedge hclk);
                ahb.acquire();
                @(negedge hclk);
                hresetn = 1'b0;
                repeat (7) @(negedge hclk);
                @(negedge hclk);
                hresetn = 1'b1;
                ahb.push(1'b1, 1'b1, MATCH, 3'd2, 2'b10, 32'h0000_3355, slot);
                ahb.collect(slot, error, value);
                if (error)
                    fail("test mode: a write in the first cycle after hresetn rose got ERROR");
                expect_read(MATCH, 32'h0000_3355, "MATCH written as hresetn rose in test mode");
                expect_read(GEOMETRY, 32'h0870_0F00, "GEOMETRY after an hclk reset in test mode");
                expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after an hclk reset while the core is held");
                expect_read(STATUS, 32'h1, "STATUS while the core is held in test mode");
                ahb.release_lock();
                committed_valid = 1'b0;
                commit_record(last_good);
            end
        join
        frames = whole_frames;
        wait_whole(frames + 1, "after both resets in test mode");
        test_mode = 1'b0;

        // one more core reset, to check the resent set after the change
        repeat (pick(150, 400)) @(posedge core_clk);
        pulse_core_reset(16);
        frames = whole_frames;
        wait_whole(frames + 1, "after leaving test mode");
    endtask

    // ------------------------------------------------------------------------
    // hclk reset
    // ------------------------------------------------------------------------

    task automatic run_hclk_reset();
        bit error;
        logic [31:0] value;
        int frames;
        bit refused [8];
        latency_on = 1'b0;
        fork
            feed(100);
        join_none
        wait_whole(1, "before the hclk reset");

        // mid-traffic, with register reads under way
        fork
            begin
                for (int i = 0; i < 12; i++)
                    ahb.read(STATUS, value, error);
            end
            begin
                repeat (pick(3, 9)) @(posedge hclk);
                pulse_hclk_reset(8);
            end
        join
        repeat (6) @(posedge hclk);
        expect_read(GEOMETRY, 32'h0870_0F00, "GEOMETRY after hclk reset");
        expect_read(MATCH, 32'h0000_6464, "MATCH after hclk reset");
        frames = whole_frames;
        wait_whole(frames + 2, "after the hclk reset");

        // one transfer started in each cycle from hresetn rising
        ahb.acquire();
        for (int write = 1; write >= 0; write--) begin
            string kind;
            kind = "read";
            if (write)
                kind = "write";
            for (int k = 0; k < 8; k++) begin
                int slot;
                @(negedge hclk);
                hresetn = 1'b0;
                repeat (7) @(negedge hclk);
                if (k == 0) begin
                    ahb.issue_in_reset = 1'b1;
                    ahb.push(1'b1, write[0], write ? MATCH : ID, 3'd2, 2'b10, 32'h0000_3355, slot);
                    @(negedge hclk);
                    hresetn = 1'b1;
                end else begin
                    @(negedge hclk);
                    hresetn = 1'b1;
                    repeat (k - 1) @(negedge hclk);
                    ahb.push(1'b1, write[0], write ? MATCH : ID, 3'd2, 2'b10, 32'h0000_3355, slot);
                end
                ahb.collect(slot, error, value);
                ahb.issue_in_reset = 1'b0;
                refused[k] = error;
                repeat (6) @(posedge hclk);
                if (write)
                    expect_read(MATCH, error ? 32'h0000_6464 : 32'h0000_3355,
                                $sformatf("MATCH after a write %0d cycles after hresetn rose", k));
                else if (!error && value !== 32'h50D0_0001)
                    fail($sformatf("ID read %0d cycles after hresetn rose gave %h", k, value));
            end
            if (!refused[0] || !refused[1])
                fail($sformatf("%s in the first two cycles after hresetn rose was not refused with ERROR",
                               kind));
            for (int k = 4; k < 8; k++)
                if (refused[k])
                    fail($sformatf("%s %0d cycles after hresetn rose got ERROR", kind, k));
            for (int k = 1; k < 8; k++)
                if (refused[k] && !refused[k - 1])
                    fail($sformatf("%s responses after hresetn rose are not ERROR first, then OKAY",
                                   kind));
            for (int k = 0; k < 8; k++)
                if (!refused[k]) begin
                    $display("%s: ERROR for transfers started up to %0d cycles after hresetn rose",
                             kind, k - 1);
                    break;
                end
        end
        ahb.release_lock();

        frames = whole_frames;
        wait_whole(frames + 1, "after the hclk reset sweep");
        drain();

        // The core kept counting through every hclk reset.
        check_frame_count(released_frames);
    endtask

    // ------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------

    function automatic void mark_unfinished_cut();
        for (int r = 0; r < frame_total; r++)
            if (frame_sent[r] && !frame_whole(r))
                frame_cut[r] = 1'b1;
    endfunction

    // Without a COMMIT after an hclk reset the core receives the default
    // set, so every 64-pixel row ends early against a width of 3840.
    task automatic run_on_defaults();
        bit error;
        logic [31:0] value;
        bit seen;
        mark_unfinished_cut();
        luma_source.hold = 1'b0;
        state_source.hold = 1'b0;
        seen = 1'b0;
        ahb.acquire();
        for (int polls = 0; polls < 400 && !seen; polls++) begin
            ahb.read(ERROR, value, error);
            seen = !error && value[1:0] == 2'b11;
        end
        ahb.release_lock();
        if (!seen)
            fail("after both resets without COMMIT the core did not run on the default width");
        luma_source.hold = 1'b1;
        state_source.hold = 1'b1;
        mark_unfinished_cut();
    endtask

    // The fabric reset returns the committed set to its defaults, so after
    // it the sources wait until firmware has committed again.
    task automatic both_resets(input int order, input bit probe);
        int frames;
        luma_source.hold = 1'b1;
        state_source.hold = 1'b1;
        case (order)
            0: fork
                pulse_core_reset(16);
                pulse_hclk_reset(8);
            join
            1: fork
                pulse_core_reset(16);
                begin
                    repeat (6) @(posedge core_clk);
                    pulse_hclk_reset(8);
                end
            join
            2: fork
                pulse_core_reset(40);
                begin
                    #2.0;
                    pulse_hclk_reset(8);
                end
            join
            3: fork
                pulse_hclk_reset(8);
                begin
                    repeat (3) @(posedge hclk);
                    pulse_core_reset(16);
                end
            join
            default: fork
                pulse_hclk_reset(8);
                begin
                    repeat (1) @(posedge hclk);
                    pulse_core_reset(16);
                end
            join
        endcase
        repeat (6) @(posedge hclk);

        // hresetn rose while the core was still in reset
        if (probe && order == 2)
            run_on_defaults();

        committed_valid = 1'b0;
        commit_record(last_good);
        luma_source.hold = 1'b0;
        state_source.hold = 1'b0;
        frames = whole_frames;
        wait_whole(frames + 1, $sformatf("after both resets, order %0d", order));
        if (probe && order == 2) begin
            ahb.acquire();
            expect_write(ERROR, 32'h7);
            ahb.release_lock();
        end
    endtask

    task automatic run_both_resets(input bit sweeps);
        int handshake;
        int start;
        int frames;
        bit error;
        logic [31:0] value;
        latency_on = 1'b0;
        fork
            feed(100);
        join_none
        wait_whole(1, "before the resets");
        for (int order = 0; order < 5; order++)
            both_resets(order, sweeps);

        if (sweeps) begin
            // handshake length
            ahb.acquire();
            write_staged(last_good);
            expect_write(COMMIT, 32'h1);
            start = cycle;
            wait_commit_done("handshake measurement");
            handshake = cycle - start;
            ahb.release_lock();
            $display("settings handshake seen in %0d core cycles", handshake);

            // core reset from COMMIT to the end of the handshake
            for (int delay = 0; delay <= handshake + 24; delay++) begin
                ahb.acquire();
                write_staged(last_good);
                expect_write(COMMIT, 32'h1);
                repeat (delay) @(posedge core_clk);
                pulse_core_reset(16);
                repeat (4) @(posedge hclk);
                wait_commit_done($sformatf("core reset %0d cycles after COMMIT", delay));
                ahb.release_lock();
                frames = whole_frames;
                wait_whole(frames + 1, $sformatf("after a core reset %0d cycles after COMMIT", delay));
            end

            // hclk reset from COMMIT to the end of the handshake
            for (int delay = 0; delay <= handshake / 2 + 10; delay++) begin
                ahb.acquire();
                write_staged(last_good);
                expect_write(COMMIT, 32'h1);
                repeat (delay) @(posedge hclk);
                pulse_hclk_reset(8);
                repeat (4) @(posedge hclk);
                wait_commit_done($sformatf("hclk reset %0d cycles after COMMIT", delay));
                ahb.release_lock();
                committed_valid = 1'b0;
                commit_record(last_good);
                frames = whole_frames;
                wait_whole(frames + 1, $sformatf("after an hclk reset %0d cycles after COMMIT", delay));
            end
        end
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // The error bits that a frame must raise, from its own beats.
    function automatic logic [2:0] framing_bits(input int r);
        logic [2:0] bits;
        bits = 3'b000;
        if ((frame_flags[r] & 4) != 0)
            return 3'b100;
        if (!beats_fit(1'b1, r))
            bits[0] = 1'b1;
        if (!beats_fit(1'b0, r))
            bits[1] = 1'b1;
        return bits;
    endfunction

    function automatic bit beats_fit(input bit luma, input int r);
        int first;
        int next;
        int width;
        bit last;
        bit start;
        first = luma ? luma_first[r] : state_first[r];
        next = luma ? luma_next[r] : state_next[r];
        width = frame_width[r];
        if (first < 0)
            return 1'b0;
        if (next - first != width * frame_height[r])
            return 1'b0;
        for (int i = first; i < next; i++) begin
            last = luma ? luma_source.beats[i][17] : state_source.beats[i][137];
            start = luma ? luma_source.beats[i][8] : state_source.beats[i][128];
            if (last != ((i - first) % width == width - 1) || start != (i == first))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic check_error_register(input logic [2:0] bits, input string what);
        repeat (80) @(posedge core_clk);
        ahb.acquire();
        expect_read(ERROR, {29'b0, bits}, what);
        expect_write(ERROR, 32'h0);
        expect_read(ERROR, {29'b0, bits}, {what, ", after writing 0"});
        expect_write(ERROR, {29'b0, ~bits});
        expect_read(ERROR, {29'b0, bits}, {what, ", after clearing the other bits"});
        expect_write(ERROR, {29'b0, bits});
        expect_read(ERROR, 32'h0, {what, ", after clearing"});
        ahb.release_lock();
    endtask

    task automatic run_framing();
        int pending;
        int next_bad;
        latency_on = 1'b1;

        // Each error frame is held back until the bits of the one before it
        // have been read and cleared.
        pending = -1;
        for (int r = 0; r < frame_total; r++)
            if ((frame_flags[r] & 6) != 0) begin
                if (pending >= 0)
                    feed_pause[r] = 1'b1;
                pending = r;
            end
        fork
            feed(1);
        join_none

        for (int r = 0; r < frame_total; r++) begin
            if ((frame_flags[r] & 6) == 0)
                continue;
            next_bad = -1;
            for (int k = r + 1; k < frame_total; k++)
                if ((frame_flags[k] & 6) != 0 && next_bad < 0)
                    next_bad = k;
            // the good frame after it comes out whole
            for (int k = r + 1; k < frame_total; k++)
                if ((frame_flags[k] & 1) != 0) begin
                    while (!(frame_sent[k] && frame_whole(k)))
                        @(posedge core_clk);
                    break;
                end
            if (next_bad >= 0) begin
                check_error_register(framing_bits(r), $sformatf("ERROR after frame %0d", frame_number[r]));
                feed_pause[next_bad] = 1'b0;
            end else begin
                error_across_hclk_reset(framing_bits(r), $sformatf("ERROR after frame %0d", frame_number[r]));
            end
        end
        drain();

        // Only frames that ran their flush line are counted.
        check_frame_count(flushed_frames());
    endtask

    function automatic int flushed_frames();
        int count;
        count = 0;
        for (int r = 0; r < frame_total; r++)
            if (frame_sent[r] && (frame_flags[r] & 1) != 0 && frame_whole(r))
                count++;
        return count;
    endfunction

    // An hclk reset drops raised flags, and FRAME_COUNT returns to the
    // core's count with the next status transfer.
    task automatic error_across_hclk_reset(input logic [2:0] bits, input string what);
        repeat (80) @(posedge core_clk);
        ahb.acquire();
        expect_read(ERROR, {29'b0, bits}, what);
        ahb.release_lock();
        pulse_hclk_reset(8);
        repeat (12) @(posedge hclk);
        ahb.acquire();
        expect_read(ERROR, 32'h0, {what, ", after an hclk reset"});
        expect_read(FRAME_COUNT, 32'(flushed_frames()), "FRAME_COUNT after an hclk reset");
        ahb.release_lock();
        committed_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    task automatic expect_refused(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                  input string what);
        bit error;
        logic [31:0] value;
        ahb.access(write, addr, 32'hFFFF_FFFF, size, error, value);
        if (!error)
            fail($sformatf("%s at 0x%03h, hsize %0d, was not refused with ERROR", what, addr, size));
    endtask

    int widths_tried [16] = '{0, 1, 7, 8, 9, 255, 256, 1023, 2048, 3000, 3585, 3712, 3839, 3840, 3841, 4095};
    int heights_tried [16] = '{0, 1, 2, 3, 255, 256, 2160, 4095, 4094, 1, 17, 33, 1024, 2047, 3000, 4000};

    task automatic run_registers();
        bit error;
        logic [31:0] value;
        int slot_write;
        int slot_read;
        logic [31:0] defaults [6];
        logic [31:0] ones [6];
        defaults = '{32'h0870_0F00, 32'h0000_0308, 32'h0000_6464, 32'h0000_162D, 32'h0000_0478, 32'h0080_0080};
        ones = '{32'h0FFF_0F00, 32'h0000_050A, 32'h0000_FFFF, 32'h0000_1F3F, 32'h0000_0FFF, 32'h07FF_07FF};

        repeat (200) @(posedge hclk);
        ahb.acquire();

        // reset values
        expect_read(ID, 32'h50D0_0001, "ID");
        expect_read(STATUS, 32'h0, "STATUS after reset");
        expect_read(ERROR, 32'h0, "ERROR after reset");
        expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
        for (int k = 0; k < 6; k++)
            expect_read(GEOMETRY + 12'(4 * k), defaults[k], "reset value");

        // read and write, unused bits and clamping
        for (int k = 0; k < 6; k++) begin
            expect_write(GEOMETRY + 12'(4 * k), 32'hFFFF_FFFF);
            expect_read(GEOMETRY + 12'(4 * k), ones[k], "all ones written");
        end
        expect_write(GEOMETRY, 32'h0000_0000);
        expect_read(GEOMETRY, 32'h0002_0008, "GEOMETRY zero clamps to 8 x 2");
        expect_write(GEOMETRY, 32'h0001_0007);
        expect_read(GEOMETRY, 32'h0002_0008, "GEOMETRY 7 x 1 clamps to 8 x 2");
        expect_write(GEOMETRY, 32'h0FFF_0F01);
        expect_read(GEOMETRY, 32'h0FFF_0F00, "width 3841 clamps to 3840");
        expect_write(GEOMETRY, 32'h0003_0281);
        expect_read(GEOMETRY, 32'h0003_0281, "GEOMETRY 641 x 3");
        expect_write(RATES, 32'h0000_0000);
        expect_read(RATES, 32'h0000_0104, "RATES zero clamps to 4 and 1");
        expect_write(RATES, 32'h0000_060B);
        expect_read(RATES, 32'h0000_050A, "RATES 11 and 6 clamp to 10 and 5");
        expect_write(RATES, 32'h0000_0207);
        expect_read(RATES, 32'h0000_0207, "RATES 7 and 2");
        expect_write(MATCH, 32'h1234_A55A);
        expect_read(MATCH, 32'h0000_A55A, "MATCH");
        expect_write(BACKGROUND, 32'h0000_0A15);
        expect_read(BACKGROUND, 32'h0000_0A15, "BACKGROUND");
        expect_write(PERSISTENCE, 32'hFFFF_F3C8);
        expect_read(PERSISTENCE, 32'h0000_03C8, "PERSISTENCE");
        expect_write(EDGE, 32'h0555_02AA);
        expect_read(EDGE, 32'h0555_02AA, "EDGE");

        // clamping at and around every bound
        for (int i = 0; i < 16; i++) begin
            int width;
            int height;
            width = widths_tried[i];
            height = heights_tried[i];
            expect_write(GEOMETRY, {4'h0, 12'(height), 4'h0, 12'(width)});
            expect_read(GEOMETRY, {4'h0, 12'(clamp(height, 2, 4095)), 4'h0, 12'(clamp(width, 8, 3840))},
                        $sformatf("GEOMETRY written as %0d x %0d", width, height));
        end
        for (int lt_shift = 0; lt_shift < 16; lt_shift++) begin
            int st_shift;
            st_shift = 15 - lt_shift;
            expect_write(RATES, {20'h0, 4'(st_shift), 4'h0, 4'(lt_shift)});
            expect_read(RATES, {20'h0, 4'(clamp(st_shift, 1, 5)), 4'h0, 4'(clamp(lt_shift, 4, 10))},
                        $sformatf("RATES written with shifts %0d and %0d", lt_shift, st_shift));
        end
        expect_write(GEOMETRY, 32'h0003_0281);
        expect_write(RATES, 32'h0000_0207);

        // read-only and unmapped
        expect_write(ID, 32'h0);
        expect_read(ID, 32'h50D0_0001, "ID after a write");
        expect_write(FRAME_COUNT, 32'h1234);
        expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
        expect_write(STATUS, 32'h3);
        expect_read(STATUS, 32'h0, "STATUS after a write");
        expect_write(ERROR, 32'h7);
        expect_read(ERROR, 32'h0, "ERROR after writing ones");
        foreach (defaults[k]) begin
            logic [11:0] unmapped;
            unmapped = k == 0 ? 12'h014 : k == 1 ? 12'h018 : k == 2 ? 12'h01C : k == 3 ? 12'h038
                     : k == 4 ? 12'h400 : 12'hFFC;
            expect_write(unmapped, 32'hFFFF_FFFF);
            expect_read(unmapped, 32'h0, $sformatf("unmapped 0x%03h", unmapped));
        end
        expect_read(EDGE, 32'h0555_02AA, "EDGE after unmapped writes");

        // Each register offset with one higher address bit set is unmapped.
        for (int k = 0; k < 11; k++) begin
            logic [11:0] offset;
            offset = k < 5 ? 12'(4 * k) : GEOMETRY + 12'(4 * (k - 5));
            for (int b = 6; b < 12; b++) begin
                expect_write(offset | (12'h1 << b), 32'hFFFF_FFFF);
                expect_read(offset | (12'h1 << b), 32'h0, $sformatf("unmapped 0x%03h", offset | (12'h1 << b)));
            end
        end
        expect_read(GEOMETRY, 32'h0003_0281, "GEOMETRY after writes to unmapped addresses");
        expect_read(RATES, 32'h0000_0207, "RATES after writes to unmapped addresses");
        expect_read(MATCH, 32'h0000_A55A, "MATCH after writes to unmapped addresses");
        expect_read(BACKGROUND, 32'h0000_0A15, "BACKGROUND after writes to unmapped addresses");
        expect_read(PERSISTENCE, 32'h0000_03C8, "PERSISTENCE after writes to unmapped addresses");
        expect_read(EDGE, 32'h0555_02AA, "EDGE after writes to unmapped addresses");
        expect_read(ERROR, 32'h0, "ERROR after writes to unmapped addresses");
        expect_read(STATUS, 32'h0, "STATUS after writes to unmapped addresses");

        // size and alignment errors change nothing
        expect_refused(1'b1, MATCH, 3'd0, "byte write");
        expect_refused(1'b1, MATCH, 3'd1, "halfword write");
        expect_refused(1'b1, MATCH, 3'd3, "doubleword write");
        expect_refused(1'b1, MATCH + 12'd1, 3'd2, "unaligned write");
        expect_refused(1'b1, MATCH + 12'd2, 3'd2, "unaligned write");
        expect_refused(1'b1, MATCH + 12'd3, 3'd2, "unaligned write");
        expect_refused(1'b0, MATCH, 3'd0, "byte read");
        expect_refused(1'b0, ID + 12'd2, 3'd2, "unaligned read");
        expect_refused(1'b1, COMMIT, 3'd0, "byte COMMIT");
        expect_read(MATCH, 32'h0000_A55A, "MATCH after refused writes");
        expect_read(STATUS, 32'h0, "STATUS after a refused COMMIT");

        // write, then read in the next transfer
        for (int k = 0; k < 6; k++) begin
            @(negedge hclk);
            ahb.push(1'b1, 1'b1, GEOMETRY + 12'(4 * k), 3'd2, 2'b10, defaults[k], slot_write);
            ahb.push(1'b1, 1'b0, GEOMETRY + 12'(4 * k), 3'd2, 2'b10, 32'h0, slot_read);
            ahb.collect(slot_write, error, value);
            ahb.collect(slot_read, error, value);
            if (error || value !== defaults[k])
                fail($sformatf("read right after a write of 0x%03h gave %h, expected %h",
                               GEOMETRY + 12'(4 * k), value, defaults[k]));
        end

        // STATUS read in the transfer right after COMMIT shows the commit busy
        @(negedge hclk);
        ahb.push(1'b1, 1'b1, COMMIT, 3'd2, 2'b10, 32'h1, slot_write);
        ahb.push(1'b1, 1'b0, STATUS, 3'd2, 2'b10, 32'h0, slot_read);
        ahb.collect(slot_write, error, value);
        ahb.collect(slot_read, error, value);
        if (error || value[1] !== 1'b1)
            fail($sformatf("STATUS right after COMMIT read %h, expected bit 1 set", value));
        wait_commit_done("COMMIT before the IDLE checks");

        // IDLE, BUSY, unselected and SEQ transfers
        @(negedge hclk);
        ahb.push(1'b1, 1'b1, MATCH, 3'd2, 2'b00, 32'h1111, slot_write);
        ahb.push(1'b1, 1'b1, MATCH, 3'd2, 2'b01, 32'h2222, slot_read);
        ahb.collect(slot_write, error, value);
        if (error)
            fail("IDLE transfer got ERROR");
        ahb.collect(slot_read, error, value);
        if (error)
            fail("BUSY transfer got ERROR");
        @(negedge hclk);
        ahb.push(1'b0, 1'b1, MATCH, 3'd2, 2'b10, 32'h3333, slot_write);
        ahb.collect(slot_write, error, value);
        expect_read(MATCH, 32'h0000_6464, "MATCH after IDLE, BUSY and unselected writes");
        @(negedge hclk);
        ahb.push(1'b1, 1'b1, MATCH, 3'd2, 2'b10, 32'h0000_4141, slot_write);
        ahb.push(1'b1, 1'b1, BACKGROUND, 3'd2, 2'b11, 32'h0000_0505, slot_read);
        ahb.collect(slot_write, error, value);
        ahb.collect(slot_read, error, value);
        expect_read(MATCH, 32'h0000_4141, "MATCH written by NONSEQ");
        expect_read(BACKGROUND, 32'h0000_0505, "BACKGROUND written by SEQ");

        // commit busy
        expect_write(COMMIT, 32'h1);
        ahb.read(STATUS, value, error);
        if (error || value[1] !== 1'b1)
            fail($sformatf("STATUS right after COMMIT reads %h", value));
        wait_commit_done("register run");

        // core in reset
        ahb.release_lock();
        fork
            pulse_core_reset(120);
            begin
                repeat (30) @(posedge hclk);
                ahb.acquire();
                expect_read(STATUS, 32'h1, "STATUS while the core is in reset");
                ahb.release_lock();
            end
        join
        repeat (100) @(posedge hclk);
        ahb.acquire();
        expect_read(STATUS, 32'h0, "STATUS after the core reset");
        expect_read(MATCH, 32'h0000_4141, "MATCH after the core reset");
        ahb.release_lock();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int core_cycles;
        int hclk_cycles;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        luma_source.random_state = 32'h0BAD_5EED ^ seed;
        state_source.random_state = 32'h5EED_0BAD ^ (seed << 3);
        state_sink.random_state = 32'h1357_9BDF + seed;
        class_sink.random_state = 32'h2468_ACE0 + seed;
        tile_sink.random_state = 32'h0F1E_2D3C + seed;

        case (test_name)
            "sustained":    case_name = "sustained";
            "backpressure": case_name = "widths";
            "bubbles":      case_name = "widths";
            "widths":       case_name = "widths";
            "commit":       case_name = "commit";
            "framing":      case_name = "framing";
            "random":       case_name = "random";
            "registers":    case_name = "";
            default:        case_name = "resets";
        endcase
        $display("run %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
        if (case_name != "")
            load_case(case_name);

        core_cycles = 20;
        hclk_cycles = 10;
        if (test_name == "both_resets" || test_name == "random_start") begin
            core_cycles = 16;
            hclk_cycles = 8;
        end
        first_reset(core_cycles, hclk_cycles);

        case (test_name)
            "sustained":    run_sustained();
            "backpressure": run_backpressure();
            "bubbles":      run_bubbles();
            "widths":       run_widths();
            "commit":       run_commit();
            "core_reset":   run_core_reset();
            "hclk_reset":   run_hclk_reset();
            "both_resets":  run_both_resets(1'b1);
            "random_start": run_both_resets(1'b0);
            "framing":      run_framing();
            "registers":    run_registers();
            "random":       run_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        errors += ahb.errors + state_sink.errors + class_sink.errors + tile_sink.errors;
        $display("%s: %0d frames sent, %0d whole, %0d core cycles, %0d errors", test_name, released_frames,
                 whole_frames, cycle, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
