// ============================================================================
// AOI22xp5_ASAP7_75t_L.v   Behavioural and-or-invert for local runs
// ============================================================================

`timescale 1ns/1ps

module AOI22xp5_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = !((A1 & A2) | (B1 & B2));

endmodule
