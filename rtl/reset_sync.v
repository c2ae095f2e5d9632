// =============================================================================
// reset_sync.v : reset synchronizer with test bypass
// =============================================================================

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    wire released;

    // Both edges of the reset pass the two stages, so the reset is asserted
    // synchronously as well and no flop behind it changes between edges.
    sync_cell u_sync (
        .clk      (clk),
        .data_in  (reset_n_in),
        .data_out (released)
    );

    // Bypass built from cells, so that test_mode = 0 cuts the raw reset off
    // the port gating by case analysis; a synthesized mux merged both terms.
    wire normal_mode;

    INVx1_ASAP7_75t_R u_mode_invert (
        .A (test_mode),
        .Y (normal_mode)
    );

    AOI22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (reset_n_in),
        .B1 (normal_mode),
        .B2 (released),
        .Y  (reset_out)
    );

endmodule
