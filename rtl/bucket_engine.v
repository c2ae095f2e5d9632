// =============================================================================
// bucket_engine.v : affine batched-inversion bucket engine, top level
// =============================================================================

module bucket_engine (
    // Compute clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // Point input, west edge
    input  wire        pt_valid,
    output wire        pt_ready,
    input  wire [63:0] pt_data,

    // Bucket output, east edge
    output wire        bk_valid,
    input  wire        bk_ready,
    output wire [63:0] bk_data,

    // Register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Placeholder body for floorplan work: nine memories on one register path
    genvar index;
    reg [63:0] word_q;
    wire [127:0] read_data [0:8];

    always @(posedge clk)
        word_q <= pt_data;

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_ram
            sram_256x128 u_ram (
                .clk        (clk),
                .enable     (pt_valid),
                .write      (pt_data[index]),
                .address    (word_q[7:0]),
                .write_data ({word_q, word_q}),
                .read_data  (read_data[index])
            );
        end
    endgenerate

    assign pt_ready = 1'b1;
    assign bk_valid = ^read_data[0];
    assign bk_data = read_data[1][63:0] ^ read_data[2][63:0] ^ read_data[3][63:0] ^ read_data[4][63:0] ^ read_data[5][63:0] ^ read_data[6][63:0] ^ read_data[7][63:0] ^ read_data[8][63:0];
    assign ring_out_valid = ring_in_valid;
    assign ring_out_data = ring_in_data;
    assign scan_out = scan_in;

endmodule
