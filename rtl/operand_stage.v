// =============================================================================
// operand_stage.v : staging registers and operand selects of the units
// =============================================================================

module operand_stage (
    input  wire         clk,
    input  wire         enable,
    input  wire         test_enable,

    // Selects, registered in the sequencer
    input  wire         compute_bank,
    input  wire [1:0]   stage_load,
    input  wire [1:0]   stage0_select,
    input  wire [1:0]   stage1_select,
    input  wire [2:0]   mul0_b_select,
    input  wire [2:0]   mul1_b_select,
    input  wire [2:0]   addsub_a_select,
    input  wire [1:0]   addsub_b_select,
    input  wire [1:0]   write_select,

    // Sources
    input  wire [383:0] bank0_capture,
    input  wire [383:0] bank1_capture,
    input  wire [383:0] bucket_capture,
    input  wire [383:0] mul0_result,
    input  wire [383:0] mul1_result,
    input  wire [383:0] addsub_result,
    input  wire [383:0] inverter_result,

    // Unit operands and write data
    output wire [383:0] mul0_a,
    output wire [383:0] mul0_b,
    output wire [383:0] mul1_a,
    output wire [383:0] mul1_b,
    output wire [383:0] addsub_a,
    output wire [383:0] addsub_b,
    output wire [383:0] write_data,
    output wire [383:0] bank_capture
);

    `include "engine_params.vh"

    localparam integer GROUP_BITS  = 48;
    localparam integer GROUP_COUNT = FIELD_BITS / GROUP_BITS;

    // Select codes
    localparam [1:0] STAGE_RESULT  = 2'd0;
    localparam [1:0] STAGE_CAPTURE = 2'd1;
    localparam [2:0] MUL_CAPTURE   = 3'd0;
    localparam [2:0] MUL_STAGE     = 3'd1;
    localparam [2:0] MUL_INVERSE   = 3'd2;
    localparam [2:0] MUL_R3        = 3'd3;
    localparam [2:0] ADD_BANK      = 3'd0;
    localparam [2:0] ADD_BUCKET    = 3'd1;
    localparam [2:0] ADD_RESULT    = 3'd2;
    localparam [2:0] ADD_MUL0      = 3'd3;

    wire [383:0] stage0;
    wire [383:0] stage1;

    assign bank_capture = compute_bank ? bank1_capture : bank0_capture;

    // -------------------------------------------------------------------------
    // Staging registers, one clock gate a group of bits
    // -------------------------------------------------------------------------
    wire [383:0] stage0_next = (stage0_select == STAGE_RESULT) ? mul0_result : ((stage0_select == STAGE_CAPTURE) ? bank_capture : MONT_ONE);
    wire [383:0] stage1_next = (stage1_select == STAGE_RESULT) ? mul1_result : ((stage1_select == STAGE_CAPTURE) ? bank_capture : MONT_ONE);

    genvar group;
    generate
        for (group = 0; group < GROUP_COUNT; group = group + 1) begin : g_group
            wire                  stage0_clk;
            wire                  stage1_clk;
            reg  [GROUP_BITS-1:0] stage0_bits;
            reg  [GROUP_BITS-1:0] stage1_bits;

            clock_gate u_stage0_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (stage0_clk)
            );

            clock_gate u_stage1_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (stage1_clk)
            );

            always @(posedge stage0_clk) begin
                if (stage_load[0])
                    stage0_bits <= stage0_next[group*GROUP_BITS +: GROUP_BITS];
            end

            always @(posedge stage1_clk) begin
                if (stage_load[1])
                    stage1_bits <= stage1_next[group*GROUP_BITS +: GROUP_BITS];
            end

            assign stage0[group*GROUP_BITS +: GROUP_BITS] = stage0_bits;
            assign stage1[group*GROUP_BITS +: GROUP_BITS] = stage1_bits;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Multiplier operands
    // -------------------------------------------------------------------------
    assign mul0_a = stage0;
    assign mul1_a = stage1;

    assign mul0_b = (mul0_b_select == MUL_CAPTURE) ? bank_capture :
                    (mul0_b_select == MUL_STAGE)   ? stage1 :
                    (mul0_b_select == MUL_INVERSE) ? inverter_result :
                    (mul0_b_select == MUL_R3)      ? MONT_R3_MOD_P : MONT_ONE;

    assign mul1_b = (mul1_b_select == MUL_CAPTURE) ? bank_capture :
                    (mul1_b_select == MUL_INVERSE) ? inverter_result :
                    (mul1_b_select == MUL_R3)      ? MONT_R3_MOD_P : MONT_ONE;

    // -------------------------------------------------------------------------
    // Adder-subtractor operands and compute write data
    // -------------------------------------------------------------------------
    assign addsub_a = (addsub_a_select == ADD_BANK)   ? bank_capture :
                      (addsub_a_select == ADD_BUCKET) ? bucket_capture :
                      (addsub_a_select == ADD_RESULT) ? addsub_result :
                      (addsub_a_select == ADD_MUL0)   ? mul0_result : mul1_result;

    assign addsub_b = (addsub_b_select == 2'd0) ? bank_capture : ((addsub_b_select == 2'd1) ? bucket_capture : addsub_result);

    assign write_data = (write_select == 2'd0) ? mul0_result :
                        (write_select == 2'd1) ? mul1_result :
                        (write_select == 2'd2) ? addsub_result : bank_capture;

endmodule
