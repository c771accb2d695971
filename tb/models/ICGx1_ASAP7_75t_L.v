// ============================================================================
// ICGx1_ASAP7_75t_L.v      Behavioural clock gate for local runs
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
