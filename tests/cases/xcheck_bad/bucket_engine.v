// =============================================================================
// bucket_engine.v : stand-in whose pt_ready is never reset
// =============================================================================

module bucket_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pt_valid,
    output wire        pt_ready,
    input  wire [63:0] pt_data,
    output wire        bk_valid,
    input  wire        bk_ready,
    output wire [63:0] bk_data,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    reg ready_q;

    // The register holds its own value, so it stays unknown through reset.
    always @(posedge clk)
        ready_q <= ready_q;

    assign pt_ready       = ready_q;
    assign bk_valid       = 1'b0;
    assign bk_data        = 64'd0;
    assign ring_out_valid = 1'b0;
    assign ring_out_data  = 32'd0;
    assign scan_out       = 8'd0;

endmodule
