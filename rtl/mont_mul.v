// =============================================================================
// mont_mul.v : digit-serial Montgomery multiplier with delayed quotient
// =============================================================================

module mont_mul (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         test_enable,
    input  wire         start,
    input  wire [383:0] operand_a,
    input  wire [383:0] operand_b,
    output wire         busy,
    output wire         done,
    output wire [383:0] result
);

    `include "engine_params.vh"

    function integer count_width;
        input integer value;
        begin
            count_width = 1;
            while ((1 << count_width) <= value)
                count_width = count_width + 1;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Sizes
    // -------------------------------------------------------------------------
    localparam integer ACC_COLUMNS     = FIELD_BITS + 2;
    localparam integer TREE_COLUMNS    = ACC_COLUMNS + DIGIT_BITS;
    localparam integer GROUP_ROWS      = DIGIT_BITS + 2;
    localparam integer EARLY_ROWS      = GROUP_ROWS - GROUP_ROWS / 3;
    localparam integer LATE_ROWS       = EARLY_ROWS + DIGIT_BITS;
    localparam integer HALF_COLUMNS    = FIELD_BITS / 2;
    localparam integer LOW_BITS        = HALF_COLUMNS + DIGIT_BITS;
    localparam integer QUARTER_COLUMNS = FIELD_BITS / 4;
    localparam integer TOP_COLUMNS     = TREE_COLUMNS - 3 * QUARTER_COLUMNS;
    localparam integer SLICE_COLUMNS   = 12;
    localparam integer SLICE_COUNT     = FIELD_BITS / SLICE_COLUMNS;
    localparam integer QUARTER_SLICES  = SLICE_COUNT / 4;
    localparam integer COUNT_BITS      = count_width(DIGIT_COUNT);
    localparam integer LAST_COUNT      = DIGIT_COUNT - 1;
    localparam [COUNT_BITS-1:0] LAST_DIGIT = LAST_COUNT[COUNT_BITS-1:0];

    // p = 1 + 2^46 p_h, so q p_h lands at column 46 - d one cycle after q
    localparam integer SPLIT_COLUMN    = 46;
    localparam integer QUOTIENT_COLUMN = SPLIT_COLUMN - DIGIT_BITS;

    // Register outputs, collected from the slices below
    wire [FIELD_BITS-1:0]   operand_a_q;
    wire [FIELD_BITS-1:0]   operand_b_q;
    wire [ACC_COLUMNS-1:0]  sum_q;
    wire [ACC_COLUMNS-1:0]  carry_q;
    wire [FIELD_BITS-1:0]   result_q;
    wire [4*DIGIT_BITS-1:0] digit_copy_q;
    wire [4*DIGIT_BITS-1:0] quotient_copy_q;

    // Control
    reg                     busy_q;
    reg                     copy_q;
    reg                     run_q;
    reg                     final_q;
    reg                     resolve_low_q;
    reg                     resolve_high_q;
    reg                     subtract_q;
    reg                     done_q;
    reg  [COUNT_BITS-1:0]   digit_count_q;
    reg  [DIGIT_BITS-1:0]   digit_low_q;
    reg  [1:0]              low_carry_q;
    reg  [DIGIT_BITS-1:0]   tail_q;
    reg                     resolve_carry_q;
    reg                     low_borrow_q;

    wire start_take = start & ~busy_q;
    wire last_digit = (digit_count_q == LAST_DIGIT);

    // -------------------------------------------------------------------------
    // Accumulator rows
    // -------------------------------------------------------------------------

    // One copy of a digit bit per quarter of the columns
    function [TREE_COLUMNS-1:0] quarter_mask;
        input [3:0] bits;
        begin
            quarter_mask = {{TOP_COLUMNS{bits[3]}}, {QUARTER_COLUMNS{bits[2]}}, {QUARTER_COLUMNS{bits[1]}}, {QUARTER_COLUMNS{bits[0]}}};
        end
    endfunction

    // The low digit takes its own copy, so the quotient loop skips the broadcast load
    function [TREE_COLUMNS-1:0] digit_mask;
        input       low_bit;
        input [3:0] bits;
        begin
            digit_mask = {{TOP_COLUMNS{bits[3]}}, {QUARTER_COLUMNS{bits[2]}}, {QUARTER_COLUMNS{bits[1]}}, {(QUARTER_COLUMNS - DIGIT_BITS){bits[0]}}, {DIGIT_BITS{low_bit}}};
        end
    endfunction

    wire [GROUP_ROWS*TREE_COLUMNS-1:0] early_rows;
    wire [LATE_ROWS*TREE_COLUMNS-1:0]  late_rows;
    wire [TREE_COLUMNS-1:0]            tree_sum;
    wire [TREE_COLUMNS-1:0]            tree_carry;
    wire [TREE_COLUMNS-1:0]            operand_b_row = {{(TREE_COLUMNS - FIELD_BITS){1'b0}}, operand_b_q};
    wire [TREE_COLUMNS-1:0]            p_high_row    = {{(TREE_COLUMNS - FIELD_BITS){1'b0}}, FIELD_P_HIGH};

    assign early_rows[0 +: TREE_COLUMNS]            = {{DIGIT_BITS{1'b0}}, sum_q};
    assign early_rows[TREE_COLUMNS +: TREE_COLUMNS] = {{DIGIT_BITS{1'b0}}, carry_q};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < DIGIT_BITS; bit_index = bit_index + 1) begin : g_row
            wire [3:0] digit_bits    = {digit_copy_q[3*DIGIT_BITS + bit_index], digit_copy_q[2*DIGIT_BITS + bit_index], digit_copy_q[DIGIT_BITS + bit_index], digit_copy_q[bit_index]};
            wire [3:0] quotient_bits = {quotient_copy_q[3*DIGIT_BITS + bit_index], quotient_copy_q[2*DIGIT_BITS + bit_index], quotient_copy_q[DIGIT_BITS + bit_index], quotient_copy_q[bit_index]};
            wire [TREE_COLUMNS-1:0] product_row  = (operand_b_row << bit_index) & digit_mask(digit_low_q[bit_index], digit_bits);
            wire [TREE_COLUMNS-1:0] quotient_row = (p_high_row << (QUOTIENT_COLUMN + bit_index)) & quarter_mask(quotient_bits);

            assign late_rows[(EARLY_ROWS + bit_index)*TREE_COLUMNS +: TREE_COLUMNS] = product_row;

            // Column 0 of the quotient rows is free, so the two low-digit carries ride there
            if (bit_index < 2) begin : g_low_carry
                assign early_rows[(2 + bit_index)*TREE_COLUMNS +: TREE_COLUMNS] = quotient_row | {{(TREE_COLUMNS - 1){1'b0}}, low_carry_q[bit_index]};
            end else begin : g_quotient
                assign early_rows[(2 + bit_index)*TREE_COLUMNS +: TREE_COLUMNS] = quotient_row;
            end
        end
    endgenerate

    // The product rows join one level late, because the digit broadcast makes them the latest
    mont_mul_compressor #(
        .WIDTH    (TREE_COLUMNS),
        .ROWS     (GROUP_ROWS),
        .OUT_ROWS (EARLY_ROWS)
    ) u_early_compressor (
        .rows     (early_rows),
        .reduced  (late_rows[0 +: EARLY_ROWS*TREE_COLUMNS])
    );

    mont_mul_compressor #(
        .WIDTH    (TREE_COLUMNS),
        .ROWS     (LATE_ROWS),
        .OUT_ROWS (2)
    ) u_late_compressor (
        .rows     (late_rows),
        .reduced  ({tree_carry, tree_sum})
    );

    // -------------------------------------------------------------------------
    // Quotient digit
    // -------------------------------------------------------------------------

    // The low digit plus q is a multiple of 2^d, so q itself is never added.
    // Its carry into column d is ceil(low / 2^d), kept as two bits of weight one.
    wire [DIGIT_BITS:0]   low_digit   = {1'b0, tree_sum[DIGIT_BITS-1:0]} + {1'b0, tree_carry[DIGIT_BITS-1:0]};
    wire [DIGIT_BITS-1:0] quotient    = ~low_digit[DIGIT_BITS-1:0] + 1'b1;
    wire                  low_nonzero = |low_digit[DIGIT_BITS-1:0];

    // -------------------------------------------------------------------------
    // Carry resolve and final subtraction
    // -------------------------------------------------------------------------
    wire [HALF_COLUMNS:0]          low_sum    = {1'b0, sum_q[HALF_COLUMNS-1:0]} + {1'b0, carry_q[HALF_COLUMNS-1:0]} + low_carry_q[0];
    wire [FIELD_BITS-LOW_BITS-1:0] high_sum   = sum_q[FIELD_BITS-DIGIT_BITS-1:HALF_COLUMNS] + carry_q[FIELD_BITS-DIGIT_BITS-1:HALF_COLUMNS] + resolve_carry_q;

    // The last cycle leaves its low digit uncleared in tail_q, so only its carry joins the sum
    wire [FIELD_BITS-1:0]          resolved   = {high_sum, low_sum[HALF_COLUMNS-1:0], tail_q};

    // The low half is final one cycle early, so its borrow is registered then
    wire                           low_borrow      = result_q[LOW_BITS-1:0] < FIELD_P[LOW_BITS-1:0];
    wire [LOW_BITS-1:0]            low_difference  = result_q[LOW_BITS-1:0] - FIELD_P[LOW_BITS-1:0];
    wire [FIELD_BITS-LOW_BITS:0]   high_difference = {1'b0, result_q[FIELD_BITS-1:LOW_BITS]} - {1'b0, FIELD_P[FIELD_BITS-1:LOW_BITS]} - low_borrow_q;
    wire [FIELD_BITS-1:0]          reduced         = high_difference[FIELD_BITS-LOW_BITS] ? result_q : {high_difference[FIELD_BITS-LOW_BITS-1:0], low_difference};

    // -------------------------------------------------------------------------
    // Next register values
    // -------------------------------------------------------------------------
    wire [FIELD_BITS-1:0]   operand_a_next     = start_take ? operand_a : {{DIGIT_BITS{1'b0}}, operand_a_q[FIELD_BITS-1:DIGIT_BITS]};
    wire [FIELD_BITS-1:0]   operand_b_next     = start_take ? operand_b : operand_b_q;
    wire [ACC_COLUMNS-1:0]  sum_next           = run_q ? tree_sum[TREE_COLUMNS-1:DIGIT_BITS] : (copy_q ? {ACC_COLUMNS{1'b0}} : sum_q);
    wire [ACC_COLUMNS-1:0]  carry_next         = run_q ? tree_carry[TREE_COLUMNS-1:DIGIT_BITS] : (copy_q ? {ACC_COLUMNS{1'b0}} : carry_q);
    wire [DIGIT_BITS-1:0]   digit_copy_next    = operand_a_q[DIGIT_BITS-1:0];
    wire [DIGIT_BITS-1:0]   quotient_copy_next = {DIGIT_BITS{run_q}} & quotient;
    wire [1:0]              low_carry_next     = {run_q & low_nonzero, run_q & low_digit[DIGIT_BITS]};
    wire [FIELD_BITS-1:0]   result_next;

    // The result register also holds the two resolved halves ahead of the subtraction
    assign result_next[LOW_BITS-1:0]          = subtract_q ? reduced[LOW_BITS-1:0] : (resolve_low_q ? resolved[LOW_BITS-1:0] : result_q[LOW_BITS-1:0]);
    assign result_next[FIELD_BITS-1:LOW_BITS] = subtract_q ? reduced[FIELD_BITS-1:LOW_BITS] : (resolve_high_q ? resolved[FIELD_BITS-1:LOW_BITS] : result_q[FIELD_BITS-1:LOW_BITS]);

    // -------------------------------------------------------------------------
    // Column slices, one clock gate each
    // -------------------------------------------------------------------------
    genvar slice;
    generate
        for (slice = 0; slice < SLICE_COUNT; slice = slice + 1) begin : g_slice
            localparam integer LOW = slice * SLICE_COLUMNS;

            wire                     slice_clock;
            reg  [SLICE_COLUMNS-1:0] operand_a_slice_q;
            reg  [SLICE_COLUMNS-1:0] operand_b_slice_q;
            reg  [SLICE_COLUMNS-1:0] sum_slice_q;
            reg  [SLICE_COLUMNS-1:0] carry_slice_q;
            reg  [SLICE_COLUMNS-1:0] result_slice_q;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (slice_clock)
            );

            always @(posedge slice_clock) begin
                operand_a_slice_q <= operand_a_next[LOW +: SLICE_COLUMNS];
                operand_b_slice_q <= operand_b_next[LOW +: SLICE_COLUMNS];
                sum_slice_q <= sum_next[LOW +: SLICE_COLUMNS];
                carry_slice_q <= carry_next[LOW +: SLICE_COLUMNS];
                result_slice_q <= result_next[LOW +: SLICE_COLUMNS];
            end

            assign operand_a_q[LOW +: SLICE_COLUMNS] = operand_a_slice_q;
            assign operand_b_q[LOW +: SLICE_COLUMNS] = operand_b_slice_q;
            assign sum_q[LOW +: SLICE_COLUMNS]       = sum_slice_q;
            assign carry_q[LOW +: SLICE_COLUMNS]     = carry_slice_q;
            assign result_q[LOW +: SLICE_COLUMNS]    = result_slice_q;

            // Accumulator columns above the operand width
            if (slice == SLICE_COUNT - 1) begin : g_top
                localparam integer EXTRA = ACC_COLUMNS - FIELD_BITS;

                reg [EXTRA-1:0] sum_top_q;
                reg [EXTRA-1:0] carry_top_q;

                always @(posedge slice_clock) begin
                    sum_top_q <= sum_next[ACC_COLUMNS-1:FIELD_BITS];
                    carry_top_q <= carry_next[ACC_COLUMNS-1:FIELD_BITS];
                end

                assign sum_q[ACC_COLUMNS-1:FIELD_BITS]   = sum_top_q;
                assign carry_q[ACC_COLUMNS-1:FIELD_BITS] = carry_top_q;
            end

            // Digit and quotient copies sit mid-quarter to share the broadcast load
            if (slice % QUARTER_SLICES == QUARTER_SLICES / 2) begin : g_copy
                localparam integer QUARTER = slice / QUARTER_SLICES;

                reg [DIGIT_BITS-1:0] digit_copy_slice_q;
                reg [DIGIT_BITS-1:0] quotient_copy_slice_q;

                always @(posedge slice_clock) begin
                    digit_copy_slice_q <= digit_copy_next;
                    quotient_copy_slice_q <= quotient_copy_next;
                end

                assign digit_copy_q[QUARTER*DIGIT_BITS +: DIGIT_BITS]    = digit_copy_slice_q;
                assign quotient_copy_q[QUARTER*DIGIT_BITS +: DIGIT_BITS] = quotient_copy_slice_q;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sequence control, at the low-digit end
    // -------------------------------------------------------------------------
    wire control_clock;

    clock_gate u_control_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (control_clock)
    );

    always @(posedge control_clock) begin
        if (rst) begin
            busy_q <= 1'b0;
            copy_q <= 1'b0;
            run_q <= 1'b0;
            final_q <= 1'b0;
            resolve_low_q <= 1'b0;
            resolve_high_q <= 1'b0;
            subtract_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            busy_q <= start_take | (busy_q & ~subtract_q);
            copy_q <= start_take;
            run_q <= copy_q | (run_q & ~final_q);
            final_q <= run_q & last_digit;
            resolve_low_q <= final_q;
            resolve_high_q <= resolve_low_q;
            subtract_q <= resolve_high_q;
            done_q <= subtract_q;
        end
    end

    always @(posedge control_clock) begin
        digit_count_q <= copy_q ? {COUNT_BITS{1'b0}} : digit_count_q + 1'b1;
        digit_low_q <= digit_copy_next;
        low_carry_q <= low_carry_next;
        tail_q <= low_digit[DIGIT_BITS-1:0];
        resolve_carry_q <= low_sum[HALF_COLUMNS];
        low_borrow_q <= low_borrow;
    end

    assign busy   = busy_q;
    assign done   = done_q;
    assign result = result_q;

endmodule
