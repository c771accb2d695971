// ============================================================================
// fakeram_256x64.v         Behavioural single-port RAM for local runs
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:255];

    // Read data is only valid in the cycle after a read. A write or an idle
    // cycle leaves it unknown, so that nothing downstream can rely on it.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {64{1'bx}};
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
