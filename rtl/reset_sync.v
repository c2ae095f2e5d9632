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

    assign reset_out = test_mode ? ~reset_n_in : ~released;

endmodule
