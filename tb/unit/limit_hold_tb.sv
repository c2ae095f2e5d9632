// =============================================================================
// limit_hold_tb.sv : LIMIT write against a held last point beat
// =============================================================================

`timescale 1ns / 1ps

module limit_hold_tb;

    `include "engine_params.vh"

    localparam integer PRODUCT_LATENCY   = 384 / DIGIT_BITS + 8;

    // Cycle bounds (clk)
    localparam integer RELEASE_BOUND     = 200;
    localparam integer HOLD_BEFORE_WRITE = 16;
    localparam integer BEAT_TIMEOUT      = 20000;
    localparam integer BATCH_TIMEOUT     = 20000;
    localparam integer QUIET_CYCLES      = 4000;
    localparam integer FLUSH_TIMEOUT     = 40000;
    localparam integer WATCHDOG_NS       = 400000;

    // Bucket beats kept over the whole run
    localparam integer BEAT_STORE        = 2048;

    // A counter snapshot can be six ring cycles old, so a read that must
    // show an event is sent eight ring cycles after it.
    localparam integer SNAPSHOT_WAIT     = 8;
    localparam integer READ_TRIES        = 12;

    // Registers
    localparam [5:0]   LIMIT             = 6'h00;
    localparam [5:0]   FLUSH             = 6'h01;
    localparam [5:0]   STATUS            = 6'h02;
    localparam [5:0]   DIGITS            = 6'h03;
    localparam [5:0]   BATCHES_LO        = 6'h08;
    localparam [5:0]   DROPS_LO          = 6'h0E;
    localparam [1:0]   DONE              = 2'd0;

    localparam integer LOW_LIMIT         = 1;
    localparam integer HIGH_LIMIT        = 64;

    // Record kinds of the second bucket 1 record
    localparam integer VALID_POINT       = 0;
    localparam integer DROPPED_RECORD    = 1;
    localparam integer INFINITY_RECORD   = 2;

    // When the LIMIT write is sent
    localparam integer AT_BEAT_ZERO      = 0;
    localparam integer DURING_HOLD       = 1;

    // Sweep across the release, one clk cycle a step
    localparam integer RING_RATIO        = 4;
    localparam integer SWEEP_STEPS       = 24;
    localparam integer SWEEP_BEFORE      = 12;

    // -------------------------------------------------------------------------
    // Clocks and unit under test
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        pt_valid = 1'b0;
    logic [63:0] pt_data = 64'd0;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = 32'd0;
    wire         pt_ready;
    wire         bk_valid;
    wire  [63:0] bk_data;
    wire         ring_out_valid;
    wire  [31:0] ring_out_data;
    wire  [7:0]  scan_out;

    always #0.5 clk = ~clk;
    always #2.0 ring_clk = ~ring_clk;

    bucket_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .bk_valid       (bk_valid),
        .bk_ready       (1'b1),
        .bk_data        (bk_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Cycle count and bucket beats
    // -------------------------------------------------------------------------

    integer      cycle = 0;
    integer      received = 0;
    logic [63:0] received_beats [0:BEAT_STORE-1];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (bk_valid) begin
            if (received < BEAT_STORE)
                received_beats[received] <= bk_data;
            received <= received + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Failures
    // -------------------------------------------------------------------------

    integer errors = 0;
    string  case_name = "setup";

    task automatic fail(input string message);
        errors = errors + 1;
        $display("FAIL %s: %s", case_name, message);
    endtask

    // -------------------------------------------------------------------------
    // Ring access
    // -------------------------------------------------------------------------

    // The node has one register stage, so the response to a request driven
    // before a rising edge is on ring_out at the following falling edge.
    task automatic ring_access(input logic write, input [5:0] address, input [15:0] value,
                               output logic [1:0] status, output logic [15:0] data);
        integer late;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 6'd0, write, 2'b00, address, value};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 32'd0;

        late = 0;
        while (!(ring_out_valid === 1'b1 && ring_out_data[31]) && late < 4) begin
            @(negedge ring_clk);
            late = late + 1;
        end
        if (!(ring_out_valid === 1'b1 && ring_out_data[31])) begin
            fail($sformatf("no response to %s of 0x%02h", write ? "write" : "read", address));
            status = 2'd3;
            data = 16'd0;
        end else begin
            if (late != 0)
                fail($sformatf("response to 0x%02h came %0d ring cycles late", address, late));
            if (ring_out_data[30:24] !== {6'd0, write} || ring_out_data[21:16] !== address)
                fail($sformatf("response word %08h does not match its request", ring_out_data));
            status = ring_out_data[23:22];
            data = ring_out_data[15:0];
        end
    endtask

    task automatic ring_write(input [5:0] address, input [15:0] value);
        logic [1:0]  status;
        logic [15:0] data;
        ring_access(1'b1, address, value, status, data);
        if (status !== DONE || data !== value)
            fail($sformatf("write of %0d to 0x%02h answered status %0d data %0d", value, address, status, data));
    endtask

    task automatic ring_read(input [5:0] address, output integer value);
        logic [1:0]  status;
        logic [15:0] data;
        ring_access(1'b0, address, 16'd0, status, data);
        if (status !== DONE)
            fail($sformatf("read of 0x%02h answered status %0d", address, status));
        value = {16'd0, data};
    endtask

    // Snapshots lag, so a register is read again until it shows the value
    task automatic read_until(input [5:0] address, input integer expected, input integer tries,
                              output integer value);
        integer attempt;
        attempt = 0;
        ring_read(address, value);
        while (value != expected && attempt < tries) begin
            ring_read(address, value);
            attempt = attempt + 1;
        end
    endtask

    task automatic wait_status_clear(input integer bit_index, input integer timeout, output integer waited);
        integer value;
        integer start;
        start = cycle;
        ring_read(STATUS, value);
        while (value[bit_index] && cycle - start < timeout)
            ring_read(STATUS, value);
        waited = cycle - start;
        if (value[bit_index])
            fail($sformatf("STATUS bit %0d still set after %0d cycles", bit_index, waited));
    endtask

    // -------------------------------------------------------------------------
    // Point records
    // -------------------------------------------------------------------------

    integer beat_zero_cycle;
    integer last_beat_cycle;
    integer held_cycles;
    logic   beat_zero_taken = 1'b0;
    logic   last_beat_waiting = 1'b0;
    logic   record_ended = 1'b0;
    logic   record_lost = 1'b0;

    function automatic [383:0] point_x(input integer bucket, input integer round);
        point_x = FIELD_P - 384'd1 - 384'(bucket) - 384'(8 * round);
    endfunction

    function automatic [383:0] point_y(input integer bucket, input integer round);
        point_y = MONT_ONE + 384'(3 * bucket) + 384'(40 * round);
    endfunction

    // pt_ready is stable between rising edges, so it is sampled at the
    // falling edge ahead of the edge that takes the beat.
    task automatic send_record(input [6:0] bucket, input logic infinity, input [383:0] x, input [383:0] y);
        integer      beat;
        integer      waited;
        logic [63:0] word;
        beat_zero_taken = 1'b0;
        last_beat_waiting = 1'b0;
        record_ended = 1'b0;
        record_lost = 1'b0;
        held_cycles = 0;

        for (beat = 0; beat < 13 && !record_lost; beat = beat + 1) begin
            if (beat == 0)
                word = {56'd0, infinity, bucket};
            else if (beat < 7)
                word = x[64 * (beat - 1) +: 64];
            else
                word = y[64 * (beat - 7) +: 64];

            @(negedge clk);
            pt_valid = 1'b1;
            pt_data = word;
            waited = 0;
            while (!pt_ready && waited < BEAT_TIMEOUT) begin
                @(negedge clk);
                waited = waited + 1;
                if (beat == 12 && waited == HOLD_BEFORE_WRITE)
                    last_beat_waiting = 1'b1;
            end
            if (!pt_ready) begin
                fail($sformatf("beat %0d into bucket %0d not taken in %0d cycles", beat, bucket, BEAT_TIMEOUT));
                record_lost = 1'b1;
            end else begin
                @(posedge clk);
                if (beat == 0) begin
                    beat_zero_cycle = cycle;
                    beat_zero_taken = 1'b1;
                end
                if (beat == 12) begin
                    held_cycles = waited;
                    last_beat_cycle = cycle;
                end
            end
        end

        @(negedge clk);
        pt_valid = 1'b0;
        record_ended = 1'b1;
    endtask

    task automatic send_point(input integer bucket, input integer round);
        send_record(bucket[6:0], 1'b0, point_x(bucket, round), point_y(bucket, round));
    endtask

    // Bucket 1 record sent beside the ring commands
    logic   record_start = 1'b0;
    integer record_kind = 0;

    initial forever begin
        wait (record_start);
        record_start = 1'b0;
        case (record_kind)
            VALID_POINT:    send_point(1, 1);
            DROPPED_RECORD: send_record(7'd1, 1'b0, FIELD_P, point_y(1, 1));
            default:        send_record(7'd1, 1'b1, point_x(1, 1), point_y(1, 1));
        endcase
    end

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic reset_both();
        integer waited;
        @(negedge ring_clk);
        pt_valid = 1'b0;
        ring_in_valid = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8)
            @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (6)
            @(negedge ring_clk);
        wait_status_clear(0, 400, waited);
    endtask

    // -------------------------------------------------------------------------
    // Setup and flush shared by the cases
    // -------------------------------------------------------------------------

    task automatic prepare_low_limit(output integer first_beat);
        integer value;

        reset_both();
        first_beat = received;

        // Stored sums in buckets 0 to 2
        send_point(0, 0);
        send_point(1, 0);
        send_point(2, 0);

        // Limit 1, seen back in a snapshot
        ring_write(LIMIT, 16'(LOW_LIMIT));
        read_until(LIMIT, LOW_LIMIT, READ_TRIES, value);
        if (value != LOW_LIMIT)
            fail($sformatf("LIMIT reads %0d after the write of %0d", value, LOW_LIMIT));
    endtask

    task automatic flush_and_check(input integer first_beat, input integer expected_drops,
                                   output integer batches_after_flush, output integer drops);
        integer waited;
        integer record;

        // Flush with every bucket beat taken
        ring_write(FLUSH, 16'd1);
        wait_status_clear(1, FLUSH_TIMEOUT, waited);
        repeat (SNAPSHOT_WAIT)
            @(negedge ring_clk);
        ring_read(BATCHES_LO, batches_after_flush);
        if (batches_after_flush != 2)
            fail($sformatf("BATCHES reads %0d after FLUSH, expected 2", batches_after_flush));

        ring_read(DROPS_LO, drops);
        if (drops != expected_drops)
            fail($sformatf("DROPS reads %0d", drops));

        // Buckets 0 to 2 stream as sums
        if (received - first_beat != 36) begin
            fail($sformatf("%0d bucket beats after FLUSH, expected 36", received - first_beat));
        end else if (received > BEAT_STORE) begin
            fail($sformatf("bucket beat %0d is beyond the store of %0d", received, BEAT_STORE));
        end else begin
            for (record = 0; record < 3; record = record + 1) begin
                if (received_beats[first_beat + 12 * record + 5][63:57] != 7'(record)
                        || received_beats[first_beat + 12 * record + 11][63:57] != 7'd0)
                    fail($sformatf("bucket record %0d has index %0d kind %0d", record,
                                   received_beats[first_beat + 12 * record + 5][63:57],
                                   received_beats[first_beat + 12 * record + 11][63:57]));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // One case
    // -------------------------------------------------------------------------

    task automatic run_case(input integer kind, input integer timing, input string name);
        integer      first_beat;
        integer      value;
        integer      limit_read;
        integer      limit_done_cycle;
        integer      answer_delay;
        integer      release_cycles;
        integer      hold;
        integer      batches_after_beat;
        integer      batches_before_flush;
        integer      batches_after_flush;
        integer      drops;
        integer      start;

        case_name = name;
        prepare_low_limit(first_beat);

        // Pair in bucket 0 closes a batch of one
        send_point(0, 1);

        // Bucket 1 record against the LIMIT write
        limit_done_cycle = 0;
        limit_read = -1;
        batches_after_beat = -1;
        beat_zero_taken = 1'b0;
        last_beat_waiting = 1'b0;
        record_ended = 1'b0;
        record_kind = kind;
        record_start = 1'b1;

        // A write sent at beat 0 reaches the compute logic a few cycles
        // before beat 12 is offered. The held beat itself is therefore
        // tested by a second timing, after the hold has lasted a while.
        if (timing == AT_BEAT_ZERO) begin
            wait (beat_zero_taken);
        end else begin
            wait (last_beat_waiting || record_ended);
            if (!last_beat_waiting)
                fail("last beat was not held at limit 1");
        end
        ring_write(LIMIT, 16'(HIGH_LIMIT));
        limit_done_cycle = cycle;
        answer_delay = limit_done_cycle - beat_zero_cycle;

        read_until(LIMIT, HIGH_LIMIT, READ_TRIES, limit_read);

        // A read issued this long after the last beat shows a count no
        // older than that beat.
        wait (record_ended);
        repeat (SNAPSHOT_WAIT)
            @(negedge ring_clk);
        ring_read(BATCHES_LO, batches_after_beat);

        if (limit_read != HIGH_LIMIT)
            fail($sformatf("LIMIT reads %0d after its write of %0d", limit_read, HIGH_LIMIT));
        hold = held_cycles;
        if (record_lost) begin
            release_cycles = -1;
        end else begin
            release_cycles = last_beat_cycle - limit_done_cycle;
            if (release_cycles > RELEASE_BOUND)
                fail($sformatf("last beat taken %0d cycles after the LIMIT response, bound %0d",
                               release_cycles, RELEASE_BOUND));
        end
        if (batches_after_beat != 0)
            fail($sformatf("BATCHES reads %0d just after the last beat, so the computing batch had completed",
                           batches_after_beat));

        // Next entry: a pair of another bucket, or bucket 1 again
        if (kind == VALID_POINT)
            send_point(2, 1);
        else
            send_point(1, 2);

        // First batch completes
        start = cycle;
        ring_read(BATCHES_LO, value);
        while (value == 0 && cycle - start < BATCH_TIMEOUT)
            ring_read(BATCHES_LO, value);
        if (value != 1)
            fail($sformatf("BATCHES reads %0d after %0d cycles, expected 1", value, cycle - start));

        // Open batch stays open at limit 64
        batches_before_flush = value;
        start = cycle;
        while (cycle - start < QUIET_CYCLES) begin
            ring_read(BATCHES_LO, value);
            if (value > batches_before_flush)
                batches_before_flush = value;
        end
        if (batches_before_flush != 1)
            fail($sformatf("BATCHES reached %0d before FLUSH, expected 1", batches_before_flush));

        flush_and_check(first_beat, kind == DROPPED_RECORD ? 1 : 0, batches_after_flush, drops);

        $display("%s: LIMIT response %0d cycles after beat 0, last beat held %0d cycles and taken %0d cycles after the response (bound %0d), LIMIT read %0d, BATCHES %0d after the beat, %0d before FLUSH, %0d after, DROPS %0d",
                 name, answer_delay, hold, release_cycles, RELEASE_BOUND, limit_read,
                 batches_after_beat, batches_before_flush, batches_after_flush, drops);
    endtask

    // -------------------------------------------------------------------------
    // LIMIT write swept across the release of a held last beat
    // -------------------------------------------------------------------------

    // Calibration, in clk cycles from the edge that takes beat 0
    integer release_cycle = -1;
    integer answer_to_beat = -1;
    integer closing_cycles = -1;
    integer phase_residue = 0;

    integer sweep_high = 0;
    integer sweep_low = 0;

    // The bucket 0 pair starts phase clk cycles after a ring edge, and the
    // bucket 1 point follows at once. The LIMIT response can only fall on a
    // ring edge, so the phase moves the whole scenario under the ring clock
    // and lets the response land on any clk cycle after beat 0. Ring edges
    // meet falling edges of clk, so the count starts at the next rising edge
    // to keep the record's first beat clear of that race.
    task automatic release_run(input logic write, input integer phase, input integer target,
                               output integer answer, output integer taken,
                               output integer batches_before_flush, output integer batches_after_flush);
        integer first_beat;
        integer value;
        integer drops;
        integer start;
        integer quiet_end;

        prepare_low_limit(first_beat);

        @(negedge ring_clk);
        repeat (phase + 1)
            @(posedge clk);
        send_point(0, 1);

        beat_zero_taken = 1'b0;
        record_ended = 1'b0;
        record_kind = VALID_POINT;
        record_start = 1'b1;
        wait (beat_zero_taken);

        // LIMIT write timed by its response
        answer = -1;
        if (write) begin
            @(negedge ring_clk);
            while (cycle + 2 * RING_RATIO - beat_zero_cycle < target)
                @(negedge ring_clk);
            ring_write(LIMIT, 16'(HIGH_LIMIT));
            answer = cycle - beat_zero_cycle;
            if (answer != target)
                fail($sformatf("LIMIT response %0d cycles after beat 0, aimed at %0d", answer, target));
        end

        wait (record_ended);
        taken = record_lost ? -1 : last_beat_cycle - beat_zero_cycle;

        // First batch completes
        start = cycle;
        ring_read(BATCHES_LO, value);
        while (value == 0 && cycle - start < BATCH_TIMEOUT)
            ring_read(BATCHES_LO, value);
        if (value == 0)
            fail($sformatf("BATCHES still 0 after %0d cycles", cycle - start));

        // A batch of limit 1 closes on the point. The watch ends twice the
        // calibrated closing time after the release.
        batches_before_flush = value;
        if (closing_cycles < 0)
            quiet_end = cycle + BATCH_TIMEOUT;
        else
            quiet_end = beat_zero_cycle + release_cycle + 2 * closing_cycles;
        while (batches_before_flush < 2 && cycle < quiet_end) begin
            ring_read(BATCHES_LO, value);
            if (value > batches_before_flush)
                batches_before_flush = value;
        end
        if (closing_cycles < 0 && batches_before_flush >= 2)
            closing_cycles = cycle - last_beat_cycle;

        flush_and_check(first_beat, 0, batches_after_flush, drops);
    endtask

    // Phase that puts the response of a write on the target cycle
    function automatic integer phase_for(input integer target);
        phase_for = ((-target - phase_residue) % RING_RATIO + RING_RATIO) % RING_RATIO;
    endfunction

    task automatic calibrate_release();
        integer answer;
        integer taken;
        integer before_flush;
        integer after_flush;
        integer target;

        // Release without a LIMIT write
        case_name = "release calibration";
        release_run(1'b0, 0, 0, answer, taken, before_flush, after_flush);
        release_cycle = taken;
        phase_residue = beat_zero_cycle % RING_RATIO;
        if (taken < 0 || before_flush != 2 || closing_cycles < 0)
            fail($sformatf("last beat at %0d, BATCHES %0d before FLUSH, expected a held beat and a batch of limit 1",
                           taken, before_flush));
        $display("release calibration: last beat taken %0d cycles after beat 0, batch of limit 1 seen complete %0d cycles later",
                 release_cycle, closing_cycles);

        // Write well inside the hold
        case_name = "response calibration";
        target = release_cycle / 2;
        release_run(1'b1, phase_for(target), target, answer, taken, before_flush, after_flush);
        answer_to_beat = taken - answer;
        if (taken < 0 || taken >= release_cycle || before_flush != 1)
            fail($sformatf("last beat at %0d, BATCHES %0d before FLUSH, expected an early beat and a batch of limit 64",
                           taken, before_flush));
        $display("response calibration: LIMIT response %0d cycles after beat 0, last beat taken %0d cycles after the response",
                 answer, answer_to_beat);
    endtask

    // Responses run from SWEEP_BEFORE cycles ahead of the release, less the
    // response-to-beat delay, through SWEEP_STEPS consecutive cycles.
    task automatic sweep_step(input integer step);
        integer lead;
        integer target;
        integer answer;
        integer taken;
        integer before_flush;
        integer after_flush;
        integer expected_taken;
        integer expected_limit;
        integer formed_limit;
        logic   new_limit_first;
        string  outcome;

        lead = answer_to_beat + SWEEP_BEFORE;
        target = release_cycle - lead + step;
        case_name = $sformatf("sweep step %0d", step);
        release_run(1'b1, phase_for(target), target, answer, taken, before_flush, after_flush);

        // The new limit alone would free the beat answer_to_beat cycles after
        // its response. If that falls on the release cycle, the limit was in
        // force before pt_ready rose, so it still decides the beat there.
        // One cycle later it meets the wait and the beat goes at limit 1.
        new_limit_first = answer + answer_to_beat <= release_cycle;
        expected_taken = new_limit_first ? answer + answer_to_beat : release_cycle;
        expected_limit = new_limit_first ? HIGH_LIMIT : LOW_LIMIT;
        formed_limit = before_flush == 1 ? HIGH_LIMIT : (before_flush == 2 ? LOW_LIMIT : 0);

        if (taken == release_cycle)
            outcome = "at the release";
        else if (taken >= 0 && taken < release_cycle)
            outcome = "early";
        else
            outcome = "late";
        if (formed_limit == HIGH_LIMIT)
            sweep_high = sweep_high + 1;
        else if (formed_limit == LOW_LIMIT)
            sweep_low = sweep_low + 1;

        if (taken != expected_taken)
            fail($sformatf("last beat taken at %0d, expected at %0d", taken, expected_taken));
        if (formed_limit != expected_limit)
            fail($sformatf("last beat taken %s formed a batch of limit %0d, expected limit %0d (BATCHES %0d before FLUSH)",
                           outcome, formed_limit, expected_limit, before_flush));

        $display("sweep step %2d: response R-%0d+%0d = %0d, last beat at %0d (%s), BATCHES %0d before FLUSH, %0d after, limit %0d",
                 step, lead, step, answer, taken, outcome, before_flush, after_flush, formed_limit);
    endtask

    // Both outcomes must be reached
    task automatic sweep_summary();
        $display("LIMIT sweep: %0d last beats decided at limit %0d, %0d at limit %0d",
                 sweep_high, HIGH_LIMIT, sweep_low, LOW_LIMIT);
        case_name = "sweep";
        if (sweep_high == 0 || sweep_low == 0)
            fail("the LIMIT sweep did not reach both sides of the release");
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
        integer digits;
        integer step;

        reset_both();
        ring_read(DIGITS, digits);
        if (digits != DIGIT_BITS)
            fail($sformatf("DIGITS reads %0d, expected %0d", digits, DIGIT_BITS));
        $display("digit width %0d, product latency %0d cycles", digits, PRODUCT_LATENCY);

        run_case(VALID_POINT, AT_BEAT_ZERO, "valid point, write at beat 0");
        run_case(DROPPED_RECORD, AT_BEAT_ZERO, "dropped record, write at beat 0");
        run_case(INFINITY_RECORD, AT_BEAT_ZERO, "record at infinity, write at beat 0");
        run_case(VALID_POINT, DURING_HOLD, "valid point, write during hold");
        run_case(DROPPED_RECORD, DURING_HOLD, "dropped record, write during hold");
        run_case(INFINITY_RECORD, DURING_HOLD, "record at infinity, write during hold");

        calibrate_release();
        for (step = 0; step < SWEEP_STEPS; step = step + 1)
            sweep_step(step);
        sweep_summary();

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", errors);
            $display("BENCH FAIL");
            $error("%0d failures", errors);
        end
        $finish;
    end

endmodule
