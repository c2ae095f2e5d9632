// =============================================================================
// ring_snapshot_crossing.v : double-buffered compute snapshot for the ring
// =============================================================================

module ring_snapshot_crossing (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  next_limit,
    input  wire        flush_busy,
    input  wire [31:0] batch_count,
    input  wire [31:0] deferral_count,
    input  wire [31:0] exception_count,
    input  wire [31:0] drop_count,
    input  wire        ring_clk,
    input  wire        ring_rst,
    output wire [6:0]  snapshot_limit,
    output wire        snapshot_flush_busy,
    output wire [31:0] snapshot_batches,
    output wire [31:0] snapshot_deferrals,
    output wire [31:0] snapshot_exceptions,
    output wire [31:0] snapshot_drops,
    output wire        snapshot_renewed
);

    localparam integer SNAPSHOT_BITS = 136;

    // -------------------------------------------------------------------------
    // Compute side
    // -------------------------------------------------------------------------

    wire [SNAPSHOT_BITS-1:0] live;
    reg  [SNAPSHOT_BITS-1:0] buffer_zero;
    reg  [SNAPSHOT_BITS-1:0] buffer_one;
    reg                      newest;
    wire                     ring_newest;
    wire                     newest_seen;
    wire                     ring_reset_seen;
    wire                     both_resets;
    wire                     renew;

    assign live = {flush_busy, next_limit, drop_count, exception_count, deferral_count, batch_count};

    sync_cell u_ring_reset_sync (
        .clk      (clk),
        .data_in  (ring_rst),
        .data_out (ring_reset_seen)
    );

    sync_cell u_newest_return_sync (
        .clk      (clk),
        .data_in  (ring_newest),
        .data_out (newest_seen)
    );

    // A buffer is rewritten only after the ring side has been seen to select
    // the other one, so the ring side always reads a buffer at rest.
    assign renew = (newest == newest_seen);

    // The renewal keeps running through a compute reset alone and stores the
    // reset values. Only both resets together restart it, because forcing the
    // index could hand the ring side a buffer that is being written.
    assign both_resets = rst & ring_reset_seen;

    always @(posedge clk) begin
        if (both_resets)
            newest <= 1'b0;
        else if (renew)
            newest <= ~newest;
    end

    // Buffers load only when selected for renewal, so they carry no reset
    always @(posedge clk) begin
        if (both_resets | (renew & newest))
            buffer_zero <= live;
    end

    always @(posedge clk) begin
        if (~both_resets & renew & ~newest)
            buffer_one <= live;
    end

    // -------------------------------------------------------------------------
    // Ring side
    // -------------------------------------------------------------------------

    wire [SNAPSHOT_BITS-1:0] selected;
    reg                      ring_newest_last;

    sync_cell u_newest_sync (
        .clk      (ring_clk),
        .data_in  (newest),
        .data_out (ring_newest)
    );

    // Read straight from the held buffer, which saves a ring cycle of age
    assign selected = ring_newest ? buffer_one : buffer_zero;

    always @(posedge ring_clk) begin
        if (ring_rst)
            ring_newest_last <= 1'b0;
        else
            ring_newest_last <= ring_newest;
    end

    assign snapshot_renewed = ring_newest ^ ring_newest_last;

    assign snapshot_batches = selected[31:0];
    assign snapshot_deferrals = selected[63:32];
    assign snapshot_exceptions = selected[95:64];
    assign snapshot_drops = selected[127:96];
    assign snapshot_limit = selected[134:128];
    assign snapshot_flush_busy = selected[135];

endmodule
