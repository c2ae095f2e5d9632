// =============================================================================
// sync_cell.v : two-stage synchronizer of non-scan flops
// =============================================================================

module sync_cell (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    wire first_n;

    // Second stage takes the inverted first stage, so the output is true
    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (data_in),
        .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_n),
        .QN  (data_out)
    );

endmodule
