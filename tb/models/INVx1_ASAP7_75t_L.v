// ============================================================================
// INVx1_ASAP7_75t_L.v      Behavioural inverter for local runs
// ============================================================================

`timescale 1ns/1ps

module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);

    assign Y = !A;

endmodule
