// ============================================================================
// withdrawn_macro.v        Line store on the withdrawn 2048x39 macro
// ============================================================================

module sod_top #(
    parameter LT_MODES = 3
) (
    input  wire        core_clk,
    input  wire        line_enable,
    input  wire        line_write,
    input  wire [10:0] line_address,
    input  wire [38:0] line_data,
    output wire [38:0] line_read
);

    fakeram7_2048x39 u_line (
        .clk     (core_clk),
        .ce_in   (line_enable),
        .we_in   (line_write),
        .addr_in (line_address),
        .wd_in   (line_data),
        .rd_out  (line_read)
    );

endmodule
