// =============================================================================
// window_search_tb.sv : unit testbench of the window search functions
// =============================================================================

`timescale 1ns / 1ps

module window_search_tb;

    `include "window_search.vh"

    localparam integer RANDOM_MASKS = 2000;
    localparam integer REPORT_LIMIT = 20;
    localparam integer WATCHDOG_NS  = 100000;

    // -------------------------------------------------------------------------
    // Checking and random numbers
    // -------------------------------------------------------------------------

    integer    errors = 0;
    integer    masks_checked = 0;
    integer    searches_checked = 0;
    reg [31:0] rng_state = 32'h6d2b_79f5;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
            $display("MISMATCH: %s", message);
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

    // Draws one at a time, to fix the order of the calls
    function automatic [63:0] random_mask();
        reg [31:0] high;
        reg [31:0] low;
        high = random_bits();
        low = random_bits();
        return {high, low};
    endfunction

    // -------------------------------------------------------------------------
    // Reference searches
    // -------------------------------------------------------------------------

    function automatic [6:0] reference_below(input [63:0] mask, input [5:0] bound);
        reg [6:0] answer;
        answer = 7'd0;
        for (int i = 0; i < 64; i++)
            if (mask[i] && i < bound)
                answer = {1'b1, 6'(i)};
        return answer;
    endfunction

    function automatic [6:0] reference_above(input [63:0] mask, input [5:0] bound);
        reg [6:0] answer;
        answer = 7'd0;
        for (int i = 63; i >= 0; i--)
            if (mask[i] && i > bound)
                answer = {1'b1, 6'(i)};
        return answer;
    endfunction

    // -------------------------------------------------------------------------
    // One mask at every bound
    // -------------------------------------------------------------------------

    // Time moves on after each mask so that the watchdog can end a hung run
    task automatic check_mask(input [63:0] mask, input string kind);
        reg [6:0] below;
        reg [6:0] above;
        reg [6:0] expected_below;
        reg [6:0] expected_above;

        for (int bound = 0; bound < 64; bound++) begin
            below = highest_below(mask, 6'(bound));
            above = lowest_above(mask, 6'(bound));
            expected_below = reference_below(mask, 6'(bound));
            expected_above = reference_above(mask, 6'(bound));
            if (below !== expected_below)
                fail($sformatf("%s mask %h bound %0d: highest_below %b/%0d, expected %b/%0d",
                               kind, mask, bound, below[6], below[5:0], expected_below[6], expected_below[5:0]));
            if (above !== expected_above)
                fail($sformatf("%s mask %h bound %0d: lowest_above %b/%0d, expected %b/%0d",
                               kind, mask, bound, above[6], above[5:0], expected_above[6], expected_above[5:0]));
            searches_checked = searches_checked + 2;
        end
        masks_checked = masks_checked + 1;
        #1;
    endtask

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
        integer    seed;
        integer    entries;
        reg [63:0] mask;

        seed = 0;
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ (seed * 32'h9e37_79b9);
        if (rng_state == 32'd0)
            rng_state = 32'h1;

        // Empty and full
        check_mask(64'd0, "empty");
        check_mask({64{1'b1}}, "full");

        // Single entries, and runs up to and from each entry
        for (int i = 0; i < 64; i++) begin
            check_mask(64'd1 << i, "single");
            check_mask(~(64'd1 << i), "all but one");
            check_mask((64'd1 << i) - 64'd1, "run from 0");
            check_mask({64{1'b1}} << i, "run to 63");
        end

        // Every pair
        for (int i = 0; i < 64; i++)
            for (int j = i + 1; j < 64; j++)
                check_mask((64'd1 << i) | (64'd1 << j), "pair");

        // Random masks, sparse, even and dense
        for (int n = 0; n < RANDOM_MASKS; n++) begin
            case (n % 4)
                0: mask = random_mask() & random_mask() & random_mask() & random_mask();
                1: mask = random_mask() & random_mask();
                2: mask = random_mask();
                default: mask = random_mask() | random_mask() | random_mask();
            endcase
            check_mask(mask, "random");
        end

        // Two to four entries at random positions
        for (int n = 0; n < RANDOM_MASKS; n++) begin
            entries = 2 + random_below(3);
            mask = 64'd0;
            for (int k = 0; k < entries; k++)
                mask[random_below(64)] = 1'b1;
            check_mask(mask, "few");
        end

        $display("seed %0d, masks %0d, searches %0d", seed, masks_checked, searches_checked);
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
