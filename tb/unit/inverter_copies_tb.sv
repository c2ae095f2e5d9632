// =============================================================================
// inverter_copies_tb.sv : GCD inverter decision copies and results
// =============================================================================

`timescale 1ns / 1ps

module inverter_copies_tb;

    `include "engine_params.vh"

    localparam integer OPERATIONS   = 200;
    localparam integer CORNER_COUNT = 12;
    localparam integer RUN_EDGES    = 3 * INVERTER_STEP_LIMIT + 8;
    localparam integer REPORT_LIMIT = 20;
    localparam integer WATCHDOG_NS  = 1000000;

    // -------------------------------------------------------------------------
    // Clock and unit under test
    // -------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          enable = 1'b1;
    reg          start = 1'b0;
    reg  [383:0] operand = '0;
    wire         busy;
    wire         done;
    wire         error;
    wire [383:0] result;
    wire [9:0]   step_count;

    always #0.5 clk = ~clk;

    gcd_inverter dut (
        .clk         (clk),
        .rst         (rst),
        .enable      (enable),
        .test_enable (1'b0),
        .start       (start),
        .operand     (operand),
        .busy        (busy),
        .done        (done),
        .error       (error),
        .result      (result),
        .step_count  (step_count)
    );

    // -------------------------------------------------------------------------
    // Checking and random numbers
    // -------------------------------------------------------------------------

    integer    errors = 0;
    longint    cycle = 0;
    reg [31:0] rng_state = 32'h93a4_1f6b;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
            $display("MISMATCH in cycle %0d: %s", cycle, message);
    endtask

    function automatic [31:0] random_bits();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic integer random_below(input integer limit);
        return integer'(random_bits() % limit);
    endfunction

    function automatic [383:0] random_word();
        reg [383:0] word;
        for (int i = 0; i < 12; i++)
            word[32*i +: 32] = random_bits();
        return word;
    endfunction

    // -------------------------------------------------------------------------
    // Reference inverse
    // -------------------------------------------------------------------------

    // Right-shift binary inversion with a * value = b and c * value = d
    // mod p. The operand must lie in 1 to p - 1.
    function automatic [383:0] reference_inverse(input [383:0] value);
        reg [384:0] a;
        reg [384:0] b;
        reg [384:0] c;
        reg [384:0] d;

        a = 385'd1;
        b = {1'b0, value};
        c = 385'd0;
        d = {1'b0, FIELD_P};
        while (b != 385'd1 && d != 385'd1) begin
            while (!b[0]) begin
                b = b >> 1;
                a = a[0] ? (a + FIELD_P) >> 1 : a >> 1;
            end
            while (!d[0]) begin
                d = d >> 1;
                c = c[0] ? (c + FIELD_P) >> 1 : c >> 1;
            end
            if (b >= d) begin
                b = b - d;
                a = (a >= c) ? a - c : a + FIELD_P - c;
            end else begin
                d = d - b;
                c = (c >= a) ? c - a : c + FIELD_P - a;
            end
        end
        return (b == 385'd1) ? a[383:0] : c[383:0];
    endfunction

    function automatic bit is_inverse(input [383:0] value, input [383:0] inverse);
        reg [767:0] product;
        product = {384'd0, value} * {384'd0, inverse};
        return (product % {384'd0, FIELD_P}) == 768'd1;
    endfunction

    // -------------------------------------------------------------------------
    // Decision copies
    // -------------------------------------------------------------------------

    bit     copies_armed = 1'b0;
    integer copy_checks = 0;

    function automatic bit copies_equal(input [3:0] copies);
        return copies === 4'b0000 || copies === 4'b1111;
    endfunction

    task automatic report_copies(input string name, input [3:0] copies);
        if (!copies_equal(copies))
            fail($sformatf("%s copies %b differ", name, copies));
    endtask

    // Names are only formed once a register fails, to keep the run short
    task automatic check_all_copies();
        bit equal;

        equal = copies_equal(dut.apply_u_half) && copies_equal(dut.apply_u_reduce) && copies_equal(dut.keep_u)
             && copies_equal(dut.apply_v_half) && copies_equal(dut.apply_v_reduce) && copies_equal(dut.keep_v)
             && copies_equal(dut.apply_x1_even) && copies_equal(dut.apply_x1_odd) && copies_equal(dut.apply_x1_plain)
             && copies_equal(dut.apply_x1_up) && copies_equal(dut.apply_x1_down) && copies_equal(dut.apply_x1_final)
             && copies_equal(dut.keep_x1)
             && copies_equal(dut.apply_x2_even) && copies_equal(dut.apply_x2_odd) && copies_equal(dut.apply_x2_plain)
             && copies_equal(dut.apply_x2_up) && copies_equal(dut.apply_x2_down) && copies_equal(dut.keep_x2);
        copy_checks = copy_checks + 19;
        if (equal)
            return;
        report_copies("apply_u_half", dut.apply_u_half);
        report_copies("apply_u_reduce", dut.apply_u_reduce);
        report_copies("keep_u", dut.keep_u);
        report_copies("apply_v_half", dut.apply_v_half);
        report_copies("apply_v_reduce", dut.apply_v_reduce);
        report_copies("keep_v", dut.keep_v);
        report_copies("apply_x1_even", dut.apply_x1_even);
        report_copies("apply_x1_odd", dut.apply_x1_odd);
        report_copies("apply_x1_plain", dut.apply_x1_plain);
        report_copies("apply_x1_up", dut.apply_x1_up);
        report_copies("apply_x1_down", dut.apply_x1_down);
        report_copies("apply_x1_final", dut.apply_x1_final);
        report_copies("keep_x1", dut.keep_x1);
        report_copies("apply_x2_even", dut.apply_x2_even);
        report_copies("apply_x2_odd", dut.apply_x2_odd);
        report_copies("apply_x2_plain", dut.apply_x2_plain);
        report_copies("apply_x2_up", dut.apply_x2_up);
        report_copies("apply_x2_down", dut.apply_x2_down);
        report_copies("keep_x2", dut.keep_x2);
    endtask

    // -------------------------------------------------------------------------
    // Cycle driving
    // -------------------------------------------------------------------------

    // Checks come at the falling edge, then the inputs move for the next
    // rising edge. enable stays high in reset, since the reset is taken
    // through the gated clock.
    integer stall_percent = 0;
    integer enabled_edges = 0;
    integer stalled_edges = 0;

    task automatic tick(input bit reset_now, input bit start_now, input [383:0] operand_now,
                        output bit enabled_edge);
        integer stall_draw;

        @(negedge clk);
        cycle = cycle + 1;
        if (copies_armed)
            check_all_copies();
        stall_draw = random_below(100);
        rst = reset_now;
        start = start_now;
        operand = operand_now;
        enable = reset_now || stall_draw >= stall_percent;
        enabled_edge = enable;
        enabled_edges = enabled_edges + enable;
        stalled_edges = stalled_edges + !enable;
    endtask

    // -------------------------------------------------------------------------
    // One inversion
    // -------------------------------------------------------------------------

    integer operations_checked = 0;

    task automatic invert(input [383:0] value);
        reg [383:0] expected;
        bit         enabled_edge;
        integer     edges;
        string      label;

        label = $sformatf("operand %h", value);
        expected = reference_inverse(value);
        if (!is_inverse(value, expected))
            fail({label, ": bench fault, reference inverse is wrong"});

        // Start, held until an enabled edge takes it
        do
            tick(1'b0, 1'b1, value, enabled_edge);
        while (!enabled_edge);

        // Run to done with the operand moving
        edges = 0;
        while (1) begin
            tick(1'b0, 1'b0, random_word(), enabled_edge);
            if (done === 1'b1)
                break;
            edges = edges + enabled_edge;
            if (edges > RUN_EDGES) begin
                fail({label, ": no done within the step limit"});
                return;
            end
        end

        if (error !== 1'b0)
            fail($sformatf("%s: error %b", label, error));
        if (result !== expected)
            fail($sformatf("%s: result %h, expected %h", label, result, expected));
        operations_checked = operations_checked + 1;
    endtask

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------

    function automatic [383:0] random_operand(input integer index);
        reg [383:0] value;
        reg [383:0] word;
        integer     shift;

        word = random_word();
        shift = random_below(384);
        case (index % 4)
            0:       value = word % FIELD_P;
            1:       value = (word >> shift) % FIELD_P;
            2:       value = FIELD_P - 384'd1 - ((word >> shift) % (FIELD_P - 384'd1));
            default: value = (384'd1 << (shift % 377)) | 384'(word[7:0]);
        endcase
        if (value == 384'd0)
            value = 384'd1;
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL");
        $error("watchdog: bench still running after %0d ns", WATCHDOG_NS);
        $finish;
    end

    initial begin
        reg [383:0] corners [0:CORNER_COUNT-1];
        integer     seed;
        bit         enabled_edge;

        seed = 0;
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ (seed * 32'h9e37_79b9);
        if (rng_state == 32'd0)
            rng_state = 32'h1;

        corners[0] = 384'd1;
        corners[1] = 384'd2;
        corners[2] = 384'd3;
        corners[3] = FIELD_P - 384'd1;
        corners[4] = FIELD_P - 384'd2;
        corners[5] = (FIELD_P - 384'd1) >> 1;
        corners[6] = (FIELD_P + 384'd1) >> 1;
        corners[7] = 384'd1 << 192;
        corners[8] = 384'd1 << 376;
        corners[9] = MONT_ONE;
        corners[10] = MONT_R3_MOD_P;
        corners[11] = FIELD_P_HIGH;

        // Reset, with enable high
        repeat (4)
            tick(1'b1, 1'b0, '0, enabled_edge);
        tick(1'b0, 1'b0, '0, enabled_edge);
        copies_armed = 1'b1;

        // Corners without and with stalls
        for (int i = 0; i < CORNER_COUNT; i++)
            invert(corners[i]);
        stall_percent = 30;
        for (int i = 0; i < CORNER_COUNT; i++)
            invert(corners[i]);

        // Random operands, stall share changed every operation
        for (int i = 0; i < OPERATIONS - 2 * CORNER_COUNT; i++) begin
            stall_percent = 10 * (i % 4);
            invert(random_operand(i));
            repeat (random_below(3))
                tick(1'b0, 1'b0, random_word(), enabled_edge);
        end
        stall_percent = 0;
        repeat (4)
            tick(1'b0, 1'b0, '0, enabled_edge);

        $display("seed %0d, cycles %0d, operations %0d, enabled edges %0d, stalled edges %0d, copy checks %0d",
                 seed, cycle, operations_checked, enabled_edges, stalled_edges, copy_checks);
        if (operations_checked != OPERATIONS)
            fail($sformatf("%0d of %0d operations checked", operations_checked, OPERATIONS));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d mismatches, %0d reported", errors, errors < REPORT_LIMIT ? errors : REPORT_LIMIT);
            $display("BENCH FAIL");
            $error("%0d mismatches", errors);
        end
        $finish;
    end

endmodule
