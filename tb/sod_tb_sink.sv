// ============================================================================
// sod_tb_sink.sv           Output stream sink with ready patterns
// ============================================================================

`timescale 1ns/1fs

module sod_tb_sink #(
    parameter int    DATA = 8,
    parameter string NAME = "stream"
) (
    input  logic            clk,
    input  int              cycle,
    input  logic            reset_seen,
    input  logic            tvalid,
    input  logic [DATA-1:0] tdata,
    input  logic [8:0]      tuser,
    input  logic            tlast,
    output logic            tready
);

    // ------------------------------------------------------------------------
    // Ready pattern
    // ------------------------------------------------------------------------

    int  stall_percent = 0;
    int  long_permille = 0;
    int  long_min = 20;
    int  long_max = 300;
    int  random_state = 7;
    int  stall_left = 0;

    int  errors = 0;
    int  transfers = 0;

    function automatic int next_random();
        int unsigned value;
        value = random_state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state = value;
        return int'(value & 32'h7fff_ffff);
    endfunction

    function automatic bit backpressure();
        return stall_percent > 0 || long_permille > 0;
    endfunction

    initial tready = 1'b1;

    always @(posedge clk) begin
        bit ready;
        ready = 1'b1;
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            ready = 1'b0;
        end else if (long_permille > 0 && next_random() % 1000 < long_permille) begin
            stall_left = long_min + next_random() % (long_max - long_min + 1);
            ready = 1'b0;
        end else if (stall_percent > 0 && next_random() % 100 < stall_percent) begin
            ready = 1'b0;
        end
        tready <= ready;
    end

    // ------------------------------------------------------------------------
    // AXI4-Stream rules
    // ------------------------------------------------------------------------

    // A beat offered and not taken must stay offered with the same content.
    // A reset may withdraw it, so the check rests across a core reset.
    logic            waiting = 1'b0;
    logic [DATA-1:0] held_data;
    logic [8:0]      held_user;
    logic            held_last;

    always @(posedge clk) begin
        if (waiting && !reset_seen) begin
            if (tvalid !== 1'b1) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR %0.3f ns: %s tvalid fell at cycle %0d before its beat transferred",
                             $realtime, NAME, cycle);
            end else if (tdata !== held_data || tuser !== held_user || tlast !== held_last) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR %0.3f ns: %s beat changed while waiting at cycle %0d: %h/%h/%h became %h/%h/%h",
                             $realtime, NAME, cycle, held_last, held_user, held_data, tlast, tuser, tdata);
            end
        end
        waiting <= tvalid === 1'b1 && tready !== 1'b1;
        held_data <= tdata;
        held_user <= tuser;
        held_last <= tlast;
        if (tvalid === 1'b1 && tready === 1'b1)
            transfers <= transfers + 1;
    end

endmodule
