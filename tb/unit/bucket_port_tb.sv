// =============================================================================
// bucket_port_tb.sv : unit testbench of the east bucket port
// =============================================================================

`timescale 1ns / 1ps

module bucket_port_tb;

    localparam integer PHASE_CYCLES = 6000;
    localparam integer RESET_EVERY  = 1500;
    localparam integer HELD_LIMIT   = 2;
    localparam integer REPORT_LIMIT = 20;
    localparam integer WATCHDOG_NS  = 200000;

    // Inputs move 0.1 ns after the rising edge and everything is checked
    // 0.4 ns after it, ahead of the falling edge.
    localparam real    HALF_PERIOD  = 0.5;
    localparam real    DRIVE_DELAY  = 0.1;
    localparam real    CHECK_DELAY  = 0.3;

    // bk_ready patterns
    localparam integer READY_RANDOM = 0;
    localparam integer READY_ALWAYS = 1;
    localparam integer READY_STALLS = 2;
    localparam integer READY_RARE   = 3;

    // -------------------------------------------------------------------------
    // Clock and unit under test
    // -------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         beat_toggle = 1'b0;
    reg  [63:0] beat_data = '0;
    reg         bk_ready = 1'b0;
    wire [1:0]  occupancy;
    wire        empty;
    wire        bk_valid;
    wire [63:0] bk_data;

    always #(HALF_PERIOD) clk = ~clk;

    bucket_port dut (
        .clk         (clk),
        .rst         (rst),
        .beat_toggle (beat_toggle),
        .beat_data   (beat_data),
        .occupancy   (occupancy),
        .empty       (empty),
        .bk_valid    (bk_valid),
        .bk_ready    (bk_ready),
        .bk_data     (bk_data)
    );

    // -------------------------------------------------------------------------
    // Checking and random numbers
    // -------------------------------------------------------------------------

    integer    errors = 0;
    longint    cycle = 0;
    reg [31:0] rng_state = 32'h0c8e_5d13;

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

    // -------------------------------------------------------------------------
    // Buffer model
    // -------------------------------------------------------------------------

    // Each beat carries its number in the upper half, so a lost, repeated or
    // reordered beat shows as a wrong word at the port.
    reg [63:0] held [$];
    reg [31:0] beat_number = 32'd0;
    bit        toggle_before = 1'b0;
    bit        stalled_before = 1'b0;
    reg [63:0] data_before;

    integer    delivered = 0;
    integer    transferred = 0;
    integer    peak_occupancy = 0;
    integer    stall_cycles = 0;

    task automatic check_cycle();
        bit     delivery;
        bit     transfer;
        integer expected_occupancy;

        cycle = cycle + 1;
        delivery = (beat_toggle != toggle_before);

        if (rst) begin
            if (bk_valid !== 1'b0)
                fail($sformatf("bk_valid %b in reset", bk_valid));
        end else begin
            expected_occupancy = held.size() + delivery;
            if (bk_valid !== (held.size() != 0))
                fail($sformatf("bk_valid %b with %0d beats held", bk_valid, held.size()));
            else if (bk_valid && bk_data !== held[0])
                fail($sformatf("bk_data %h, expected %h", bk_data, held[0]));
            if (occupancy !== 2'(expected_occupancy))
                fail($sformatf("occupancy %0d, expected %0d (%0d held, delivery %b)",
                               occupancy, expected_occupancy, held.size(), delivery));
            if (empty !== (expected_occupancy == 0))
                fail($sformatf("empty %b with occupancy %0d", empty, expected_occupancy));
            if (expected_occupancy > peak_occupancy)
                peak_occupancy = expected_occupancy;
        end

        // A beat that waits keeps bk_valid and bk_data
        if (stalled_before && !rst && (bk_valid !== 1'b1 || bk_data !== data_before))
            fail($sformatf("waiting beat %h changed to bk_valid %b bk_data %h", data_before, bk_valid, bk_data));

        // Edge
        transfer = !rst && (bk_valid === 1'b1) && (bk_ready === 1'b1);
        stalled_before = !rst && (bk_valid === 1'b1) && (bk_ready !== 1'b1);
        stall_cycles = stall_cycles + stalled_before;
        data_before = bk_data;
        if (rst) begin
            held.delete();
            toggle_before = 1'b0;
        end else begin
            if (transfer) begin
                void'(held.pop_front());
                transferred = transferred + 1;
            end
            if (delivery) begin
                held.push_back(beat_data);
                delivered = delivered + 1;
            end
            toggle_before = beat_toggle;
        end
        if (held.size() > HELD_LIMIT)
            fail($sformatf("bench fault: %0d beats held", held.size()));
    endtask

    // -------------------------------------------------------------------------
    // Cycle driving
    // -------------------------------------------------------------------------

    // The producer toggles only when the beats held after this cycle's
    // transfer leave room, which it knows from bk_ready in the same cycle.
    // Its toggle is cleared with the port in reset.
    integer ready_pattern = READY_RANDOM;
    integer ready_percent = 50;
    integer delivery_percent = 50;
    integer stall_left = 0;
    integer burst_left = 0;

    task automatic tick(input bit reset_now);
        integer    ready_draw;
        integer    delivery_draw;
        integer    length_draw;
        integer    held_after;
        reg [31:0] high_half;
        reg [31:0] low_half;

        @(posedge clk);
        #(DRIVE_DELAY);
        ready_draw = random_below(100);
        delivery_draw = random_below(100);
        length_draw = random_below(100);
        high_half = random_bits();
        low_half = random_bits();

        // bk_ready
        case (ready_pattern)
            READY_ALWAYS: bk_ready = 1'b1;
            READY_STALLS: begin
                if (stall_left == 0 && burst_left == 0) begin
                    stall_left = 20 + length_draw;
                    burst_left = 1 + length_draw % 16;
                end
                if (stall_left > 0) begin
                    bk_ready = 1'b0;
                    stall_left = stall_left - 1;
                end else begin
                    bk_ready = 1'b1;
                    burst_left = burst_left - 1;
                end
            end
            READY_RARE:   bk_ready = (ready_draw < 10);
            default:      bk_ready = (ready_draw < ready_percent);
        endcase

        // Delivery
        rst = reset_now;
        beat_data = {high_half, low_half};
        if (reset_now) begin
            beat_toggle = 1'b0;
        end else begin
            held_after = held.size() - ((held.size() != 0 && bk_ready) ? 1 : 0) + 1;
            if (held_after <= HELD_LIMIT && delivery_draw < delivery_percent) begin
                beat_toggle = !beat_toggle;
                beat_data = {beat_number, low_half};
                beat_number = beat_number + 32'd1;
            end
        end

        #(CHECK_DELAY);
        check_cycle();
    endtask

    task automatic run_phase(input integer pattern, input integer ready_share, input integer delivery_share,
                             input integer cycles);
        ready_pattern = pattern;
        ready_percent = ready_share;
        delivery_percent = delivery_share;
        for (int i = 1; i <= cycles; i++)
            tick(i % RESET_EVERY == 0);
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
        integer drain;

        seed = 0;
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ (seed * 32'h9e37_79b9);
        if (rng_state == 32'd0)
            rng_state = 32'h1;

        // Reset, with bk_ready moving
        repeat (4)
            tick(1'b1);

        // Delivery rates against each bk_ready pattern
        for (int rate = 0; rate < 3; rate++) begin
            run_phase(READY_RANDOM, 50, 20 + 40 * rate, PHASE_CYCLES);
            run_phase(READY_ALWAYS, 100, 20 + 40 * rate, PHASE_CYCLES);
            run_phase(READY_STALLS, 0, 20 + 40 * rate, PHASE_CYCLES);
            run_phase(READY_RARE, 10, 20 + 40 * rate, PHASE_CYCLES);
        end
        run_phase(READY_RANDOM, 90, 100, PHASE_CYCLES);
        run_phase(READY_RANDOM, 10, 100, PHASE_CYCLES);

        // Drain
        delivery_percent = 0;
        ready_pattern = READY_ALWAYS;
        drain = 0;
        while (held.size() != 0 && drain < 8) begin
            tick(1'b0);
            drain = drain + 1;
        end
        tick(1'b0);
        if (held.size() != 0 || bk_valid !== 1'b0 || empty !== 1'b1)
            fail($sformatf("port not drained: %0d held, bk_valid %b, empty %b", held.size(), bk_valid, empty));

        $display("seed %0d, cycles %0d, beats delivered %0d, transferred %0d, stalled cycles %0d, peak occupancy %0d",
                 seed, cycle, delivered, transferred, stall_cycles, peak_occupancy);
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
