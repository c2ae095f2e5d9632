// =============================================================================
// operand_stage.v : staging registers and operand selects of the units
// =============================================================================

module operand_stage (
    input  wire         clk,
    input  wire         enable,
    input  wire         test_enable,

    // One-hot selects, registered in the sequencer
    input  wire [1:0]   stage_load,
    input  wire [2:0]   stage0_select,
    input  wire [2:0]   stage1_select,
    input  wire [4:0]   mul0_b_select,
    input  wire [3:0]   mul1_b_select,
    input  wire         lane_select,
    input  wire [3:0]   addsub_a_select,
    input  wire [2:0]   addsub_b_select,
    input  wire [2:0]   write_select,

    // Sources
    input  wire [383:0] bank_capture,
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
    output wire [383:0] write_data
);

    `include "engine_params.vh"

    localparam integer GROUP_BITS  = 48;
    localparam integer GROUP_COUNT = FIELD_BITS / GROUP_BITS;

    // Select bits
    localparam integer STAGE_RESULT  = 0;
    localparam integer STAGE_CAPTURE = 1;
    localparam integer STAGE_ONE     = 2;
    localparam integer MUL_CAPTURE   = 0;
    localparam integer MUL_STAGE     = 1;
    localparam integer MUL_INVERSE   = 2;
    localparam integer MUL_R3        = 3;
    localparam integer MUL_ONE       = 4;
    localparam integer ADD_CAPTURE   = 0;
    localparam integer ADD_BUCKET    = 1;
    localparam integer ADD_RESULT    = 2;
    localparam integer ADD_LANE      = 3;
    localparam integer WRITE_LANE    = 0;
    localparam integer WRITE_ADDSUB  = 1;
    localparam integer WRITE_CAPTURE = 2;

    wire [383:0] stage0;
    wire [383:0] stage1;
    wire [383:0] lane_result = lane_select ? mul1_result : mul0_result;

    // -------------------------------------------------------------------------
    // Next values of the registers
    // -------------------------------------------------------------------------
    wire [383:0] stage0_next = ({384{~stage_load[0]}} & stage0) |
                               ({384{stage0_select[STAGE_RESULT]}} & mul0_result) |
                               ({384{stage0_select[STAGE_CAPTURE]}} & bank_capture) |
                               ({384{stage0_select[STAGE_ONE]}} & MONT_ONE);

    wire [383:0] stage1_next = ({384{~stage_load[1]}} & stage1) |
                               ({384{stage1_select[STAGE_RESULT]}} & mul1_result) |
                               ({384{stage1_select[STAGE_CAPTURE]}} & bank_capture) |
                               ({384{stage1_select[STAGE_ONE]}} & MONT_ONE);

    wire [383:0] addsub_a_next = ({384{addsub_a_select[ADD_CAPTURE]}} & bank_capture) |
                                 ({384{addsub_a_select[ADD_BUCKET]}} & bucket_capture) |
                                 ({384{addsub_a_select[ADD_RESULT]}} & addsub_result) |
                                 ({384{addsub_a_select[ADD_LANE]}} & lane_result);

    wire [383:0] addsub_b_next = ({384{addsub_b_select[ADD_CAPTURE]}} & bank_capture) |
                                 ({384{addsub_b_select[ADD_BUCKET]}} & bucket_capture) |
                                 ({384{addsub_b_select[ADD_RESULT]}} & addsub_result);

    // -------------------------------------------------------------------------
    // Staging and adder operand registers, one clock gate a group of bits
    // -------------------------------------------------------------------------
    // The adder operands load in every enabled cycle, so the adder result
    // comes one cycle after the select and the sequencer counts it that way.
    genvar group;
    generate
        for (group = 0; group < GROUP_COUNT; group = group + 1) begin : g_group
            wire                  stage0_clk;
            wire                  stage1_clk;
            wire                  operand_clk;
            reg  [GROUP_BITS-1:0] stage0_bits;
            reg  [GROUP_BITS-1:0] stage1_bits;
            reg  [GROUP_BITS-1:0] addsub_a_bits;
            reg  [GROUP_BITS-1:0] addsub_b_bits;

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

            clock_gate u_operand_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (operand_clk)
            );

            always @(posedge stage0_clk)
                stage0_bits <= stage0_next[group*GROUP_BITS +: GROUP_BITS];

            always @(posedge stage1_clk)
                stage1_bits <= stage1_next[group*GROUP_BITS +: GROUP_BITS];

            always @(posedge operand_clk) begin
                addsub_a_bits <= addsub_a_next[group*GROUP_BITS +: GROUP_BITS];
                addsub_b_bits <= addsub_b_next[group*GROUP_BITS +: GROUP_BITS];
            end

            assign stage0[group*GROUP_BITS +: GROUP_BITS] = stage0_bits;
            assign stage1[group*GROUP_BITS +: GROUP_BITS] = stage1_bits;
            assign addsub_a[group*GROUP_BITS +: GROUP_BITS] = addsub_a_bits;
            assign addsub_b[group*GROUP_BITS +: GROUP_BITS] = addsub_b_bits;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Multiplier operands and compute write data
    // -------------------------------------------------------------------------
    assign mul0_a = stage0;
    assign mul1_a = stage1;

    assign mul0_b = ({384{mul0_b_select[MUL_CAPTURE]}} & bank_capture) |
                    ({384{mul0_b_select[MUL_STAGE]}} & stage1) |
                    ({384{mul0_b_select[MUL_INVERSE]}} & inverter_result) |
                    ({384{mul0_b_select[MUL_R3]}} & MONT_R3_MOD_P) |
                    ({384{mul0_b_select[MUL_ONE]}} & MONT_ONE);

    assign mul1_b = ({384{mul1_b_select[0]}} & bank_capture) |
                    ({384{mul1_b_select[1]}} & inverter_result) |
                    ({384{mul1_b_select[2]}} & MONT_R3_MOD_P) |
                    ({384{mul1_b_select[3]}} & MONT_ONE);

    assign write_data = ({384{write_select[WRITE_LANE]}} & lane_result) |
                        ({384{write_select[WRITE_ADDSUB]}} & addsub_result) |
                        ({384{write_select[WRITE_CAPTURE]}} & bank_capture);

endmodule
