// =============================================================================
// bucket_engine.v : affine batched-inversion bucket engine, top level
// =============================================================================

module bucket_engine (
    // Compute clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // Point input, west edge
    input  wire        pt_valid,
    output wire        pt_ready,
    input  wire [63:0] pt_data,

    // Bucket output, east edge
    output wire        bk_valid,
    input  wire        bk_ready,
    output wire [63:0] bk_data,

    // Register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    `include "engine_params.vh"

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    wire rst;
    wire ring_rst;

    reset_sync u_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (rst)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (test_mode),
        .reset_out  (ring_rst)
    );

    // -------------------------------------------------------------------------
    // Nets
    // -------------------------------------------------------------------------
    wire         compute_enable;

    wire         fill_write;
    wire [2:0]   fill_mask;
    wire         fill_field;
    wire [127:0] fill_data;
    wire         record_done;
    wire         record_dropped;
    wire [6:0]   record_bucket;
    wire         mid_record;
    wire         limit_wait;
    wire [31:0]  drop_count;

    wire         fill_block;
    wire         close_hold;
    wire         flush_pending;
    wire         open_bank;
    wire [5:0]   open_slot;
    wire [6:0]   next_limit;
    wire [31:0]  deferral_count;
    wire         go_batch;
    wire         go_flush;
    wire [6:0]   compute_entries;
    wire [5:0]   lookup_entry;
    wire [6:0]   lookup_bucket;
    wire         lookup_deferred;
    wire [6:0]   stored_bucket;
    wire         stored_flag;
    wire         flag_set;
    wire         flag_clear;
    wire [6:0]   flag_bucket;
    wire         job_bank_request;
    wire         job_bank_select;
    wire         job_bank_write;
    wire [7:0]   job_bank_address;
    wire         job_bucket_request;
    wire         job_bucket_write;
    wire [7:0]   job_bucket_address;
    wire         job_source_bank;
    wire         job_conflict_next;

    wire         limit_write;
    wire [6:0]   limit_value;
    wire         flush_write;

    wire         sequencer_busy;
    wire [1:0]   mul_start;
    wire [1:0]   mul_busy;
    wire         inverter_start;
    wire         inverter_busy;
    wire         addsub_valid;
    wire [1:0]   stage_load;
    wire [2:0]   stage0_select;
    wire [2:0]   stage1_select;
    wire [4:0]   mul0_b_select;
    wire [3:0]   mul1_b_select;
    wire         lane_select;
    wire [3:0]   addsub_a_select;
    wire [2:0]   addsub_b_select;
    wire [2:0]   write_select;
    wire         compute_bank_request;
    wire         compute_bank_write;
    wire [7:0]   compute_bank_address;
    wire         compute_bucket_request;
    wire         compute_bucket_write;
    wire [7:0]   compute_bucket_address;
    wire         beat_toggle;
    wire [63:0]  beat_data;
    wire [31:0]  batch_count;
    wire [31:0]  exception_count;

    wire [1:0]   port_occupancy;
    wire         port_empty;

    wire [383:0] mul0_a;
    wire [383:0] mul0_b;
    wire [383:0] mul1_a;
    wire [383:0] mul1_b;
    wire [383:0] mul0_result;
    wire [383:0] mul1_result;
    wire [383:0] addsub_a;
    wire [383:0] addsub_b;
    wire [383:0] addsub_result;
    wire [383:0] inverter_result;
    wire [383:0] compute_write_data;
    wire [383:0] bank_capture;

    wire [2:0]   bank0_enable;
    wire         bank0_write;
    wire [7:0]   bank0_address;
    wire [383:0] bank0_write_data;
    wire [383:0] bank0_read_data;
    wire [2:0]   bank1_enable;
    wire         bank1_write;
    wire [7:0]   bank1_address;
    wire [383:0] bank1_write_data;
    wire [383:0] bank1_read_data;
    wire         bucket_enable;
    wire         bucket_write;
    wire [7:0]   bucket_address;
    wire [383:0] bucket_write_data;
    wire [383:0] bucket_read_data;
    wire [383:0] bucket_capture;

    // -------------------------------------------------------------------------
    // Point input and collision filter
    // -------------------------------------------------------------------------
    point_port u_point_port (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (scan_en),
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
        .limit_wait     (limit_wait),
        .drop_count     (drop_count)
    );

    collision_filter u_filter (
        .clk                (clk),
        .rst                (rst),
        .test_enable        (scan_en),
        .record_done        (record_done),
        .record_dropped     (record_dropped),
        .record_bucket      (record_bucket),
        .mid_record         (mid_record),
        .limit_wait         (limit_wait),
        .fill_block         (fill_block),
        .close_hold         (close_hold),
        .flush_pending      (flush_pending),
        .open_bank          (open_bank),
        .open_slot          (open_slot),
        .limit_write        (limit_write),
        .limit_value        (limit_value),
        .flush_write        (flush_write),
        .next_limit         (next_limit),
        .deferral_count     (deferral_count),
        .sequencer_busy     (sequencer_busy),
        .go_batch           (go_batch),
        .go_flush           (go_flush),
        .compute_entries    (compute_entries),
        .lookup_entry       (lookup_entry),
        .lookup_bucket      (lookup_bucket),
        .lookup_deferred    (lookup_deferred),
        .stored_bucket      (stored_bucket),
        .stored_flag        (stored_flag),
        .flag_set           (flag_set),
        .flag_clear         (flag_clear),
        .flag_bucket        (flag_bucket),
        .port_empty         (port_empty),
        .job_bank_request   (job_bank_request),
        .job_bank_select    (job_bank_select),
        .job_bank_write     (job_bank_write),
        .job_bank_address   (job_bank_address),
        .job_bucket_request (job_bucket_request),
        .job_bucket_write   (job_bucket_write),
        .job_bucket_address (job_bucket_address),
        .job_source_bank    (job_source_bank),
        .job_conflict_next  (job_conflict_next)
    );

    // -------------------------------------------------------------------------
    // Batch sequencer and staging
    // -------------------------------------------------------------------------
    batch_sequencer u_sequencer (
        .clk               (clk),
        .rst               (rst),
        .test_enable       (scan_en),
        .compute_enable    (compute_enable),
        .go_batch          (go_batch),
        .go_flush          (go_flush),
        .compute_entries   (compute_entries),
        .lookup_entry      (lookup_entry),
        .lookup_bucket     (lookup_bucket),
        .lookup_deferred   (lookup_deferred),
        .stored_bucket     (stored_bucket),
        .stored_flag       (stored_flag),
        .flag_set          (flag_set),
        .flag_clear        (flag_clear),
        .flag_bucket       (flag_bucket),
        .busy              (sequencer_busy),
        .job_conflict_next (job_conflict_next),
        .mul_busy          (mul_busy),
        .inverter_busy     (inverter_busy),
        .addsub_result     (addsub_result),
        .mul_start         (mul_start),
        .inverter_start    (inverter_start),
        .addsub_valid      (addsub_valid),
        .stage_load        (stage_load),
        .stage0_select     (stage0_select),
        .stage1_select     (stage1_select),
        .mul0_b_select     (mul0_b_select),
        .mul1_b_select     (mul1_b_select),
        .lane_select       (lane_select),
        .addsub_a_select   (addsub_a_select),
        .addsub_b_select   (addsub_b_select),
        .write_select      (write_select),
        .bank_request      (compute_bank_request),
        .bank_write        (compute_bank_write),
        .bank_address      (compute_bank_address),
        .bucket_request    (compute_bucket_request),
        .bucket_write      (compute_bucket_write),
        .bucket_address    (compute_bucket_address),
        .bank_capture      (bank_capture),
        .bucket_capture    (bucket_capture),
        .port_occupancy    (port_occupancy),
        .beat_toggle       (beat_toggle),
        .beat_data         (beat_data),
        .batch_count       (batch_count),
        .exception_count   (exception_count)
    );

    operand_stage u_operand_stage (
        .clk             (clk),
        .enable          (compute_enable),
        .test_enable     (scan_en),
        .stage_load      (stage_load),
        .stage0_select   (stage0_select),
        .stage1_select   (stage1_select),
        .mul0_b_select   (mul0_b_select),
        .mul1_b_select   (mul1_b_select),
        .lane_select     (lane_select),
        .addsub_a_select (addsub_a_select),
        .addsub_b_select (addsub_b_select),
        .write_select    (write_select),
        .bank_capture    (bank_capture),
        .bucket_capture  (bucket_capture),
        .mul0_result     (mul0_result),
        .mul1_result     (mul1_result),
        .addsub_result   (addsub_result),
        .inverter_result (inverter_result),
        .mul0_a          (mul0_a),
        .mul0_b          (mul0_b),
        .mul1_a          (mul1_a),
        .mul1_b          (mul1_b),
        .addsub_a        (addsub_a),
        .addsub_b        (addsub_b),
        .write_data      (compute_write_data)
    );

    // -------------------------------------------------------------------------
    // Arithmetic units
    // -------------------------------------------------------------------------
    mont_mul u_mul0 (
        .clk         (clk),
        .rst         (rst),
        .enable      (compute_enable),
        .test_enable (scan_en),
        .start       (mul_start[0]),
        .operand_a   (mul0_a),
        .operand_b   (mul0_b),
        .busy        (mul_busy[0]),
        .done        (),
        .result      (mul0_result)
    );

    mont_mul u_mul1 (
        .clk         (clk),
        .rst         (rst),
        .enable      (compute_enable),
        .test_enable (scan_en),
        .start       (mul_start[1]),
        .operand_a   (mul1_a),
        .operand_b   (mul1_b),
        .busy        (mul_busy[1]),
        .done        (),
        .result      (mul1_result)
    );

    // Every operation of the schedule is a difference
    mod_addsub u_addsub (
        .clk         (clk),
        .rst         (rst),
        .enable      (compute_enable),
        .test_enable (scan_en),
        .in_valid    (addsub_valid),
        .subtract    (1'b1),
        .operand_a   (addsub_a),
        .operand_b   (addsub_b),
        .out_valid   (),
        .result      (addsub_result)
    );

    gcd_inverter u_inverter (
        .clk         (clk),
        .rst         (rst),
        .enable      (compute_enable),
        .test_enable (scan_en),
        .start       (inverter_start),
        .operand     (mul0_result),
        .busy        (inverter_busy),
        .done        (),
        .error       (),
        .result      (inverter_result),
        .step_count  ()
    );

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------
    memory_arbiter u_memory_arbiter (
        .clk                    (clk),
        .rst                    (rst),
        .test_enable            (scan_en),
        .open_bank              (open_bank),
        .fill_write             (fill_write),
        .fill_mask              (fill_mask),
        .fill_field             (fill_field),
        .fill_slot              (open_slot),
        .fill_data              (fill_data),
        .job_bank_request       (job_bank_request),
        .job_bank_select        (job_bank_select),
        .job_bank_write         (job_bank_write),
        .job_bank_address       (job_bank_address),
        .job_bucket_request     (job_bucket_request),
        .job_bucket_write       (job_bucket_write),
        .job_bucket_address     (job_bucket_address),
        .job_source_bank        (job_source_bank),
        .compute_bank_request   (compute_bank_request),
        .compute_bank_write     (compute_bank_write),
        .compute_bank_address   (compute_bank_address),
        .compute_bucket_request (compute_bucket_request),
        .compute_bucket_write   (compute_bucket_write),
        .compute_bucket_address (compute_bucket_address),
        .compute_write_data     (compute_write_data),
        .bank0_enable           (bank0_enable),
        .bank0_write            (bank0_write),
        .bank0_address          (bank0_address),
        .bank0_write_data       (bank0_write_data),
        .bank0_read_data        (bank0_read_data),
        .bank1_enable           (bank1_enable),
        .bank1_write            (bank1_write),
        .bank1_address          (bank1_address),
        .bank1_write_data       (bank1_write_data),
        .bank1_read_data        (bank1_read_data),
        .bucket_enable          (bucket_enable),
        .bucket_write           (bucket_write),
        .bucket_address         (bucket_address),
        .bucket_write_data      (bucket_write_data),
        .bucket_read_data       (bucket_read_data),
        .compute_capture        (bank_capture),
        .bucket_capture         (bucket_capture)
    );

    // Bucket memory, then the two batch banks
    sram_256x128 u_bucket_ram0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bucket_enable),
        .write       (bucket_write),
        .address     (bucket_address),
        .write_data  (bucket_write_data[127:0]),
        .read_data   (bucket_read_data[127:0])
    );

    sram_256x128 u_bucket_ram1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bucket_enable),
        .write       (bucket_write),
        .address     (bucket_address),
        .write_data  (bucket_write_data[255:128]),
        .read_data   (bucket_read_data[255:128])
    );

    sram_256x128 u_bucket_ram2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bucket_enable),
        .write       (bucket_write),
        .address     (bucket_address),
        .write_data  (bucket_write_data[383:256]),
        .read_data   (bucket_read_data[383:256])
    );

    sram_256x128 u_bank0_ram0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank0_enable[0]),
        .write       (bank0_write),
        .address     (bank0_address),
        .write_data  (bank0_write_data[127:0]),
        .read_data   (bank0_read_data[127:0])
    );

    sram_256x128 u_bank0_ram1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank0_enable[1]),
        .write       (bank0_write),
        .address     (bank0_address),
        .write_data  (bank0_write_data[255:128]),
        .read_data   (bank0_read_data[255:128])
    );

    sram_256x128 u_bank0_ram2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank0_enable[2]),
        .write       (bank0_write),
        .address     (bank0_address),
        .write_data  (bank0_write_data[383:256]),
        .read_data   (bank0_read_data[383:256])
    );

    sram_256x128 u_bank1_ram0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank1_enable[0]),
        .write       (bank1_write),
        .address     (bank1_address),
        .write_data  (bank1_write_data[127:0]),
        .read_data   (bank1_read_data[127:0])
    );

    sram_256x128 u_bank1_ram1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank1_enable[1]),
        .write       (bank1_write),
        .address     (bank1_address),
        .write_data  (bank1_write_data[255:128]),
        .read_data   (bank1_read_data[255:128])
    );

    sram_256x128 u_bank1_ram2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank1_enable[2]),
        .write       (bank1_write),
        .address     (bank1_address),
        .write_data  (bank1_write_data[383:256]),
        .read_data   (bank1_read_data[383:256])
    );

    // -------------------------------------------------------------------------
    // Bucket output and register ring
    // -------------------------------------------------------------------------
    bucket_port u_bucket_port (
        .clk         (clk),
        .rst         (rst),
        .beat_toggle (beat_toggle),
        .beat_data   (beat_data),
        .occupancy   (port_occupancy),
        .empty       (port_empty),
        .bk_valid    (bk_valid),
        .bk_ready    (bk_ready),
        .bk_data     (bk_data)
    );

    ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .clk             (clk),
        .rst             (rst),
        .limit_write     (limit_write),
        .limit_value     (limit_value),
        .flush_write     (flush_write),
        .next_limit      (next_limit),
        .flush_busy      (flush_pending),
        .batch_count     (batch_count),
        .deferral_count  (deferral_count),
        .exception_count (exception_count),
        .drop_count      (drop_count)
    );

    // The layout flow stitches the scan chains
    assign scan_out = 8'd0;

endmodule
