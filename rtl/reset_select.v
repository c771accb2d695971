// ============================================================================
// reset_select.v           Test-mode select of a raw reset pin
// ============================================================================

module reset_select (
    input  wire test_mode,
    input  wire raw_n,
    input  wire synced_n,
    output wire reset
);

    wire test_mode_n;

    // Kit cells, kept by synthesis, so that the select stays one net ahead of
    // the flops' reset logic. Merged into each flop it hides from case
    // analysis that the raw pin reaches the logic only in test mode.
    INVx1_ASAP7_75t_L u_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AOI22xp5_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (raw_n),
        .B1 (test_mode_n),
        .B2 (synced_n),
        .Y  (reset)
    );

endmodule
