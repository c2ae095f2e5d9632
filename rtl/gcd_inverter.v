// =============================================================================
// gcd_inverter.v : binary extended GCD inverter, three cycles a step
// =============================================================================

module gcd_inverter (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         test_enable,
    input  wire         start,
    input  wire [383:0] operand,
    output wire         busy,
    output wire         done,
    output wire         error,
    output wire [383:0] result,
    output wire [9:0]   step_count
);

    `include "engine_params.vh"

    localparam integer          HALF_BITS   = FIELD_BITS / 2;
    localparam integer          SLICE_BITS  = 16;
    localparam integer          SLICE_COUNT = FIELD_BITS / SLICE_BITS;
    localparam [FIELD_BITS-1:0] ONE         = {{FIELD_BITS-1{1'b0}}, 1'b1};
    localparam [FIELD_BITS-1:0] MINUS_ONE   = {FIELD_BITS{1'b1}};
    localparam [FIELD_BITS-1:0] MINUS_P     = ~FIELD_P + 1'b1;
    localparam [HALF_BITS-1:0]  P_LOW       = FIELD_P[HALF_BITS-1:0];
    localparam [HALF_BITS-1:0]  P_HIGH      = FIELD_P[FIELD_BITS-1:HALF_BITS];
    localparam [9:0]            STEP_LIMIT  = INVERTER_STEP_LIMIT[9:0];

    // Each decision register has one copy a quarter of the columns, placed
    // along the height, so that no copy drives all 384 bits.
    localparam integer          DECISION_COPIES = 4;
    localparam integer          COPY_BITS       = FIELD_BITS / DECISION_COPIES;

    function [FIELD_BITS-1:0] spread;
        input [DECISION_COPIES-1:0] copies;
        begin
            spread = {{COPY_BITS{copies[3]}}, {COPY_BITS{copies[2]}}, {COPY_BITS{copies[1]}}, {COPY_BITS{copies[0]}}};
        end
    endfunction

    // v and x2 are held negated (minus_v = -v, minus_x2 = p - x2). Both
    // subtracting steps then form the same sums u + minus_v and
    // x1 + minus_x2, and only the register that takes them differs.
    wire [FIELD_BITS-1:0] u;
    wire [FIELD_BITS-1:0] minus_v;
    wire [FIELD_BITS-1:0] x1;
    wire [FIELD_BITS-1:0] minus_x2;

    // -------------------------------------------------------------------------
    // Carry-save terms of x1 + minus_x2 + p and x1 + minus_x2 - p
    // -------------------------------------------------------------------------

    // Written out by hand, because synthesis otherwise chains these sums
    // behind x1 + minus_x2 and the step misses the clock by 200 ps.
    wire [FIELD_BITS-1:0] up_sum;
    wire [FIELD_BITS-1:0] up_carry;
    wire [FIELD_BITS-1:0] down_sum;
    wire [FIELD_BITS-1:0] down_carry;

    assign up_sum = x1 ^ minus_x2 ^ FIELD_P;
    assign up_carry = (x1 & minus_x2) | ((x1 | minus_x2) & FIELD_P);
    assign down_sum = x1 ^ minus_x2 ^ ~FIELD_P;
    assign down_carry = (x1 & minus_x2) | ((x1 | minus_x2) & ~FIELD_P);

    // -------------------------------------------------------------------------
    // Step adders, low halves
    // -------------------------------------------------------------------------

    wire [HALF_BITS:0] difference_low;
    wire [HALF_BITS:0] x1_odd_low;
    wire [HALF_BITS:0] x2_odd_low;
    wire [HALF_BITS:0] coefficient_low;
    wire [HALF_BITS:0] coefficient_up_low;
    wire [HALF_BITS:0] coefficient_down_low;
    wire [HALF_BITS:0] final_x2_low;

    assign difference_low = {1'b0, u[HALF_BITS-1:0]} + {1'b0, minus_v[HALF_BITS-1:0]};
    assign x1_odd_low = {1'b0, x1[HALF_BITS-1:0]} + {1'b0, P_LOW};
    assign x2_odd_low = {1'b0, minus_x2[HALF_BITS-1:0]} + {1'b0, P_LOW};
    assign coefficient_low = {1'b0, x1[HALF_BITS-1:0]} + {1'b0, minus_x2[HALF_BITS-1:0]};
    assign coefficient_up_low = {1'b0, up_sum[HALF_BITS-1:0]} + {1'b0, up_carry[HALF_BITS-2:0], 1'b0};
    assign coefficient_down_low = {1'b0, down_sum[HALF_BITS-1:0]} + {1'b0, down_carry[HALF_BITS-2:0], 1'b1};
    assign final_x2_low = {1'b0, P_LOW} + {1'b0, ~minus_x2[HALF_BITS-1:0]} + 1'b1;

    // -------------------------------------------------------------------------
    // Step adders, high halves
    // -------------------------------------------------------------------------

    // The carries are taken every cycle. The adder inputs hold still for
    // the whole step, so the high halves are right from the second cycle.
    reg                  difference_carry_q;
    reg                  x1_odd_carry_q;
    reg                  x2_odd_carry_q;
    reg                  coefficient_carry_q;
    reg                  coefficient_up_carry_q;
    reg                  coefficient_down_carry_q;
    reg                  final_x2_carry_q;
    wire [HALF_BITS-1:0] difference_high;
    wire [HALF_BITS-1:0] x1_odd_high;
    wire [HALF_BITS-1:0] x2_odd_high;
    wire [HALF_BITS-1:0] coefficient_high;
    wire [HALF_BITS-1:0] coefficient_up_high;
    wire [HALF_BITS-1:0] coefficient_down_high;
    wire [HALF_BITS-1:0] final_x2_high;

    assign difference_high = u[FIELD_BITS-1:HALF_BITS] + minus_v[FIELD_BITS-1:HALF_BITS] + difference_carry_q;
    assign x1_odd_high = x1[FIELD_BITS-1:HALF_BITS] + P_HIGH + x1_odd_carry_q;
    assign x2_odd_high = minus_x2[FIELD_BITS-1:HALF_BITS] + P_HIGH + x2_odd_carry_q;
    assign coefficient_high = x1[FIELD_BITS-1:HALF_BITS] + minus_x2[FIELD_BITS-1:HALF_BITS] + coefficient_carry_q;
    assign coefficient_up_high = up_sum[FIELD_BITS-1:HALF_BITS] + up_carry[FIELD_BITS-2:HALF_BITS-1] + coefficient_up_carry_q;
    assign coefficient_down_high = down_sum[FIELD_BITS-1:HALF_BITS] + down_carry[FIELD_BITS-2:HALF_BITS-1] + coefficient_down_carry_q;
    assign final_x2_high = P_HIGH + ~minus_x2[FIELD_BITS-1:HALF_BITS] + final_x2_carry_q;

    // -------------------------------------------------------------------------
    // Halved candidates
    // -------------------------------------------------------------------------

    wire [FIELD_BITS-1:0] difference_half;
    wire [FIELD_BITS-1:0] u_half;
    wire [FIELD_BITS-1:0] minus_v_half;
    wire [FIELD_BITS-1:0] x1_even_half;
    wire [FIELD_BITS-1:0] x1_odd_half;
    wire [FIELD_BITS-1:0] x2_even_half;
    wire [FIELD_BITS-1:0] x2_odd_half;
    wire [FIELD_BITS-1:0] coefficient_half;
    wire [FIELD_BITS-1:0] coefficient_up_half;
    wire [FIELD_BITS-1:0] coefficient_down_half;
    wire [FIELD_BITS-1:0] final_x2;

    // u - v is even in both subtracting steps, and its sign fills the top bit
    assign difference_half = {difference_high[HALF_BITS-1], difference_high, difference_low[HALF_BITS-1:1]};
    assign u_half = {1'b0, u[FIELD_BITS-1:1]};
    assign minus_v_half = {minus_v[FIELD_BITS-1], minus_v[FIELD_BITS-1:1]};

    assign x1_even_half = {1'b0, x1[FIELD_BITS-1:1]};
    assign x1_odd_half = {1'b0, x1_odd_high, x1_odd_low[HALF_BITS-1:1]};
    assign x2_even_half = {1'b0, minus_x2[FIELD_BITS-1:1]};
    assign x2_odd_half = {1'b0, x2_odd_high, x2_odd_low[HALF_BITS-1:1]};

    assign coefficient_half = {1'b0, coefficient_high, coefficient_low[HALF_BITS-1:1]};
    assign coefficient_up_half = {1'b0, coefficient_up_high, coefficient_up_low[HALF_BITS-1:1]};
    assign coefficient_down_half = {1'b0, coefficient_down_high, coefficient_down_low[HALF_BITS-1:1]};

    assign final_x2 = {final_x2_high, final_x2_low[HALF_BITS-1:0]};

    // -------------------------------------------------------------------------
    // Step decision
    // -------------------------------------------------------------------------

    reg        busy_q;
    reg        loading_q;
    reg  [1:0] phase_q;
    reg  [9:0] step_q;
    wire       accept;
    wire       deciding;
    wire       u_is_one;
    wire       v_is_one;
    wire       at_limit;
    wire       stepping;
    wire       halve_u;
    wire       halve_v;
    wire       reduce_u;
    wire       reduce_v;
    wire       coefficient_odd;
    wire       coefficient_plain;
    wire       coefficient_up;
    wire       coefficient_down;

    assign accept = start & ~busy_q;
    assign deciding = busy_q & ~loading_q & (phase_q == 2'd1);

    assign u_is_one = (u == ONE);
    assign v_is_one = (minus_v == MINUS_ONE);
    assign at_limit = (step_q == STEP_LIMIT);
    assign stepping = ~u_is_one & ~v_is_one & ~at_limit;

    assign halve_u = stepping & ~u[0];
    assign halve_v = stepping & u[0] & ~minus_v[0];
    assign reduce_u = stepping & u[0] & minus_v[0] & ~difference_high[HALF_BITS-1];
    assign reduce_v = stepping & u[0] & minus_v[0] & difference_high[HALF_BITS-1];

    // Half of (x1 - x2) mod p from t = x1 + minus_x2: an even t is halved as
    // it is, an odd t below p gets p added first, and any other odd t loses p
    assign coefficient_odd = x1[0] ^ minus_x2[0];
    assign coefficient_plain = ~coefficient_odd;
    assign coefficient_up = coefficient_odd & coefficient_down_high[HALF_BITS-1];
    assign coefficient_down = coefficient_odd & ~coefficient_down_high[HALF_BITS-1];

    // -------------------------------------------------------------------------
    // Control registers
    // -------------------------------------------------------------------------

    wire control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    // One-hot selects for the third cycle of a step
    reg  [DECISION_COPIES-1:0] apply_u_half;
    reg  [DECISION_COPIES-1:0] apply_u_reduce;
    reg  [DECISION_COPIES-1:0] keep_u;
    reg  [DECISION_COPIES-1:0] apply_v_half;
    reg  [DECISION_COPIES-1:0] apply_v_reduce;
    reg  [DECISION_COPIES-1:0] keep_v;
    reg  [DECISION_COPIES-1:0] apply_x1_even;
    reg  [DECISION_COPIES-1:0] apply_x1_odd;
    reg  [DECISION_COPIES-1:0] apply_x1_plain;
    reg  [DECISION_COPIES-1:0] apply_x1_up;
    reg  [DECISION_COPIES-1:0] apply_x1_down;
    reg  [DECISION_COPIES-1:0] apply_x1_final;
    reg  [DECISION_COPIES-1:0] keep_x1;
    reg  [DECISION_COPIES-1:0] apply_x2_even;
    reg  [DECISION_COPIES-1:0] apply_x2_odd;
    reg  [DECISION_COPIES-1:0] apply_x2_plain;
    reg  [DECISION_COPIES-1:0] apply_x2_up;
    reg  [DECISION_COPIES-1:0] apply_x2_down;
    reg  [DECISION_COPIES-1:0] keep_x2;
    reg counting_q;
    reg finish_q;
    reg overrun_q;
    reg done_q;
    reg error_q;

    // Run sequence
    always @(posedge control_clk) begin
        if (rst) begin
            busy_q <= 1'b0;
            loading_q <= 1'b0;
            phase_q <= 2'd0;
            step_q <= 10'd0;
            done_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            done_q <= finish_q;
            error_q <= finish_q & overrun_q;
            if (accept) begin
                busy_q <= 1'b1;
                loading_q <= 1'b1;
                phase_q <= 2'd0;
                step_q <= 10'd0;
            end else if (loading_q) begin
                loading_q <= 1'b0;
            end else if (busy_q) begin
                if (phase_q == 2'd2)
                    phase_q <= 2'd0;
                else
                    phase_q <= phase_q + 2'd1;
                if (finish_q)
                    busy_q <= 1'b0;
                if (counting_q)
                    step_q <= step_q + 10'd1;
            end
        end
    end

    // Decision register at mid-height. Outside the third cycle every
    // register keeps its value, but for the constants loaded after a start.
    // With u and v both 1, x1 already equals x2, so v alone picks the copy.
    always @(posedge control_clk) begin
        if (rst | ~deciding) begin
            apply_u_half <= {DECISION_COPIES{1'b0}};
            apply_u_reduce <= {DECISION_COPIES{1'b0}};
            keep_u <= {DECISION_COPIES{1'b1}};
            apply_v_half <= {DECISION_COPIES{1'b0}};
            apply_v_reduce <= {DECISION_COPIES{1'b0}};
            keep_v <= {DECISION_COPIES{rst | ~accept}};
            apply_x1_even <= {DECISION_COPIES{1'b0}};
            apply_x1_odd <= {DECISION_COPIES{1'b0}};
            apply_x1_plain <= {DECISION_COPIES{1'b0}};
            apply_x1_up <= {DECISION_COPIES{1'b0}};
            apply_x1_down <= {DECISION_COPIES{1'b0}};
            apply_x1_final <= {DECISION_COPIES{1'b0}};
            keep_x1 <= {DECISION_COPIES{rst | ~accept}};
            apply_x2_even <= {DECISION_COPIES{1'b0}};
            apply_x2_odd <= {DECISION_COPIES{1'b0}};
            apply_x2_plain <= {DECISION_COPIES{1'b0}};
            apply_x2_up <= {DECISION_COPIES{1'b0}};
            apply_x2_down <= {DECISION_COPIES{1'b0}};
            keep_x2 <= {DECISION_COPIES{rst | ~accept}};
            counting_q <= 1'b0;
            finish_q <= 1'b0;
            overrun_q <= 1'b0;
        end else begin
            apply_u_half <= {DECISION_COPIES{halve_u}};
            apply_u_reduce <= {DECISION_COPIES{reduce_u}};
            keep_u <= {DECISION_COPIES{~halve_u & ~reduce_u}};
            apply_v_half <= {DECISION_COPIES{halve_v}};
            apply_v_reduce <= {DECISION_COPIES{reduce_v}};
            keep_v <= {DECISION_COPIES{~halve_v & ~reduce_v}};
            apply_x1_even <= {DECISION_COPIES{halve_u & ~x1[0]}};
            apply_x1_odd <= {DECISION_COPIES{halve_u & x1[0]}};
            apply_x1_plain <= {DECISION_COPIES{reduce_u & coefficient_plain}};
            apply_x1_up <= {DECISION_COPIES{reduce_u & coefficient_up}};
            apply_x1_down <= {DECISION_COPIES{reduce_u & coefficient_down}};
            apply_x1_final <= {DECISION_COPIES{v_is_one}};
            keep_x1 <= {DECISION_COPIES{~halve_u & ~reduce_u & ~v_is_one}};
            apply_x2_even <= {DECISION_COPIES{halve_v & ~minus_x2[0]}};
            apply_x2_odd <= {DECISION_COPIES{halve_v & minus_x2[0]}};
            apply_x2_plain <= {DECISION_COPIES{reduce_v & coefficient_plain}};
            apply_x2_up <= {DECISION_COPIES{reduce_v & coefficient_up}};
            apply_x2_down <= {DECISION_COPIES{reduce_v & coefficient_down}};
            keep_x2 <= {DECISION_COPIES{~halve_v & ~reduce_v}};
            counting_q <= stepping;
            finish_q <= ~stepping;
            overrun_q <= ~u_is_one & ~v_is_one;
        end
    end

    // Carries between the halves
    always @(posedge control_clk) begin
        difference_carry_q <= difference_low[HALF_BITS];
        x1_odd_carry_q <= x1_odd_low[HALF_BITS];
        x2_odd_carry_q <= x2_odd_low[HALF_BITS];
        coefficient_carry_q <= coefficient_low[HALF_BITS];
        coefficient_up_carry_q <= coefficient_up_low[HALF_BITS];
        coefficient_down_carry_q <= coefficient_down_low[HALF_BITS];
        final_x2_carry_q <= final_x2_low[HALF_BITS];
    end

    assign busy = busy_q;
    assign done = done_q;
    assign error = error_q;
    assign step_count = step_q;

    // -------------------------------------------------------------------------
    // Next values of u, v, x1 and x2
    // -------------------------------------------------------------------------

    // Only u sees the start, and the constants load in the cycle after it
    wire [FIELD_BITS-1:0] u_next;
    wire [FIELD_BITS-1:0] minus_v_next;
    wire [FIELD_BITS-1:0] x1_next;
    wire [FIELD_BITS-1:0] minus_x2_next;

    assign u_next = ({FIELD_BITS{accept}} & operand)
                  | (spread(apply_u_half) & u_half)
                  | (spread(apply_u_reduce) & difference_half)
                  | (spread(keep_u) & {FIELD_BITS{~accept}} & u);

    assign minus_v_next = ({FIELD_BITS{loading_q}} & MINUS_P)
                        | (spread(apply_v_half) & minus_v_half)
                        | (spread(apply_v_reduce) & difference_half)
                        | (spread(keep_v) & minus_v);

    // x1 doubles as the result, so a run that ends on v = 1 copies x2 into it
    assign x1_next = ({FIELD_BITS{loading_q}} & ONE)
                   | (spread(apply_x1_even) & x1_even_half)
                   | (spread(apply_x1_odd) & x1_odd_half)
                   | (spread(apply_x1_plain) & coefficient_half)
                   | (spread(apply_x1_up) & coefficient_up_half)
                   | (spread(apply_x1_down) & coefficient_down_half)
                   | (spread(apply_x1_final) & final_x2)
                   | (spread(keep_x1) & x1);

    assign minus_x2_next = (spread(apply_x2_even) & x2_even_half)
                         | (spread(apply_x2_odd) & x2_odd_half)
                         | (spread(apply_x2_plain) & coefficient_half)
                         | (spread(apply_x2_up) & coefficient_up_half)
                         | (spread(apply_x2_down) & coefficient_down_half)
                         | (spread(keep_x2) & minus_x2);

    // -------------------------------------------------------------------------
    // State registers, one clock gate a slice of all four
    // -------------------------------------------------------------------------

    genvar slice;
    generate
        for (slice = 0; slice < SLICE_COUNT; slice = slice + 1) begin : g_slice
            wire                  slice_clk;
            reg  [SLICE_BITS-1:0] u_bits;
            reg  [SLICE_BITS-1:0] minus_v_bits;
            reg  [SLICE_BITS-1:0] x1_bits;
            reg  [SLICE_BITS-1:0] minus_x2_bits;

            clock_gate u_slice_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (slice_clk)
            );

            always @(posedge slice_clk) begin
                u_bits <= u_next[slice*SLICE_BITS +: SLICE_BITS];
                minus_v_bits <= minus_v_next[slice*SLICE_BITS +: SLICE_BITS];
                x1_bits <= x1_next[slice*SLICE_BITS +: SLICE_BITS];
                minus_x2_bits <= minus_x2_next[slice*SLICE_BITS +: SLICE_BITS];
            end

            assign u[slice*SLICE_BITS +: SLICE_BITS] = u_bits;
            assign minus_v[slice*SLICE_BITS +: SLICE_BITS] = minus_v_bits;
            assign x1[slice*SLICE_BITS +: SLICE_BITS] = x1_bits;
            assign minus_x2[slice*SLICE_BITS +: SLICE_BITS] = minus_x2_bits;
        end
    endgenerate

    assign result = x1;

endmodule
