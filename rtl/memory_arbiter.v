// =============================================================================
// memory_arbiter.v : memory port priority and read capture registers
// =============================================================================

module memory_arbiter (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    input  wire         open_bank,

    // Fill path, into the open bank
    input  wire         fill_write,
    input  wire [2:0]   fill_mask,
    input  wire         fill_field,
    input  wire [5:0]   fill_slot,
    input  wire [127:0] fill_data,

    // Store and copy jobs
    input  wire         job_bank_request,
    input  wire         job_bank_select,
    input  wire         job_bank_write,
    input  wire [7:0]   job_bank_address,
    input  wire         job_bucket_request,
    input  wire         job_bucket_write,
    input  wire [7:0]   job_bucket_address,
    input  wire         job_source_bank,

    // Compute, on the computing bank and the bucket memory
    input  wire         compute_bank_request,
    input  wire         compute_bank_write,
    input  wire [7:0]   compute_bank_address,
    input  wire         compute_bucket_request,
    input  wire         compute_bucket_write,
    input  wire [7:0]   compute_bucket_address,
    input  wire [383:0] compute_write_data,

    // SRAM pins, three SRAMs a memory
    output wire [2:0]   bank0_enable,
    output wire         bank0_write,
    output wire [7:0]   bank0_address,
    output wire [383:0] bank0_write_data,
    input  wire [383:0] bank0_read_data,
    output wire [2:0]   bank1_enable,
    output wire         bank1_write,
    output wire [7:0]   bank1_address,
    output wire [383:0] bank1_write_data,
    input  wire [383:0] bank1_read_data,
    output wire         bucket_enable,
    output wire         bucket_write,
    output wire [7:0]   bucket_address,
    output wire [383:0] bucket_write_data,
    input  wire [383:0] bucket_read_data,

    // Captured read data
    output wire [383:0] compute_capture,
    output wire [383:0] bucket_capture
);

    `include "engine_params.vh"

    localparam integer GROUP_BITS  = 128;
    localparam integer GROUP_COUNT = FIELD_BITS / GROUP_BITS;

    wire [383:0] job_capture;

    wire [7:0] fill_address = {fill_slot, 1'b0, fill_field};

    // -------------------------------------------------------------------------
    // Bank 0
    // -------------------------------------------------------------------------
    wire bank0_fill = fill_write & ~open_bank;
    wire bank0_job = job_bank_request & ~job_bank_select;
    wire bank0_compute = compute_bank_request & open_bank;

    assign bank0_enable = bank0_fill ? fill_mask : {3{bank0_job | bank0_compute}};
    assign bank0_write = bank0_fill | (bank0_job ? job_bank_write : compute_bank_write);
    assign bank0_address = bank0_fill ? fill_address : (bank0_job ? job_bank_address : compute_bank_address);
    assign bank0_write_data = bank0_fill ? {3{fill_data}} : (bank0_job ? job_capture : compute_write_data);

    // -------------------------------------------------------------------------
    // Bank 1
    // -------------------------------------------------------------------------
    wire bank1_fill = fill_write & open_bank;
    wire bank1_job = job_bank_request & job_bank_select;
    wire bank1_compute = compute_bank_request & ~open_bank;

    assign bank1_enable = bank1_fill ? fill_mask : {3{bank1_job | bank1_compute}};
    assign bank1_write = bank1_fill | (bank1_job ? job_bank_write : compute_bank_write);
    assign bank1_address = bank1_fill ? fill_address : (bank1_job ? job_bank_address : compute_bank_address);
    assign bank1_write_data = bank1_fill ? {3{fill_data}} : (bank1_job ? job_capture : compute_write_data);

    // -------------------------------------------------------------------------
    // Bucket memory
    // -------------------------------------------------------------------------
    assign bucket_enable = job_bucket_request | compute_bucket_request;
    assign bucket_write = job_bucket_request ? job_bucket_write : compute_bucket_write;
    assign bucket_address = job_bucket_request ? job_bucket_address : compute_bucket_address;
    assign bucket_write_data = job_bucket_request ? job_capture : compute_write_data;

    // -------------------------------------------------------------------------
    // Reads in flight
    // -------------------------------------------------------------------------
    // Bank data is captured by requester, not by bank, so that the operand
    // selects of the compute see one register with no bank choice in front.
    // The gate enables have flops of their own, apart from the data selects.
    wire bank0_read = bank0_enable[0] & ~bank0_write;
    wire bank1_read = bank1_enable[0] & ~bank1_write;

    reg  job_read1_q;
    reg  compute_read1_q;
    reg  bucket_read_q;
    reg  job_load_q;
    reg  compute_load_q;

    always @(posedge clk) begin
        if (rst) begin
            job_read1_q <= 1'b0;
            compute_read1_q <= 1'b0;
            bucket_read_q <= 1'b0;
            job_load_q <= 1'b0;
            compute_load_q <= 1'b0;
        end else begin
            job_read1_q <= bank1_read & bank1_job;
            compute_read1_q <= bank1_read & ~bank1_job;
            bucket_read_q <= bucket_enable & ~bucket_write;
            job_load_q <= (bank0_read & bank0_job) | (bank1_read & bank1_job);
            compute_load_q <= (bank0_read & ~bank0_job) | (bank1_read & ~bank1_job);
        end
    end

    wire [383:0] job_read_data = job_read1_q ? bank1_read_data : bank0_read_data;
    wire [383:0] compute_read_data = compute_read1_q ? bank1_read_data : bank0_read_data;

    // -------------------------------------------------------------------------
    // Capture registers, one clock gate per SRAM width
    // -------------------------------------------------------------------------
    // The gates open on a read alone and never on the stall, so data that
    // returns while the compute is stalled waits here until it is used.
    genvar group;
    generate
        for (group = 0; group < GROUP_COUNT; group = group + 1) begin : g_group
            wire                  job_clk;
            wire                  compute_clk;
            wire                  bucket_clk;
            reg  [GROUP_BITS-1:0] job_bits;
            reg  [GROUP_BITS-1:0] compute_bits;
            reg  [GROUP_BITS-1:0] bucket_bits;

            clock_gate u_job_gate (
                .clk         (clk),
                .enable      (job_load_q),
                .test_enable (test_enable),
                .gated_clk   (job_clk)
            );

            clock_gate u_compute_gate (
                .clk         (clk),
                .enable      (compute_load_q),
                .test_enable (test_enable),
                .gated_clk   (compute_clk)
            );

            clock_gate u_bucket_gate (
                .clk         (clk),
                .enable      (bucket_read_q),
                .test_enable (test_enable),
                .gated_clk   (bucket_clk)
            );

            always @(posedge job_clk)
                job_bits <= job_read_data[group*GROUP_BITS +: GROUP_BITS];

            always @(posedge compute_clk)
                compute_bits <= compute_read_data[group*GROUP_BITS +: GROUP_BITS];

            always @(posedge bucket_clk)
                bucket_bits <= bucket_read_data[group*GROUP_BITS +: GROUP_BITS];

            assign job_capture[group*GROUP_BITS +: GROUP_BITS] = job_bits;
            assign compute_capture[group*GROUP_BITS +: GROUP_BITS] = compute_bits;
            assign bucket_capture[group*GROUP_BITS +: GROUP_BITS] = bucket_bits;
        end
    endgenerate

endmodule
