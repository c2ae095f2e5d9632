// =============================================================================
// batch_sequencer.v : batch schedule, unit control and global stall
// =============================================================================

module batch_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    // Global stall, held as its inverse so that it drives the gates directly
    output wire         compute_enable,

    // Collision filter
    input  wire         go_batch,
    input  wire         go_flush,
    input  wire [6:0]   compute_entries,
    output wire [5:0]   lookup_entry,
    input  wire [6:0]   lookup_bucket,
    input  wire         lookup_deferred,
    output wire [6:0]   stored_bucket,
    input  wire         stored_flag,
    output reg          flag_set,
    output reg          flag_clear,
    output reg  [6:0]   flag_bucket,
    output wire         busy,
    input  wire         job_conflict_next,

    // Units
    input  wire [1:0]   mul_busy,
    input  wire         inverter_busy,
    input  wire [383:0] addsub_result,
    output reg  [1:0]   mul_start,
    output reg          inverter_start,
    output reg          addsub_valid,

    // Operand selects, one-hot
    output reg  [1:0]   stage_load,
    output reg  [2:0]   stage0_select,
    output reg  [2:0]   stage1_select,
    output reg  [4:0]   mul0_b_select,
    output reg  [3:0]   mul1_b_select,
    output reg          lane_select,
    output reg  [3:0]   addsub_a_select,
    output reg  [2:0]   addsub_b_select,
    output reg  [2:0]   write_select,

    // Memory requests
    output reg          bank_request,
    output reg          bank_write,
    output reg  [7:0]   bank_address,
    output reg          bucket_request,
    output reg          bucket_write,
    output reg  [7:0]   bucket_address,

    // Output beats
    input  wire [383:0] bank_capture,
    input  wire [383:0] bucket_capture,
    input  wire [1:0]   port_occupancy,
    output wire         beat_toggle,
    output wire [63:0]  beat_data,

    // Counters
    output wire [31:0]  batch_count,
    output wire [31:0]  exception_count
);

    `include "engine_params.vh"

    // -------------------------------------------------------------------------
    // Codes
    // -------------------------------------------------------------------------
    localparam [3:0] PHASE_IDLE      = 4'd0;
    localparam [3:0] PHASE_SCAN      = 4'd1;
    localparam [3:0] PHASE_CONVERT   = 4'd2;
    localparam [3:0] PHASE_EVALUATE  = 4'd3;
    localparam [3:0] PHASE_EXCEPTION = 4'd4;
    localparam [3:0] PHASE_ISSUE     = 4'd5;
    localparam [3:0] PHASE_CHAIN_END = 4'd6;
    localparam [3:0] PHASE_JOIN      = 4'd7;
    localparam [3:0] PHASE_SPLIT     = 4'd8;
    localparam [3:0] PHASE_BACKWARD  = 4'd9;
    localparam [3:0] PHASE_FINAL     = 4'd10;
    localparam [3:0] PHASE_DONE      = 4'd11;
    localparam [3:0] PHASE_FLUSH     = 4'd12;

    localparam [2:0] STEP_TAIL       = 3'd0;
    localparam [2:0] STEP_INVERSE    = 3'd1;
    localparam [2:0] STEP_ADVANCE    = 3'd2;
    localparam [2:0] STEP_LAST       = 3'd3;
    localparam [2:0] STEP_LAMBDA     = 3'd4;
    localparam [2:0] STEP_SQUARE     = 3'd5;
    localparam [2:0] STEP_X3         = 3'd6;
    localparam [2:0] STEP_Y3         = 3'd7;

    localparam [1:0] STAGE_RESULT    = 2'd0;
    localparam [1:0] STAGE_CAPTURE   = 2'd1;
    localparam [1:0] STAGE_ONE       = 2'd2;

    localparam [2:0] MUL_CAPTURE     = 3'd0;
    localparam [2:0] MUL_STAGE       = 3'd1;
    localparam [2:0] MUL_INVERSE     = 3'd2;
    localparam [2:0] MUL_R3          = 3'd3;
    localparam [2:0] MUL_ONE         = 3'd4;

    localparam [2:0] ADD_BANK        = 3'd0;
    localparam [2:0] ADD_BUCKET      = 3'd1;
    localparam [2:0] ADD_RESULT      = 3'd2;
    localparam [2:0] ADD_MUL0        = 3'd3;

    localparam [1:0] WRITE_MUL0      = 2'd0;
    localparam [1:0] WRITE_ADDSUB    = 2'd2;
    localparam [1:0] WRITE_CAPTURE   = 2'd3;

    localparam [1:0] FIELD_X2        = 2'd0;
    localparam [1:0] FIELD_Y2        = 2'd1;
    localparam [1:0] FIELD_DX        = 2'd2;
    localparam [1:0] FIELD_PREFIX    = 2'd3;

    localparam [6:0] KIND_SUM        = 7'd0;
    localparam [6:0] KIND_EXCEPTION  = 7'd1;
    localparam [6:0] KIND_POINT      = 7'd2;

    // -------------------------------------------------------------------------
    // Search helpers over the chain masks
    // -------------------------------------------------------------------------
    `include "window_search.vh"

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------
    reg  compute_enable_q;
    wire state_clk;
    wire lane_clk;
    wire member_clk;
    wire chain_clk;
    wire action_clk;
    wire beat_clk;
    wire batch_count_clk;
    wire exception_count_clk;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (state_clk)
    );

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    clock_gate u_member_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (member_clk)
    );

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (chain_clk)
    );

    clock_gate u_action_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (action_clk)
    );

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    clock_gate u_batch_count_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (batch_count_clk)
    );

    clock_gate u_exception_count_gate (
        .clk         (clk),
        .enable      (compute_enable_q),
        .test_enable (test_enable),
        .gated_clk   (exception_count_clk)
    );

    // -------------------------------------------------------------------------
    // Schedule state
    // -------------------------------------------------------------------------
    reg  [3:0]  phase_q;
    reg  [4:0]  tick_q;
    reg  [7:0]  entry_q;
    reg  [6:0]  count_q;
    reg  [6:0]  bucket_q;
    reg         busy_q;
    reg         any_pair_q;
    reg         dx_zero_q;
    reg         next_lane_q;
    reg         turn_q;
    reg  [1:0]  started_q;
    reg  [1:0]  pending_q;
    reg  [5:0]  first0_q;
    reg  [5:0]  first1_q;
    reg  [5:0]  last0_q;
    reg  [5:0]  last1_q;
    reg  [5:0]  current0_q;
    reg  [5:0]  current1_q;
    reg  [5:0]  previous0_q;
    reg  [5:0]  previous1_q;
    reg  [2:0]  step0_q;
    reg  [2:0]  step1_q;
    reg  [1:0]  lane_done_q;
    reg  [63:0] member_q;
    reg  [63:0] chain_q;
    reg  [31:0] batch_count_q;
    reg  [31:0] exception_count_q;
    reg         zero_check_q;
    reg         emit_q;
    reg         emit_bucket_q;
    reg  [2:0]  emit_word_q;
    reg  [6:0]  emit_tag_q;
    reg         addsub_issue_q;
    reg         beat_toggle_q;
    reg  [63:0] beat_data_q;

    reg  [3:0]  phase_next;
    reg  [4:0]  tick_next;
    reg  [7:0]  entry_next;
    reg  [6:0]  count_next;
    reg  [6:0]  bucket_next;
    reg         busy_next;
    reg         any_pair_next;
    reg         next_lane_next;
    reg         turn_next;
    reg  [1:0]  started_next;
    reg  [1:0]  pending_next;
    reg  [5:0]  first0_next;
    reg  [5:0]  first1_next;
    reg  [5:0]  last0_next;
    reg  [5:0]  last1_next;
    reg  [5:0]  current0_next;
    reg  [5:0]  current1_next;
    reg  [5:0]  previous0_next;
    reg  [5:0]  previous1_next;
    reg  [2:0]  step0_next;
    reg  [2:0]  step1_next;
    reg  [1:0]  lane_done_next;
    reg  [63:0] member_next;
    reg  [63:0] chain_next;
    reg         batch_done;
    reg         exception_done;

    // Actions, registered here and carried out in the next cycle
    reg         bank_request_next;
    reg         bank_write_next;
    reg  [7:0]  bank_address_next;
    reg         bucket_request_next;
    reg         bucket_write_next;
    reg  [7:0]  bucket_address_next;
    reg  [1:0]  write_select_next;
    reg         addsub_valid_next;
    reg  [2:0]  addsub_a_select_next;
    reg  [1:0]  addsub_b_select_next;
    reg  [1:0]  mul_start_next;
    reg  [2:0]  mul0_b_select_next;
    reg  [2:0]  mul1_b_select_next;
    reg  [1:0]  stage_load_next;
    reg  [1:0]  stage0_select_next;
    reg  [1:0]  stage1_select_next;
    reg         inverter_start_next;
    reg         emit_next;
    reg         emit_bucket_next;
    reg  [2:0]  emit_word_next;
    reg  [6:0]  emit_tag_next;
    reg         flag_set_next;
    reg         flag_clear_next;
    reg  [6:0]  flag_bucket_next;
    reg         zero_check_next;

    // -------------------------------------------------------------------------
    // Lane views for the backward and final passes
    // -------------------------------------------------------------------------
    // In these passes lane L runs chain 1 - L, because the split leaves the
    // inverse of chain 1 on multiplier 0.
    wire        lane = turn_q;
    wire        lane_chain = ~turn_q;
    wire [5:0]  current = lane ? current1_q : current0_q;
    wire [5:0]  previous = lane ? previous1_q : previous0_q;
    wire [2:0]  step = lane ? step1_q : step0_q;
    wire [5:0]  chain_first = lane_chain ? first1_q : first0_q;
    wire [63:0] chain_mask = member_q & (lane_chain ? chain_q : ~chain_q);
    wire [6:0]  found_previous = highest_below(chain_mask, current);
    wire [6:0]  found_next = lowest_above(chain_mask, current);
    wire [5:0]  issue_last = next_lane_q ? last1_q : last0_q;
    wire        lane_pass = (phase_q == PHASE_BACKWARD) | (phase_q == PHASE_FINAL);

    assign lookup_entry = lane_pass ? current : entry_q[5:0];
    assign stored_bucket = (phase_q == PHASE_FLUSH) ? entry_q[6:0] : lookup_bucket;

    wire [5:0] entry = entry_q[5:0];
    wire [6:0] lane_bucket = lookup_bucket;

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------
    always @* begin
        phase_next = phase_q;
        tick_next = tick_q + 5'd1;
        entry_next = entry_q;
        count_next = count_q;
        bucket_next = bucket_q;
        busy_next = busy_q;
        any_pair_next = any_pair_q;
        next_lane_next = next_lane_q;
        turn_next = turn_q;
        started_next = started_q;
        pending_next = pending_q;
        first0_next = first0_q;
        first1_next = first1_q;
        last0_next = last0_q;
        last1_next = last1_q;
        current0_next = current0_q;
        current1_next = current1_q;
        previous0_next = previous0_q;
        previous1_next = previous1_q;
        step0_next = step0_q;
        step1_next = step1_q;
        lane_done_next = lane_done_q;
        member_next = member_q;
        chain_next = chain_q;
        batch_done = 1'b0;
        exception_done = 1'b0;

        bank_request_next = 1'b0;
        bank_write_next = 1'b0;
        bank_address_next = 8'd0;
        bucket_request_next = 1'b0;
        bucket_write_next = 1'b0;
        bucket_address_next = 8'd0;
        write_select_next = WRITE_MUL0;
        addsub_valid_next = 1'b0;
        addsub_a_select_next = ADD_BANK;
        addsub_b_select_next = 2'd0;
        mul_start_next = 2'b00;
        mul0_b_select_next = MUL_CAPTURE;
        mul1_b_select_next = MUL_CAPTURE;
        stage_load_next = 2'b00;
        stage0_select_next = STAGE_RESULT;
        stage1_select_next = STAGE_RESULT;
        inverter_start_next = 1'b0;
        emit_next = 1'b0;
        emit_bucket_next = 1'b0;
        emit_word_next = 3'd0;
        emit_tag_next = 7'd0;
        flag_set_next = 1'b0;
        flag_clear_next = 1'b0;
        flag_bucket_next = bucket_q;
        zero_check_next = 1'b0;

        case (phase_q)

            // Wait for a closed batch or a flush
            PHASE_IDLE: begin
                tick_next = 5'd0;
                if (go_batch) begin
                    phase_next = PHASE_SCAN;
                    busy_next = 1'b1;
                    count_next = compute_entries;
                    entry_next = 8'd0;
                    any_pair_next = 1'b0;
                    next_lane_next = 1'b0;
                    started_next = 2'b00;
                    pending_next = 2'b00;
                    member_next = 64'd0;
                    stage_load_next = 2'b11;
                    stage0_select_next = STAGE_ONE;
                    stage1_select_next = STAGE_ONE;
                end else if (go_flush) begin
                    phase_next = PHASE_FLUSH;
                    busy_next = 1'b1;
                    entry_next = 8'd0;
                    any_pair_next = 1'b0;
                end
            end

            // Forward pass: next entry that is not deferred
            PHASE_SCAN: begin
                tick_next = 5'd0;
                if (entry_q[6:0] == count_q) begin
                    phase_next = PHASE_CHAIN_END;
                end else if (lookup_deferred) begin
                    entry_next = entry_q + 8'd1;
                end else begin
                    bucket_next = lookup_bucket;
                    any_pair_next = 1'b1;
                    phase_next = stored_flag ? PHASE_EVALUATE : PHASE_CONVERT;
                end
            end

            // Pair entry into an empty bucket becomes its sum
            PHASE_CONVERT: begin
                case (tick_q)
                    5'd0: begin
                        bank_request_next = 1'b1;
                        bank_address_next = {entry, FIELD_X2};
                    end
                    5'd2: begin
                        bucket_request_next = 1'b1;
                        bucket_write_next = 1'b1;
                        bucket_address_next = {bucket_q, 1'b0};
                        write_select_next = WRITE_CAPTURE;
                    end
                    5'd3: begin
                        bank_request_next = 1'b1;
                        bank_address_next = {entry, FIELD_Y2};
                    end
                    5'd5: begin
                        bucket_request_next = 1'b1;
                        bucket_write_next = 1'b1;
                        bucket_address_next = {bucket_q, 1'b1};
                        write_select_next = WRITE_CAPTURE;
                        flag_set_next = 1'b1;
                        entry_next = entry_q + 8'd1;
                        phase_next = PHASE_SCAN;
                    end
                    default: begin
                    end
                endcase
            end

            // dx, exception check, dy
            PHASE_EVALUATE: begin
                case (tick_q)
                    5'd0: begin
                        bucket_request_next = 1'b1;
                        bucket_address_next = {bucket_q, 1'b0};
                        bank_request_next = 1'b1;
                        bank_address_next = {entry, FIELD_X2};
                    end
                    5'd2: begin
                        addsub_valid_next = 1'b1;
                        addsub_a_select_next = ADD_BANK;
                        addsub_b_select_next = 2'd1;
                    end
                    5'd3: begin
                        bucket_request_next = 1'b1;
                        bucket_address_next = {bucket_q, 1'b1};
                        bank_request_next = 1'b1;
                        bank_address_next = {entry, FIELD_Y2};
                    end
                    5'd6: begin
                        bank_request_next = 1'b1;
                        bank_write_next = 1'b1;
                        bank_address_next = {entry, FIELD_DX};
                        write_select_next = WRITE_ADDSUB;
                        zero_check_next = 1'b1;
                    end
                    5'd8: begin
                        if (dx_zero_q) begin
                            phase_next = PHASE_EXCEPTION;
                            tick_next = 5'd0;
                        end else begin
                            addsub_valid_next = 1'b1;
                            addsub_a_select_next = ADD_BANK;
                            addsub_b_select_next = 2'd1;
                        end
                    end
                    5'd12: begin
                        bank_request_next = 1'b1;
                        bank_write_next = 1'b1;
                        bank_address_next = {entry, FIELD_Y2};
                        write_select_next = WRITE_ADDSUB;
                        phase_next = PHASE_ISSUE;
                        tick_next = 5'd0;
                    end
                    default: begin
                    end
                endcase
            end

            // Two exception records: bucket sum, then the point
            PHASE_EXCEPTION: begin
                if (tick_q[2:0] == 3'd0) begin
                    if (tick_q[4]) begin
                        bank_request_next = 1'b1;
                        bank_address_next = {entry, 1'b0, tick_q[3]};
                    end else begin
                        bucket_request_next = 1'b1;
                        bucket_address_next = {bucket_q, tick_q[3]};
                    end
                end
                if (tick_q[2:0] >= 3'd2) begin
                    emit_next = 1'b1;
                    emit_bucket_next = ~tick_q[4];
                    emit_word_next = tick_q[2:0] - 3'd2;
                    emit_tag_next = ~tick_q[3] ? bucket_q : (tick_q[4] ? KIND_POINT : KIND_EXCEPTION);
                end
                if (tick_q == 5'd31) begin
                    flag_clear_next = 1'b1;
                    exception_done = 1'b1;
                    entry_next = entry_q + 8'd1;
                    phase_next = PHASE_SCAN;
                end
            end

            // Prefix product of the entry on its chain
            PHASE_ISSUE: begin
                case (tick_q)
                    5'd0: begin
                        if (mul_busy[next_lane_q]) begin
                            tick_next = 5'd0;
                        end else if (~started_q[next_lane_q]) begin
                            bank_request_next = 1'b1;
                            bank_address_next = {entry, FIELD_DX};
                        end else if (pending_q[next_lane_q]) begin
                            bank_request_next = 1'b1;
                            bank_write_next = 1'b1;
                            bank_address_next = {issue_last, FIELD_PREFIX};
                            write_select_next = {1'b0, next_lane_q};
                            stage_load_next = next_lane_q ? 2'b10 : 2'b01;
                        end
                    end
                    5'd1: begin
                        if (started_q[next_lane_q]) begin
                            bank_request_next = 1'b1;
                            bank_address_next = {entry, FIELD_DX};
                        end
                    end
                    5'd2: begin
                        if (~started_q[next_lane_q]) begin
                            stage_load_next = next_lane_q ? 2'b10 : 2'b01;
                            stage0_select_next = STAGE_CAPTURE;
                            stage1_select_next = STAGE_CAPTURE;
                            started_next[next_lane_q] = 1'b1;
                            if (next_lane_q)
                                first1_next = entry;
                            else
                                first0_next = entry;
                            if (next_lane_q)
                                last1_next = entry;
                            else
                                last0_next = entry;
                            member_next[entry] = 1'b1;
                            chain_next[entry] = next_lane_q;
                            next_lane_next = ~next_lane_q;
                            entry_next = entry_q + 8'd1;
                            phase_next = PHASE_SCAN;
                        end
                    end
                    5'd3: begin
                        mul_start_next = next_lane_q ? 2'b10 : 2'b01;
                        mul0_b_select_next = MUL_CAPTURE;
                        mul1_b_select_next = MUL_CAPTURE;
                        pending_next[next_lane_q] = 1'b1;
                        if (next_lane_q)
                            last1_next = entry;
                        else
                            last0_next = entry;
                        member_next[entry] = 1'b1;
                        chain_next[entry] = next_lane_q;
                        next_lane_next = ~next_lane_q;
                        entry_next = entry_q + 8'd1;
                        phase_next = PHASE_SCAN;
                    end
                    default: begin
                    end
                endcase
            end

            // Chain ends into the staging registers
            PHASE_CHAIN_END: begin
                case (tick_q)
                    5'd0: begin
                        if (pending_q[0] & mul_busy[0]) begin
                            tick_next = 5'd0;
                        end else if (pending_q[0]) begin
                            bank_request_next = 1'b1;
                            bank_write_next = 1'b1;
                            bank_address_next = {last0_q, FIELD_PREFIX};
                            write_select_next = WRITE_MUL0;
                            stage_load_next = 2'b01;
                        end
                    end
                    5'd1: begin
                        if (pending_q[1] & mul_busy[1]) begin
                            tick_next = 5'd1;
                        end else if (pending_q[1]) begin
                            bank_request_next = 1'b1;
                            bank_write_next = 1'b1;
                            bank_address_next = {last1_q, FIELD_PREFIX};
                            write_select_next = 2'd1;
                            stage_load_next = 2'b10;
                        end
                    end
                    default: begin
                        tick_next = 5'd0;
                        phase_next = (started_q == 2'b00) ? PHASE_DONE : PHASE_JOIN;
                    end
                endcase
            end

            // Join product, inversion, and the chain ends times R^3
            PHASE_JOIN: begin
                case (tick_q)
                    5'd0: begin
                        mul_start_next = 2'b11;
                        mul0_b_select_next = MUL_STAGE;
                        mul1_b_select_next = MUL_R3;
                    end
                    5'd2: begin
                        if (mul_busy[0]) begin
                            tick_next = 5'd2;
                        end else begin
                            inverter_start_next = 1'b1;
                            mul_start_next = 2'b01;
                            mul0_b_select_next = MUL_R3;
                        end
                    end
                    5'd4: begin
                        if (mul_busy[1]) begin
                            tick_next = 5'd4;
                        end else begin
                            stage_load_next = 2'b10;
                        end
                    end
                    5'd5: begin
                        if (mul_busy[0]) begin
                            tick_next = 5'd5;
                        end else begin
                            stage_load_next = 2'b01;
                        end
                    end
                    5'd6: begin
                        if (inverter_busy) begin
                            tick_next = 5'd6;
                        end else begin
                            mul_start_next = 2'b11;
                            mul0_b_select_next = MUL_INVERSE;
                            mul1_b_select_next = MUL_INVERSE;
                            phase_next = PHASE_SPLIT;
                            tick_next = 5'd0;
                        end
                    end
                    default: begin
                    end
                endcase
            end

            // Inverses of both chain ends
            PHASE_SPLIT: begin
                if (tick_q == 5'd2) begin
                    if (mul_busy != 2'b00) begin
                        tick_next = 5'd2;
                    end else begin
                        stage_load_next = 2'b11;
                        current0_next = last1_q;
                        current1_next = last0_q;
                        lane_done_next = {~started_q[0], ~started_q[1]};
                        step0_next = STEP_TAIL;
                        step1_next = STEP_TAIL;
                        turn_next = 1'b0;
                        phase_next = PHASE_BACKWARD;
                        tick_next = 5'd0;
                    end
                end
            end

            // Backward and final passes, the two lanes taking turns
            PHASE_BACKWARD,
            PHASE_FINAL: begin
                if (tick_q == 5'd0 && lane_done_q[lane]) begin
                    tick_next = 5'd0;
                    if (lane_done_q[~lane] && phase_q == PHASE_FINAL) begin
                        phase_next = PHASE_DONE;
                    end else if (lane_done_q[~lane]) begin
                        phase_next = PHASE_FINAL;
                        current0_next = first1_q;
                        current1_next = first0_q;
                        lane_done_next = {~started_q[0], ~started_q[1]};
                        step0_next = STEP_LAMBDA;
                        step1_next = STEP_LAMBDA;
                        turn_next = 1'b0;
                    end else begin
                        turn_next = ~turn_q;
                    end
                end else if (tick_q == 5'd0 && mul_busy[lane]) begin
                    tick_next = 5'd0;
                    turn_next = ~turn_q;
                end else begin
                    case (step)

                        // Product T_previous = T * dx
                        STEP_TAIL: begin
                            if (tick_q == 5'd0 && ~found_previous[6]) begin
                                mul_start_next[lane] = 1'b1;
                                mul0_b_select_next = MUL_ONE;
                                mul1_b_select_next = MUL_ONE;
                                if (lane)
                                    step1_next = STEP_LAST;
                                else
                                    step0_next = STEP_LAST;
                                turn_next = ~turn_q;
                                tick_next = 5'd0;
                            end else if (tick_q == 5'd0) begin
                                if (lane)
                                    previous1_next = found_previous[5:0];
                                else
                                    previous0_next = found_previous[5:0];
                                bank_request_next = 1'b1;
                                bank_address_next = {current, FIELD_DX};
                            end else if (tick_q == 5'd2) begin
                                mul_start_next[lane] = 1'b1;
                                mul0_b_select_next = MUL_CAPTURE;
                                mul1_b_select_next = MUL_CAPTURE;
                                if (lane)
                                    step1_next = STEP_INVERSE;
                                else
                                    step0_next = STEP_INVERSE;
                                turn_next = ~turn_q;
                                tick_next = 5'd0;
                            end
                        end

                        // Product inverse = T * prefix of the previous entry
                        STEP_INVERSE: begin
                            if (tick_q == 5'd0) begin
                                bank_request_next = 1'b1;
                                bank_write_next = 1'b1;
                                bank_address_next = {current, FIELD_DX};
                                write_select_next = {1'b0, lane};
                            end else if (tick_q == 5'd1) begin
                                bank_request_next = 1'b1;
                                bank_address_next = {previous, (previous == chain_first) ? FIELD_DX : FIELD_PREFIX};
                            end else if (tick_q == 5'd3) begin
                                mul_start_next[lane] = 1'b1;
                                mul0_b_select_next = MUL_CAPTURE;
                                mul1_b_select_next = MUL_CAPTURE;
                                if (lane)
                                    step1_next = STEP_ADVANCE;
                                else
                                    step0_next = STEP_ADVANCE;
                                turn_next = ~turn_q;
                                tick_next = 5'd0;
                            end
                        end

                        // Store the inverse, take T_previous, move down
                        STEP_ADVANCE: begin
                            if (tick_q == 5'd0) begin
                                bank_request_next = 1'b1;
                                bank_write_next = 1'b1;
                                bank_address_next = {current, FIELD_PREFIX};
                                write_select_next = {1'b0, lane};
                            end else if (tick_q == 5'd1) begin
                                bank_request_next = 1'b1;
                                bank_address_next = {current, FIELD_DX};
                            end else if (tick_q == 5'd3) begin
                                stage_load_next[lane] = 1'b1;
                                stage0_select_next = STAGE_CAPTURE;
                                stage1_select_next = STAGE_CAPTURE;
                                if (lane)
                                    current1_next = previous;
                                else
                                    current0_next = previous;
                                if (lane)
                                    step1_next = STEP_TAIL;
                                else
                                    step0_next = STEP_TAIL;
                                tick_next = 5'd0;
                            end
                        end

                        // First entry of the chain: its inverse is T
                        STEP_LAST: begin
                            bank_request_next = 1'b1;
                            bank_write_next = 1'b1;
                            bank_address_next = {current, FIELD_PREFIX};
                            write_select_next = {1'b0, lane};
                            lane_done_next[lane] = 1'b1;
                            turn_next = ~turn_q;
                            tick_next = 5'd0;
                        end

                        // lambda = dy * inverse
                        STEP_LAMBDA: begin
                            if (tick_q == 5'd0) begin
                                bank_request_next = 1'b1;
                                bank_address_next = {current, FIELD_Y2};
                            end else if (tick_q == 5'd2) begin
                                stage_load_next[lane] = 1'b1;
                                stage0_select_next = STAGE_CAPTURE;
                                stage1_select_next = STAGE_CAPTURE;
                            end else if (tick_q == 5'd3) begin
                                bank_request_next = 1'b1;
                                bank_address_next = {current, FIELD_PREFIX};
                            end else if (tick_q == 5'd5) begin
                                mul_start_next[lane] = 1'b1;
                                mul0_b_select_next = MUL_CAPTURE;
                                mul1_b_select_next = MUL_CAPTURE;
                                if (lane)
                                    step1_next = STEP_SQUARE;
                                else
                                    step0_next = STEP_SQUARE;
                                turn_next = ~turn_q;
                                tick_next = 5'd0;
                            end
                        end

                        // lambda squared, lambda kept in the dx field
                        STEP_SQUARE: begin
                            if (tick_q == 5'd0) begin
                                bank_request_next = 1'b1;
                                bank_write_next = 1'b1;
                                bank_address_next = {current, FIELD_DX};
                                write_select_next = {1'b0, lane};
                                stage_load_next[lane] = 1'b1;
                                stage0_select_next = STAGE_RESULT;
                                stage1_select_next = STAGE_RESULT;
                            end else if (tick_q == 5'd1) begin
                                bank_request_next = 1'b1;
                                bank_address_next = {current, FIELD_DX};
                            end else if (tick_q == 5'd3) begin
                                mul_start_next[lane] = 1'b1;
                                mul0_b_select_next = MUL_CAPTURE;
                                mul1_b_select_next = MUL_CAPTURE;
                                if (lane)
                                    step1_next = STEP_X3;
                                else
                                    step0_next = STEP_X3;
                                turn_next = ~turn_q;
                                tick_next = 5'd0;
                            end
                        end

                        // x3 = lambda^2 - x2 - x1, then lambda * (x1 - x3)
                        STEP_X3: begin
                            case (tick_q)
                                5'd0: begin
                                    bucket_request_next = 1'b1;
                                    bucket_address_next = {lane_bucket, 1'b0};
                                    bank_request_next = 1'b1;
                                    bank_address_next = {current, FIELD_X2};
                                end
                                5'd2: begin
                                    addsub_valid_next = 1'b1;
                                    addsub_a_select_next = ADD_MUL0 + {2'b00, lane};
                                    addsub_b_select_next = 2'd0;
                                end
                                5'd6: begin
                                    addsub_valid_next = 1'b1;
                                    addsub_a_select_next = ADD_RESULT;
                                    addsub_b_select_next = 2'd1;
                                end
                                5'd10: begin
                                    bucket_request_next = 1'b1;
                                    bucket_write_next = 1'b1;
                                    bucket_address_next = {lane_bucket, 1'b0};
                                    write_select_next = WRITE_ADDSUB;
                                    addsub_valid_next = 1'b1;
                                    addsub_a_select_next = ADD_BUCKET;
                                    addsub_b_select_next = 2'd2;
                                end
                                5'd14: begin
                                    bank_request_next = 1'b1;
                                    bank_write_next = 1'b1;
                                    bank_address_next = {current, FIELD_X2};
                                    write_select_next = WRITE_ADDSUB;
                                end
                                5'd15: begin
                                    bank_request_next = 1'b1;
                                    bank_address_next = {current, FIELD_X2};
                                end
                                5'd17: begin
                                    mul_start_next[lane] = 1'b1;
                                    mul0_b_select_next = MUL_CAPTURE;
                                    mul1_b_select_next = MUL_CAPTURE;
                                    if (lane)
                                        step1_next = STEP_Y3;
                                    else
                                        step0_next = STEP_Y3;
                                    turn_next = ~turn_q;
                                    tick_next = 5'd0;
                                end
                                default: begin
                                end
                            endcase
                        end

                        // y3 = lambda * (x1 - x3) - y1, then the next entry
                        default: begin
                            case (tick_q)
                                5'd0: begin
                                    bucket_request_next = 1'b1;
                                    bucket_address_next = {lane_bucket, 1'b1};
                                end
                                5'd2: begin
                                    addsub_valid_next = 1'b1;
                                    addsub_a_select_next = ADD_MUL0 + {2'b00, lane};
                                    addsub_b_select_next = 2'd1;
                                end
                                5'd6: begin
                                    bucket_request_next = 1'b1;
                                    bucket_write_next = 1'b1;
                                    bucket_address_next = {lane_bucket, 1'b1};
                                    write_select_next = WRITE_ADDSUB;
                                    tick_next = 5'd0;
                                    if (found_next[6]) begin
                                        if (lane)
                                            current1_next = found_next[5:0];
                                        else
                                            current0_next = found_next[5:0];
                                        if (lane)
                                            step1_next = STEP_LAMBDA;
                                        else
                                            step0_next = STEP_LAMBDA;
                                    end else begin
                                        lane_done_next[lane] = 1'b1;
                                        turn_next = ~turn_q;
                                    end
                                end
                                default: begin
                                end
                            endcase
                        end
                    endcase
                end
            end

            PHASE_DONE: begin
                tick_next = 5'd0;
                batch_done = any_pair_q;
                busy_next = 1'b0;
                phase_next = PHASE_IDLE;
            end

            // Flush: every stored bucket in ascending order
            default: begin
                case (tick_q)
                    5'd0: begin
                        if (entry_q[7]) begin
                            phase_next = PHASE_DONE;
                            tick_next = 5'd0;
                        end else if (~stored_flag) begin
                            entry_next = entry_q + 8'd1;
                            tick_next = 5'd0;
                        end else begin
                            bucket_next = entry_q[6:0];
                        end
                    end
                    5'd1,
                    5'd9: begin
                        bucket_request_next = 1'b1;
                        bucket_address_next = {bucket_q, tick_q[3]};
                    end
                    5'd16: begin
                        flag_clear_next = 1'b1;
                        entry_next = entry_q + 8'd1;
                        tick_next = 5'd0;
                    end
                    default: begin
                    end
                endcase
                if ((tick_q >= 5'd3 && tick_q <= 5'd8) || (tick_q >= 5'd11 && tick_q <= 5'd16)) begin
                    emit_next = 1'b1;
                    emit_bucket_next = 1'b1;
                    emit_word_next = tick_q[2:0] - 3'd3;
                    emit_tag_next = (tick_q <= 5'd8) ? bucket_q : KIND_SUM;
                end
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Global stall
    // -------------------------------------------------------------------------
    // Set when a job takes a port next cycle, or when the east skid buffer
    // could fill with the beat now being formed.
    wire stall_next = job_conflict_next | ({1'b0, port_occupancy} + {2'b00, emit_q} >= 3'd2);

    always @(posedge clk) begin
        if (rst)
            compute_enable_q <= 1'b1;
        else
            compute_enable_q <= ~stall_next;
    end

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    always @(posedge state_clk) begin
        if (rst) begin
            phase_q <= PHASE_IDLE;
            tick_q <= 5'd0;
            busy_q <= 1'b0;
            entry_q <= 8'd0;
            count_q <= 7'd0;
            bucket_q <= 7'd0;
            any_pair_q <= 1'b0;
            dx_zero_q <= 1'b0;
        end else begin
            phase_q <= phase_next;
            tick_q <= tick_next;
            busy_q <= busy_next;
            entry_q <= entry_next;
            count_q <= count_next;
            bucket_q <= bucket_next;
            any_pair_q <= any_pair_next;
            if (zero_check_q)
                dx_zero_q <= (addsub_result == 384'd0);
        end
    end

    always @(posedge lane_clk) begin
        if (rst) begin
            next_lane_q <= 1'b0;
            turn_q <= 1'b0;
            started_q <= 2'b00;
            pending_q <= 2'b00;
            lane_done_q <= 2'b11;
            step0_q <= STEP_TAIL;
            step1_q <= STEP_TAIL;
            first0_q <= 6'd0;
            first1_q <= 6'd0;
            last0_q <= 6'd0;
            last1_q <= 6'd0;
            current0_q <= 6'd0;
            current1_q <= 6'd0;
            previous0_q <= 6'd0;
            previous1_q <= 6'd0;
        end else begin
            next_lane_q <= next_lane_next;
            turn_q <= turn_next;
            started_q <= started_next;
            pending_q <= pending_next;
            lane_done_q <= lane_done_next;
            step0_q <= step0_next;
            step1_q <= step1_next;
            first0_q <= first0_next;
            first1_q <= first1_next;
            last0_q <= last0_next;
            last1_q <= last1_next;
            current0_q <= current0_next;
            current1_q <= current1_next;
            previous0_q <= previous0_next;
            previous1_q <= previous1_next;
        end
    end

    always @(posedge member_clk) begin
        if (rst)
            member_q <= 64'd0;
        else
            member_q <= member_next;
    end

    always @(posedge chain_clk) begin
        if (rst)
            chain_q <= 64'd0;
        else
            chain_q <= chain_next;
    end

    always @(posedge action_clk) begin
        if (rst) begin
            bank_request <= 1'b0;
            bucket_request <= 1'b0;
            addsub_issue_q <= 1'b0;
            addsub_valid <= 1'b0;
            mul_start <= 2'b00;
            stage_load <= 2'b00;
            inverter_start <= 1'b0;
            emit_q <= 1'b0;
            flag_set <= 1'b0;
            flag_clear <= 1'b0;
            zero_check_q <= 1'b0;
        end else begin
            bank_request <= bank_request_next;
            bucket_request <= bucket_request_next;
            addsub_issue_q <= addsub_valid_next;
            addsub_valid <= addsub_issue_q;
            mul_start <= mul_start_next;
            stage_load <= stage_load_next;
            inverter_start <= inverter_start_next;
            emit_q <= emit_next;
            flag_set <= flag_set_next;
            flag_clear <= flag_clear_next;
            zero_check_q <= zero_check_next;
        end
    end

    always @(posedge action_clk) begin
        bank_write <= bank_write_next;
        bank_address <= bank_address_next;
        bucket_write <= bucket_write_next;
        bucket_address <= bucket_address_next;
        write_select <= {write_select_next == WRITE_CAPTURE, write_select_next == WRITE_ADDSUB, ~write_select_next[1]};
        lane_select <= (write_select_next == 2'd1) | (addsub_a_select_next > ADD_MUL0);
        addsub_a_select <= {addsub_a_select_next >= ADD_MUL0, addsub_a_select_next == ADD_RESULT, addsub_a_select_next == ADD_BUCKET, addsub_a_select_next == ADD_BANK};
        addsub_b_select <= {addsub_b_select_next[1], addsub_b_select_next == 2'd1, addsub_b_select_next == 2'd0};
        mul0_b_select <= {mul0_b_select_next[2], mul0_b_select_next == MUL_R3, mul0_b_select_next == MUL_INVERSE, mul0_b_select_next == MUL_STAGE, mul0_b_select_next == MUL_CAPTURE};
        mul1_b_select <= {mul1_b_select_next[2] | (mul1_b_select_next == MUL_STAGE), mul1_b_select_next == MUL_R3, mul1_b_select_next == MUL_INVERSE, mul1_b_select_next == MUL_CAPTURE};
        stage0_select <= {3{stage_load_next[0]}} & {stage0_select_next == STAGE_ONE, stage0_select_next == STAGE_CAPTURE, stage0_select_next == STAGE_RESULT};
        stage1_select <= {3{stage_load_next[1]}} & {stage1_select_next == STAGE_ONE, stage1_select_next == STAGE_CAPTURE, stage1_select_next == STAGE_RESULT};
        emit_bucket_q <= emit_bucket_next;
        emit_word_q <= emit_word_next;
        emit_tag_q <= emit_tag_next;
        flag_bucket <= flag_bucket_next;
    end

    // -------------------------------------------------------------------------
    // Output beat
    // -------------------------------------------------------------------------
    wire [383:0] emit_source = emit_bucket_q ? bucket_capture : bank_capture;
    reg  [63:0]  emit_word;

    always @* begin
        case (emit_word_q)
            3'd0:    emit_word = emit_source[63:0];
            3'd1:    emit_word = emit_source[127:64];
            3'd2:    emit_word = emit_source[191:128];
            3'd3:    emit_word = emit_source[255:192];
            3'd4:    emit_word = emit_source[319:256];
            default: emit_word = emit_source[383:320];
        endcase
    end
    wire [63:0]  emit_beat = (emit_word_q == 3'd5) ? {emit_tag_q, emit_word[56:0]} : emit_word;

    always @(posedge beat_clk) begin
        if (rst)
            beat_toggle_q <= 1'b0;
        else if (emit_q)
            beat_toggle_q <= ~beat_toggle_q;
    end

    always @(posedge beat_clk) begin
        if (emit_q)
            beat_data_q <= emit_beat;
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------
    always @(posedge batch_count_clk) begin
        if (rst)
            batch_count_q <= 32'd0;
        else if (batch_done)
            batch_count_q <= batch_count_q + 32'd1;
    end

    always @(posedge exception_count_clk) begin
        if (rst)
            exception_count_q <= 32'd0;
        else if (exception_done)
            exception_count_q <= exception_count_q + 32'd1;
    end

    assign compute_enable = compute_enable_q;
    assign busy = busy_q;
    assign beat_toggle = beat_toggle_q;
    assign beat_data = beat_data_q;
    assign batch_count = batch_count_q;
    assign exception_count = exception_count_q;

endmodule
