// =============================================================================
// mod_addsub.v : modular adder-subtractor, three pipeline stages
// =============================================================================

module mod_addsub (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         test_enable,
    input  wire         in_valid,
    input  wire         subtract,
    input  wire [383:0] operand_a,
    input  wire [383:0] operand_b,
    output wire         out_valid,
    output wire [383:0] result
);

    `include "engine_params.vh"

    localparam integer         HALF_BITS   = FIELD_BITS / 2;
    localparam integer         SLICE_BITS  = 12;
    localparam integer         SLICE_COUNT = FIELD_BITS / SLICE_BITS;
    localparam [HALF_BITS-1:0] P_LOW       = FIELD_P[HALF_BITS-1:0];
    localparam [HALF_BITS-1:0] P_HIGH      = FIELD_P[FIELD_BITS-1:HALF_BITS];

    // -------------------------------------------------------------------------
    // Stage 1: low half
    // -------------------------------------------------------------------------

    // The plain sum is a + b or a - b, and the corrected sum adds -p or +p.
    // The corrected sum is kept in carry-save form up to each half adder.
    wire [FIELD_BITS-1:0] addend;
    wire [HALF_BITS-1:0]  low_a;
    wire [HALF_BITS-1:0]  low_addend;
    wire [HALF_BITS-1:0]  low_correction;
    wire [HALF_BITS-1:0]  low_save_sum;
    wire [HALF_BITS-1:0]  low_save_carry;
    wire [HALF_BITS:0]    plain_low;
    wire [HALF_BITS:0]    corrected_low;
    wire [FIELD_BITS-1:0] first_plain;
    wire [FIELD_BITS-1:0] first_corrected;

    assign addend = subtract ? ~operand_b : operand_b;
    assign low_a = operand_a[HALF_BITS-1:0];
    assign low_addend = addend[HALF_BITS-1:0];
    assign low_correction = subtract ? P_LOW : ~P_LOW;

    assign low_save_sum = low_a ^ low_addend ^ low_correction;
    assign low_save_carry = (low_a & low_addend) | ((low_a | low_addend) & low_correction);

    assign plain_low = {1'b0, low_a} + {1'b0, low_addend} + subtract;
    assign corrected_low = {1'b0, low_save_sum} + {1'b0, low_save_carry[HALF_BITS-2:0], 1'b1};

    // High operand halves ride along in the upper bits of the stage registers
    assign first_plain = {operand_a[FIELD_BITS-1:HALF_BITS], plain_low[HALF_BITS-1:0]};
    assign first_corrected = {addend[FIELD_BITS-1:HALF_BITS], corrected_low[HALF_BITS-1:0]};

    // -------------------------------------------------------------------------
    // Stage 2: high half and select
    // -------------------------------------------------------------------------

    wire [FIELD_BITS-1:0] first_plain_q;
    wire [FIELD_BITS-1:0] first_corrected_q;
    reg                   subtract_q;
    reg                   plain_carry_q;
    reg                   corrected_carry_q;
    reg                   save_carry_q;
    wire [HALF_BITS-1:0]  high_a;
    wire [HALF_BITS-1:0]  high_addend;
    wire [HALF_BITS-1:0]  high_correction;
    wire [HALF_BITS-1:0]  high_save_sum;
    wire [HALF_BITS-1:0]  high_save_carry;
    wire [HALF_BITS-1:0]  plain_high;
    wire [HALF_BITS-1:0]  corrected_high;
    wire [FIELD_BITS-1:0] second_plain;
    wire [FIELD_BITS-1:0] second_corrected;
    wire                  use_corrected;

    assign high_a = first_plain_q[FIELD_BITS-1:HALF_BITS];
    assign high_addend = first_corrected_q[FIELD_BITS-1:HALF_BITS];
    assign high_correction = subtract_q ? P_HIGH : ~P_HIGH;

    assign high_save_sum = high_a ^ high_addend ^ high_correction;
    assign high_save_carry = (high_a & high_addend) | ((high_a | high_addend) & high_correction);

    assign plain_high = high_a + high_addend + plain_carry_q;
    assign corrected_high = high_save_sum + {high_save_carry[HALF_BITS-2:0], save_carry_q} + corrected_carry_q;

    assign second_plain = {plain_high, first_plain_q[HALF_BITS-1:0]};
    assign second_corrected = {corrected_high, first_corrected_q[HALF_BITS-1:0]};

    // Sum: keep a + b - p unless negative. Difference: add p back if a - b is negative.
    assign use_corrected = subtract_q ? plain_high[HALF_BITS-1] : ~corrected_high[HALF_BITS-1];

    // -------------------------------------------------------------------------
    // Stage 3: reduced result
    // -------------------------------------------------------------------------

    wire [FIELD_BITS-1:0] second_plain_q;
    wire [FIELD_BITS-1:0] second_corrected_q;
    reg                   use_corrected_q;
    wire [FIELD_BITS-1:0] reduced;

    assign reduced = use_corrected_q ? second_corrected_q : second_plain_q;

    // -------------------------------------------------------------------------
    // Control registers
    // -------------------------------------------------------------------------

    wire      control_clk;
    reg [2:0] valid_q;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst)
            valid_q <= 3'b000;
        else
            valid_q <= {valid_q[1:0], in_valid};
    end

    always @(posedge control_clk) begin
        subtract_q <= subtract;
        plain_carry_q <= plain_low[HALF_BITS];
        corrected_carry_q <= corrected_low[HALF_BITS];
        save_carry_q <= low_save_carry[HALF_BITS-1];
        use_corrected_q <= use_corrected;
    end

    assign out_valid = valid_q[2];

    // -------------------------------------------------------------------------
    // Data registers, one clock gate a slice
    // -------------------------------------------------------------------------

    wire [FIELD_BITS-1:0] result_q;

    genvar slice;
    generate
        for (slice = 0; slice < SLICE_COUNT; slice = slice + 1) begin : g_slice
            wire                  slice_clk;
            reg  [SLICE_BITS-1:0] first_plain_bits;
            reg  [SLICE_BITS-1:0] first_corrected_bits;
            reg  [SLICE_BITS-1:0] second_plain_bits;
            reg  [SLICE_BITS-1:0] second_corrected_bits;
            reg  [SLICE_BITS-1:0] result_bits;

            clock_gate u_slice_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (slice_clk)
            );

            always @(posedge slice_clk) begin
                first_plain_bits <= first_plain[slice*SLICE_BITS +: SLICE_BITS];
                first_corrected_bits <= first_corrected[slice*SLICE_BITS +: SLICE_BITS];
                second_plain_bits <= second_plain[slice*SLICE_BITS +: SLICE_BITS];
                second_corrected_bits <= second_corrected[slice*SLICE_BITS +: SLICE_BITS];
                result_bits <= reduced[slice*SLICE_BITS +: SLICE_BITS];
            end

            assign first_plain_q[slice*SLICE_BITS +: SLICE_BITS] = first_plain_bits;
            assign first_corrected_q[slice*SLICE_BITS +: SLICE_BITS] = first_corrected_bits;
            assign second_plain_q[slice*SLICE_BITS +: SLICE_BITS] = second_plain_bits;
            assign second_corrected_q[slice*SLICE_BITS +: SLICE_BITS] = second_corrected_bits;
            assign result_q[slice*SLICE_BITS +: SLICE_BITS] = result_bits;
        end
    endgenerate

    assign result = result_q;

endmodule
