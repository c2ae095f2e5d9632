// =============================================================================
// collision_filter.v : bucket flags, entry tables, batch closing and copies
// =============================================================================

module collision_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    // Point port
    input  wire        record_done,
    input  wire        record_dropped,
    input  wire [6:0]  record_bucket,
    input  wire        mid_record,
    input  wire        limit_wait,
    output wire        fill_block,
    output wire        close_hold,
    output wire        flush_pending,
    output wire        open_bank,
    output wire [5:0]  open_slot,

    // Register ring
    input  wire        limit_write,
    input  wire [6:0]  limit_value,
    input  wire        flush_write,
    output wire [6:0]  next_limit,
    output wire [31:0] deferral_count,

    // Sequencer
    input  wire        sequencer_busy,
    output wire        go_batch,
    output wire        go_flush,
    output wire [6:0]  compute_entries,
    input  wire [5:0]  lookup_entry,
    output wire [6:0]  lookup_bucket,
    output wire        lookup_deferred,
    input  wire [6:0]  stored_bucket,
    output wire        stored_flag,
    input  wire        flag_set,
    input  wire        flag_clear,
    input  wire [6:0]  flag_bucket,

    // Bucket port
    input  wire        port_empty,

    // Memory requests of the store and copy jobs
    output reg         job_bank_request,
    output reg         job_bank_select,
    output reg         job_bank_write,
    output reg  [7:0]  job_bank_address,
    output reg         job_bucket_request,
    output reg         job_bucket_write,
    output reg  [7:0]  job_bucket_address,
    output reg         job_source_bank,
    output wire        job_conflict_next
);

    `include "engine_params.vh"

    localparam [2:0] COMPUTE_IDLE  = 3'd0;
    localparam [2:0] COMPUTE_COPY  = 3'd1;
    localparam [2:0] COMPUTE_GO    = 3'd2;
    localparam [2:0] COMPUTE_RUN   = 3'd3;
    localparam [2:0] FLUSH_GO      = 3'd4;
    localparam [2:0] FLUSH_RUN     = 3'd5;
    localparam [2:0] FLUSH_DRAIN   = 3'd6;

    localparam [6:0] FULL_ENTRIES  = BANK_ENTRIES[6:0];

    // -------------------------------------------------------------------------
    // Flags and entry tables
    // -------------------------------------------------------------------------
    reg  [BUCKET_COUNT-1:0] stored_q;
    reg  [BUCKET_COUNT-1:0] in_batch0_q;
    reg  [BUCKET_COUNT-1:0] in_batch1_q;
    wire [BANK_ENTRIES*8-1:0] table0;
    wire [BANK_ENTRIES*8-1:0] table1;

    // -------------------------------------------------------------------------
    // Bank roles and counts
    // -------------------------------------------------------------------------
    reg         open_bank_q;
    reg  [6:0]  entries0_q;
    reg  [6:0]  entries1_q;
    reg  [6:0]  pairs_q;
    reg  [6:0]  batch_limit_q;
    reg  [6:0]  limit_q;
    reg  [6:0]  limit_pending_q;
    reg         limit_pending_valid_q;
    reg         closed_q;
    reg  [2:0]  compute_state_q;
    reg  [6:0]  copy_cursor_q;
    reg         flush_pending_q;
    reg  [31:0] deferral_count_q;

    wire        compute_bank = ~open_bank_q;
    wire [6:0]  open_entries = open_bank_q ? entries1_q : entries0_q;
    wire [6:0]  comp_entries = open_bank_q ? entries0_q : entries1_q;
    wire [6:0]  effective_limit = (open_entries == 7'd0) ? limit_q : batch_limit_q;
    wire        copy_active = (compute_state_q == COMPUTE_COPY);
    wire        compute_idle = (compute_state_q == COMPUTE_IDLE);

    // -------------------------------------------------------------------------
    // Store and copy job
    // -------------------------------------------------------------------------
    reg         job_active_q;
    reg  [1:0]  job_tick_q;
    reg         job_source_q;
    reg  [5:0]  job_entry_q;
    reg         job_to_bucket_q;
    reg  [5:0]  job_slot_q;
    reg  [6:0]  job_bucket_q;

    // -------------------------------------------------------------------------
    // Table lookup, shared by the sequencer and the copy scan
    // -------------------------------------------------------------------------
    // The copy scan registers what it reads, so that no path runs from the
    // sequencer's lookup into the filter decision.
    reg        fetch_valid_q;
    reg  [6:0] fetch_bucket_q;
    reg        fetch_deferred_q;
    reg  [5:0] fetch_entry_q;

    wire [5:0] lookup_index = copy_active ? copy_cursor_q[5:0] : lookup_entry;
    wire [7:0] table_entry = compute_bank ? table1[lookup_index*8 +: 8] : table0[lookup_index*8 +: 8];
    wire [6:0] table_bucket = table_entry[6:0];
    wire       table_deferred = table_entry[7];

    assign lookup_bucket = table_bucket;
    assign lookup_deferred = table_deferred;
    assign stored_flag = stored_q[stored_bucket];

    // -------------------------------------------------------------------------
    // Filter decision
    // -------------------------------------------------------------------------
    wire copy_step = copy_active & ~job_active_q & ~fetch_valid_q & (copy_cursor_q != comp_entries);
    wire copy_decide = copy_active & ~job_active_q & fetch_valid_q & fetch_deferred_q;
    wire record_decide = record_done & ~record_dropped;
    wire decide = record_decide | copy_decide;
    wire [6:0] decide_bucket = copy_decide ? fetch_bucket_q : record_bucket;

    wire in_open = open_bank_q ? in_batch1_q[decide_bucket] : in_batch0_q[decide_bucket];
    wire in_compute = open_bank_q ? in_batch0_q[decide_bucket] : in_batch1_q[decide_bucket];
    wire at_limit = (pairs_q >= effective_limit);
    wire decide_defer = in_open | at_limit;
    wire decide_store = ~decide_defer & ~stored_q[decide_bucket] & ~in_compute;
    wire decide_pair = ~decide_defer & ~decide_store;
    wire take_entry = decide & ~decide_store;

    // -------------------------------------------------------------------------
    // Batch closing and start
    // -------------------------------------------------------------------------
    wire close_condition = (open_entries != 7'd0) & ((pairs_q >= effective_limit) | (open_entries == FULL_ENTRIES) | (flush_pending_q & ~mid_record));
    wire close_now = ~closed_q & ~copy_active & close_condition;
    wire start_batch = (closed_q | close_now) & compute_idle;
    wire copy_finish = copy_active & ~job_active_q & ~fetch_valid_q & (copy_cursor_q == comp_entries);
    wire compute_finish = (compute_state_q == COMPUTE_RUN) & ~sequencer_busy;
    wire flush_start = flush_pending_q & compute_idle & ~closed_q & ~close_now & (open_entries == 7'd0) & ~mid_record & ~job_active_q;

    always @(posedge clk) begin
        if (rst) begin
            compute_state_q <= COMPUTE_IDLE;
            open_bank_q <= 1'b0;
            closed_q <= 1'b0;
            copy_cursor_q <= 7'd0;
            flush_pending_q <= 1'b0;
        end else begin
            if (flush_write)
                flush_pending_q <= 1'b1;

            case (compute_state_q)
                COMPUTE_IDLE: begin
                    if (start_batch) begin
                        compute_state_q <= COMPUTE_COPY;
                        open_bank_q <= ~open_bank_q;
                        closed_q <= 1'b0;
                        copy_cursor_q <= 7'd0;
                    end else if (flush_start) begin
                        compute_state_q <= FLUSH_GO;
                    end
                end
                COMPUTE_COPY: begin
                    if (copy_finish)
                        compute_state_q <= COMPUTE_GO;
                    else if (copy_step)
                        copy_cursor_q <= copy_cursor_q + 7'd1;
                end
                COMPUTE_GO: begin
                    if (sequencer_busy)
                        compute_state_q <= COMPUTE_RUN;
                end
                COMPUTE_RUN: begin
                    if (~sequencer_busy)
                        compute_state_q <= COMPUTE_IDLE;
                end
                FLUSH_GO: begin
                    if (sequencer_busy)
                        compute_state_q <= FLUSH_RUN;
                end
                FLUSH_RUN: begin
                    if (~sequencer_busy)
                        compute_state_q <= FLUSH_DRAIN;
                end
                default: begin
                    if (port_empty) begin
                        compute_state_q <= COMPUTE_IDLE;
                        flush_pending_q <= 1'b0;
                    end
                end
            endcase

            if (close_now & ~compute_idle)
                closed_q <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Counts of the open batch
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            entries0_q <= 7'd0;
            entries1_q <= 7'd0;
            pairs_q <= 7'd0;
            batch_limit_q <= 7'd64;
            limit_q <= 7'd64;
            limit_pending_valid_q <= 1'b0;
            deferral_count_q <= 32'd0;
        end else begin
            // A new limit waits while pt_ready is up for a last beat and in
            // the decision cycle after it, so that the hold of that beat and
            // the entry's count use the same value.
            if (limit_write)
                limit_pending_valid_q <= 1'b1;
            else if (~limit_wait)
                limit_pending_valid_q <= 1'b0;

            if (limit_pending_valid_q & ~limit_write & ~limit_wait)
                limit_q <= limit_pending_q;

            if (start_batch) begin
                pairs_q <= 7'd0;
                if (open_bank_q)
                    entries0_q <= 7'd0;
                else
                    entries1_q <= 7'd0;
            end else if (take_entry) begin
                if (open_bank_q)
                    entries1_q <= entries1_q + 7'd1;
                else
                    entries0_q <= entries0_q + 7'd1;
                if (decide_pair)
                    pairs_q <= pairs_q + 7'd1;
                if (open_entries == 7'd0)
                    batch_limit_q <= limit_q;
            end

            if (decide & decide_defer)
                deferral_count_q <= deferral_count_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (limit_write)
            limit_pending_q <= limit_value;
    end

    // -------------------------------------------------------------------------
    // Entry tables, one clock gate an entry
    // -------------------------------------------------------------------------
    wire [7:0] table_write_data = {decide_defer, decide_bucket};

    genvar slot;
    generate
        for (slot = 0; slot < BANK_ENTRIES; slot = slot + 1) begin : g_slot
            wire      write_slot = take_entry & (open_entries[5:0] == slot);
            wire      entry0_clk;
            wire      entry1_clk;
            reg [7:0] entry0_q;
            reg [7:0] entry1_q;

            clock_gate u_entry0_gate (
                .clk         (clk),
                .enable      (write_slot & ~open_bank_q),
                .test_enable (test_enable),
                .gated_clk   (entry0_clk)
            );

            clock_gate u_entry1_gate (
                .clk         (clk),
                .enable      (write_slot & open_bank_q),
                .test_enable (test_enable),
                .gated_clk   (entry1_clk)
            );

            always @(posedge entry0_clk)
                entry0_q <= table_write_data;

            always @(posedge entry1_clk)
                entry1_q <= table_write_data;

            assign table0[slot*8 +: 8] = entry0_q;
            assign table1[slot*8 +: 8] = entry1_q;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Bucket flags
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            stored_q <= {BUCKET_COUNT{1'b0}};
            in_batch0_q <= {BUCKET_COUNT{1'b0}};
            in_batch1_q <= {BUCKET_COUNT{1'b0}};
        end else begin
            if (decide & decide_store)
                stored_q[decide_bucket] <= 1'b1;
            if (flag_set)
                stored_q[flag_bucket] <= 1'b1;
            if (flag_clear)
                stored_q[flag_bucket] <= 1'b0;

            if (compute_finish & ~open_bank_q)
                in_batch1_q <= {BUCKET_COUNT{1'b0}};
            if (compute_finish & open_bank_q)
                in_batch0_q <= {BUCKET_COUNT{1'b0}};
            if (decide & decide_pair & ~open_bank_q)
                in_batch0_q[decide_bucket] <= 1'b1;
            if (decide & decide_pair & open_bank_q)
                in_batch1_q[decide_bucket] <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Copy scan
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst)
            fetch_valid_q <= 1'b0;
        else if (copy_step)
            fetch_valid_q <= 1'b1;
        else if (copy_active & ~job_active_q)
            fetch_valid_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (copy_step) begin
            fetch_bucket_q <= table_bucket;
            fetch_deferred_q <= table_deferred;
            fetch_entry_q <= lookup_index;
        end
    end

    // -------------------------------------------------------------------------
    // Job sequence: two reads of the source, then two writes of the target
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            job_active_q <= 1'b0;
            job_tick_q <= 2'd0;
        end else if (decide & (copy_decide | decide_store)) begin
            job_active_q <= 1'b1;
            job_tick_q <= 2'd0;
        end else if (job_active_q) begin
            job_tick_q <= job_tick_q + 2'd1;
            if (job_tick_q == 2'd3)
                job_active_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            job_source_q <= copy_decide ? compute_bank : open_bank_q;
            job_entry_q <= copy_decide ? fetch_entry_q : open_entries[5:0];
            job_to_bucket_q <= decide_store;
            job_slot_q <= open_entries[5:0];
            job_bucket_q <= decide_bucket;
        end
    end

    // Requests are registered, so the next cycle's use is known to the stall
    reg        bank_request_next;
    reg        bank_select_next;
    reg        bank_write_next;
    reg  [7:0] bank_address_next;
    reg        bucket_request_next;
    reg        bucket_write_next;
    reg  [7:0] bucket_address_next;

    always @* begin
        bank_request_next = 1'b0;
        bank_select_next = job_source_q;
        bank_write_next = 1'b0;
        bank_address_next = {job_entry_q, 1'b0, job_tick_q[0]};
        bucket_request_next = 1'b0;
        bucket_write_next = 1'b0;
        bucket_address_next = {job_bucket_q, job_tick_q[0]};
        if (job_active_q & ~job_tick_q[1]) begin
            bank_request_next = 1'b1;
        end else if (job_active_q & job_to_bucket_q) begin
            bucket_request_next = 1'b1;
            bucket_write_next = 1'b1;
        end else if (job_active_q) begin
            bank_request_next = 1'b1;
            bank_select_next = open_bank_q;
            bank_write_next = 1'b1;
            bank_address_next = {job_slot_q, 1'b0, job_tick_q[0]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            job_bank_request <= 1'b0;
            job_bucket_request <= 1'b0;
        end else begin
            job_bank_request <= bank_request_next;
            job_bucket_request <= bucket_request_next;
        end
    end

    always @(posedge clk) begin
        job_bank_select <= bank_select_next;
        job_bank_write <= bank_write_next;
        job_bank_address <= bank_address_next;
        job_bucket_write <= bucket_write_next;
        job_bucket_address <= bucket_address_next;
        job_source_bank <= job_source_q;
    end

    assign job_conflict_next = bucket_request_next | (bank_request_next & (bank_select_next == compute_bank));

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------
    assign fill_block = copy_active | closed_q | close_now;
    assign close_hold = ((pairs_q + 7'd1 >= effective_limit) | (open_entries == FULL_ENTRIES - 7'd1)) & ~compute_idle;
    assign flush_pending = flush_pending_q;
    assign open_bank = open_bank_q;
    assign open_slot = open_entries[5:0];
    assign next_limit = limit_pending_valid_q ? limit_pending_q : limit_q;
    assign deferral_count = deferral_count_q;
    assign go_batch = (compute_state_q == COMPUTE_GO);
    assign go_flush = (compute_state_q == FLUSH_GO);
    assign compute_entries = comp_entries;

endmodule
