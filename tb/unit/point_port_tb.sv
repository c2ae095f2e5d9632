// =============================================================================
// point_port_tb.sv : unit testbench of the west point port
// =============================================================================

`timescale 1ns / 1ps

module point_port_tb;

    `include "engine_params.vh"

    localparam integer RECORDS_PER_PHASE = 600;
    localparam integer RESET_PER_MILLE   = 4;
    localparam integer CONTROL_PER_MILLE = 8;
    localparam integer REPORT_LIMIT      = 20;
    localparam integer WATCHDOG_NS       = 1000000;

    // Inputs move 0.1 ns after the rising edge and everything is checked
    // 0.4 ns after it, ahead of the falling edge.
    localparam real    HALF_PERIOD       = 0.5;
    localparam real    DRIVE_DELAY       = 0.1;
    localparam real    CHECK_DELAY       = 0.3;

    localparam integer RECORD_BEATS      = 13;

    // -------------------------------------------------------------------------
    // Clock and unit under test
    // -------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          pt_valid = 1'b0;
    reg  [63:0]  pt_data = '0;
    reg          fill_block = 1'b0;
    reg          close_hold = 1'b0;
    reg          flush_pending = 1'b0;
    wire         pt_ready;
    wire         fill_write;
    wire [2:0]   fill_mask;
    wire         fill_field;
    wire [127:0] fill_data;
    wire         record_done;
    wire         record_dropped;
    wire [6:0]   record_bucket;
    wire         mid_record;
    wire [31:0]  drop_count;

    always #(HALF_PERIOD) clk = ~clk;

    point_port dut (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (1'b0),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .fill_block     (fill_block),
        .close_hold     (close_hold),
        .flush_pending  (flush_pending),
        .fill_write     (fill_write),
        .fill_mask      (fill_mask),
        .fill_field     (fill_field),
        .fill_data      (fill_data),
        .record_done    (record_done),
        .record_dropped (record_dropped),
        .record_bucket  (record_bucket),
        .mid_record     (mid_record),
        .drop_count     (drop_count)
    );

    // -------------------------------------------------------------------------
    // Checking and random numbers
    // -------------------------------------------------------------------------

    integer    errors = 0;
    longint    cycle = 0;
    reg [31:0] rng_state = 32'h51c3_e8a7;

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

    // Draws one at a time, to fix the order of the calls
    function automatic [63:0] random_beat();
        reg [31:0] high;
        reg [31:0] low;
        high = random_bits();
        low = random_bits();
        return {high, low};
    endfunction

    function automatic [383:0] random_field_word();
        reg [383:0] word;
        for (int i = 0; i < 12; i++)
            word[32*i +: 32] = random_bits();
        return word;
    endfunction

    // -------------------------------------------------------------------------
    // Coordinates in and out of range
    // -------------------------------------------------------------------------

    // Several kinds match p in the upper words, since the range check
    // compares one word a beat with a carry from the word below. Every draw
    // is made ahead of the case, so that both simulators take the same
    // numbers.
    function automatic [383:0] random_coordinate();
        reg [383:0] value;
        reg [383:0] field_word;
        reg [63:0]  beat;
        integer     kind;
        integer     word;
        integer     offset;

        kind = random_below(10);
        word = random_below(6);
        offset = random_below(4);
        field_word = random_field_word();
        beat = random_beat();

        case (kind)
            0, 1, 2: value = field_word % FIELD_P;
            3:       value = FIELD_P - 384'd1 - 384'(offset);
            4:       value = FIELD_P + 384'(offset);
            5:       value = field_word;
            6: begin
                value = field_word;
                for (int i = word + 1; i < 6; i++)
                    value[64*i +: 64] = FIELD_P[64*i +: 64];
                value[64*word +: 64] = FIELD_P[64*word +: 64] + 64'(offset % 3) - 64'd1;
            end
            7: begin
                value = FIELD_P;
                value[64*word +: 64] = beat;
            end
            8:       value = {384{1'b1}};
            default: value = 384'(offset);
        endcase
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Source
    // -------------------------------------------------------------------------

    reg [63:0] source_beats [0:RECORD_BEATS-1];
    integer    source_index = 0;
    integer    gap_percent = 0;
    integer    records_sent = 0;

    task automatic new_record();
        reg [383:0] x;
        reg [383:0] y;

        x = random_coordinate();
        y = random_coordinate();
        source_beats[0] = random_beat();
        source_beats[0][7] = (random_below(8) == 0);
        for (int i = 0; i < 6; i++) begin
            source_beats[1 + i] = x[64*i +: 64];
            source_beats[7 + i] = y[64*i +: 64];
        end
        source_index = 0;
    endtask

    // -------------------------------------------------------------------------
    // Expected outputs
    // -------------------------------------------------------------------------

    reg [63:0]  taken_beats [0:RECORD_BEATS-1];
    integer     position = 0;
    bit         expect_write = 1'b0;
    reg [127:0] expected_data;
    reg [2:0]   expected_mask;
    bit         expected_field;
    bit         expect_done = 1'b0;
    reg [6:0]   expected_bucket;
    bit         expected_dropped;
    bit         expect_count = 1'b0;
    reg [31:0]  expected_drops = 32'd0;
    integer     ready_low_cycles = 0;
    bit         reset_before = 1'b1;
    bit         block_before = 1'b0;
    bit         control_before = 1'b0;

    integer     transfers = 0;
    integer     writes_checked = 0;
    integer     records_done = 0;
    integer     records_dropped = 0;
    integer     records_counted = 0;
    integer     resets = 0;
    integer     blocked_cycles = 0;

    function automatic [383:0] taken_word(input integer first);
        reg [383:0] value;
        for (int i = 0; i < 6; i++)
            value[64*i +: 64] = taken_beats[first + i];
        return value;
    endfunction

    // Compares this cycle's outputs, then works out those of the next
    // cycle from the beat that the coming edge takes, if any.
    task automatic check_cycle(output bit transfer);
        reg [383:0] x;
        reg [383:0] y;
        bit         out_of_range;

        cycle = cycle + 1;

        // Bank write
        if (fill_write !== expect_write)
            fail($sformatf("fill_write %b, expected %b", fill_write, expect_write));
        else if (expect_write) begin
            writes_checked = writes_checked + 1;
            if (fill_data !== expected_data)
                fail($sformatf("fill_data %h, expected %h", fill_data, expected_data));
            if (fill_mask !== expected_mask)
                fail($sformatf("fill_mask %b, expected %b", fill_mask, expected_mask));
            if (fill_field !== expected_field)
                fail($sformatf("fill_field %b, expected %b", fill_field, expected_field));
        end

        // Record end
        if (record_done !== expect_done)
            fail($sformatf("record_done %b, expected %b", record_done, expect_done));
        else if (expect_done) begin
            if (record_bucket !== expected_bucket)
                fail($sformatf("record_bucket %0d, expected %0d", record_bucket, expected_bucket));
            if (record_dropped !== expected_dropped)
                fail($sformatf("record_dropped %b, expected %b", record_dropped, expected_dropped));
        end
        if (!reset_before && drop_count !== expected_drops)
            fail($sformatf("drop_count %0d, expected %0d", drop_count, expected_drops));

        // Ready
        if (rst && pt_ready !== 1'b0)
            fail($sformatf("pt_ready %b in reset", pt_ready));
        if (ready_low_cycles > 0 && pt_ready !== 1'b0)
            fail($sformatf("pt_ready %b in cycle %0d after the last beat", pt_ready, 3 - ready_low_cycles));
        if (fill_block && block_before) begin
            blocked_cycles = blocked_cycles + 1;
            if (pt_ready !== 1'b0)
                fail($sformatf("pt_ready %b with fill_block held", pt_ready));
        end
        if (!rst && !reset_before && !control_before && ready_low_cycles == 0 && pt_ready !== 1'b1)
            fail($sformatf("pt_ready %b with no reset, hold or last beat", pt_ready));

        // Next cycle
        transfer = (pt_valid === 1'b1) && (pt_ready === 1'b1);
        if (expect_count)
            expected_drops = expected_drops + 32'd1;
        expect_write = 1'b0;
        expect_done = 1'b0;
        expect_count = 1'b0;
        if (ready_low_cycles > 0)
            ready_low_cycles = ready_low_cycles - 1;

        if (rst) begin
            position = 0;
            expected_drops = 32'd0;
        end else if (transfer) begin
            transfers = transfers + 1;
            taken_beats[position] = pt_data;
            if (position >= 2 && position % 2 == 0) begin
                expect_write = 1'b1;
                expected_data = {taken_beats[position], taken_beats[position - 1]};
                expected_mask = 3'b001 << ((position / 2 - 1) % 3);
                expected_field = (position >= 8);
            end
            if (position == RECORD_BEATS - 1) begin
                x = taken_word(1);
                y = taken_word(7);
                out_of_range = (x >= FIELD_P) || (y >= FIELD_P);
                expect_done = 1'b1;
                expected_bucket = taken_beats[0][6:0];
                expected_dropped = out_of_range || taken_beats[0][7];
                expect_count = out_of_range && !taken_beats[0][7];
                ready_low_cycles = 2;
                records_done = records_done + 1;
                records_dropped = records_dropped + expected_dropped;
                records_counted = records_counted + expect_count;
                position = 0;
            end else begin
                position = position + 1;
            end
        end

        resets = resets + (rst && !reset_before);
        reset_before = rst;
        block_before = fill_block;
        control_before = fill_block || close_hold || flush_pending;
    endtask

    // -------------------------------------------------------------------------
    // Cycle driving
    // -------------------------------------------------------------------------

    // The source holds a beat until it is taken. A reset is raised only
    // after a cycle without pt_valid. No beat is then taken at the edge into
    // the reset, which would give a bank write or record end with rst high.
    bit     taken_last = 1'b0;
    bit     valid_last = 1'b0;
    integer reset_cycles = 0;
    integer block_cycles = 0;
    integer hold_cycles = 0;
    integer flush_cycles = 0;
    bit     controls_on = 1'b0;

    task automatic tick(input bit reset_wanted);
        bit     transfer;
        integer block_draw;
        integer hold_draw;
        integer flush_draw;

        @(posedge clk);
        #(DRIVE_DELAY);

        if (reset_cycles == 0 && reset_wanted && !valid_last)
            reset_cycles = 1 + random_below(3);
        if (taken_last) begin
            source_index = source_index + 1;
            if (source_index == RECORD_BEATS) begin
                records_sent = records_sent + 1;
                new_record();
            end
        end

        if (reset_cycles > 0) begin
            rst = 1'b1;
            reset_cycles = reset_cycles - 1;
            pt_valid = (random_below(2) != 0);
            pt_data = random_beat();
            if (source_index != 0)
                new_record();
        end else begin
            rst = 1'b0;
            if (!(valid_last && !taken_last))
                pt_valid = (random_below(100) >= gap_percent);
            pt_data = random_beat();
            if (pt_valid)
                pt_data = source_beats[source_index];
        end

        // Short pulses of the hold inputs, each on its own. Every draw is
        // made in every cycle, so that both simulators take the same numbers.
        block_draw = random_below(1000);
        hold_draw = random_below(1000);
        flush_draw = random_below(1000);
        if (controls_on && block_cycles == 0 && block_draw < CONTROL_PER_MILLE)
            block_cycles = 1 + block_draw % 6;
        if (controls_on && hold_cycles == 0 && hold_draw < CONTROL_PER_MILLE)
            hold_cycles = 1 + hold_draw;
        if (controls_on && flush_cycles == 0 && flush_draw < CONTROL_PER_MILLE)
            flush_cycles = 1 + flush_draw;
        fill_block = (block_cycles > 0);
        close_hold = (hold_cycles > 0);
        flush_pending = (flush_cycles > 0);
        block_cycles = block_cycles - fill_block;
        hold_cycles = hold_cycles - close_hold;
        flush_cycles = flush_cycles - flush_pending;

        #(CHECK_DELAY);
        check_cycle(transfer);
        valid_last = pt_valid;
        taken_last = transfer;
    endtask

    task automatic run_records(input integer count, input integer gaps, input bit resets, input bit controls);
        integer target;
        integer reset_draw;

        gap_percent = gaps;
        controls_on = controls;
        target = records_sent + count;
        while (records_sent < target) begin
            reset_draw = random_below(1000);
            tick(resets && reset_draw < RESET_PER_MILLE);
        end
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
        integer seed;

        seed = 0;
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ (seed * 32'h9e37_79b9);
        if (rng_state == 32'd0)
            rng_state = 32'h1;
        new_record();

        // Reset, with pt_valid and data moving
        reset_cycles = 4;
        repeat (4)
            tick(1'b0);

        // Back to back, then gaps of rising share
        run_records(RECORDS_PER_PHASE, 0, 1'b0, 1'b0);
        run_records(RECORDS_PER_PHASE, 30, 1'b0, 1'b0);
        run_records(RECORDS_PER_PHASE, 70, 1'b0, 1'b0);

        // Hold inputs and resets in mid-record
        run_records(RECORDS_PER_PHASE, 20, 1'b0, 1'b1);
        run_records(RECORDS_PER_PHASE, 40, 1'b1, 1'b0);
        run_records(RECORDS_PER_PHASE / 2, 10, 1'b1, 1'b1);

        // Idle tail
        gap_percent = 100;
        repeat (8)
            tick(1'b0);

        $display("seed %0d, cycles %0d, beats %0d, writes %0d, records %0d, dropped %0d, counted %0d",
                 seed, cycle, transfers, writes_checked, records_done, records_dropped, records_counted);
        $display("resets %0d, cycles with fill_block held %0d", resets, blocked_cycles);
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
