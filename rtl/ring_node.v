// =============================================================================
// ring_node.v : register ring node and its clock crossings
// =============================================================================

module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,
    input  wire        clk,
    input  wire        rst,
    output wire        limit_write,
    output wire [6:0]  limit_value,
    output wire        flush_write,
    input  wire [6:0]  next_limit,
    input  wire        flush_busy,
    input  wire [31:0] batch_count,
    input  wire [31:0] deferral_count,
    input  wire [31:0] exception_count,
    input  wire [31:0] drop_count
);

    `include "engine_params.vh"

    // Addresses
    localparam [5:0] ADDRESS_LIMIT  = 6'h00;
    localparam [5:0] ADDRESS_FLUSH  = 6'h01;
    localparam [5:0] ADDRESS_STATUS = 6'h02;
    localparam [5:0] ADDRESS_DIGITS = 6'h03;

    // Response statuses
    localparam [1:0] STATUS_DONE    = 2'd0;
    localparam [1:0] STATUS_RESET   = 2'd1;
    localparam [1:0] STATUS_BUSY    = 2'd2;
    localparam [1:0] STATUS_INVALID = 2'd3;

    localparam [15:0] DIGITS_VALUE = DIGIT_BITS[15:0];

    // -------------------------------------------------------------------------
    // Compute reset seen from the ring
    // -------------------------------------------------------------------------

    wire compute_reset_seen;

    sync_cell u_compute_reset_sync (
        .clk      (ring_clk),
        .data_in  (rst),
        .data_out (compute_reset_seen)
    );

    // -------------------------------------------------------------------------
    // Crossings
    // -------------------------------------------------------------------------

    wire        command_start;
    wire        command_busy;
    wire        command_flush_pending;
    wire        flush_acknowledged;
    wire [6:0]  snapshot_limit;
    wire        snapshot_flush_busy;
    wire [31:0] snapshot_batches;
    wire [31:0] snapshot_deferrals;
    wire [31:0] snapshot_exceptions;
    wire [31:0] snapshot_drops;
    wire        snapshot_renewed;
    wire        in_flush;

    ring_command_crossing u_command (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .cancel             (compute_reset_seen),
        .start              (command_start),
        .start_limit        (ring_in_data[6:0]),
        .start_flush        (in_flush),
        .busy               (command_busy),
        .flush_pending      (command_flush_pending),
        .flush_acknowledged (flush_acknowledged),
        .clk                (clk),
        .rst                (rst),
        .limit_write        (limit_write),
        .limit_value        (limit_value),
        .flush_write        (flush_write)
    );

    ring_snapshot_crossing u_snapshot (
        .clk                 (clk),
        .rst                 (rst),
        .next_limit          (next_limit),
        .flush_busy          (flush_busy),
        .batch_count         (batch_count),
        .deferral_count      (deferral_count),
        .exception_count     (exception_count),
        .drop_count          (drop_count),
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .snapshot_limit      (snapshot_limit),
        .snapshot_flush_busy (snapshot_flush_busy),
        .snapshot_batches    (snapshot_batches),
        .snapshot_deferrals  (snapshot_deferrals),
        .snapshot_exceptions (snapshot_exceptions),
        .snapshot_drops      (snapshot_drops),
        .snapshot_renewed    (snapshot_renewed)
    );

    // -------------------------------------------------------------------------
    // Flush status
    // -------------------------------------------------------------------------

    reg  [1:0] renewals_left;
    wire       flush_status;

    // After the acknowledge is seen, the second renewal is the first snapshot
    // certain to be taken after the flush command reached the compute side.
    always @(posedge ring_clk) begin
        if (ring_rst | compute_reset_seen)
            renewals_left <= 2'd0;
        else if (flush_acknowledged)
            renewals_left <= 2'd2;
        else if (snapshot_renewed & (renewals_left != 2'd0))
            renewals_left <= renewals_left - 2'd1;
    end

    assign flush_status = ~compute_reset_seen & (command_flush_pending | (renewals_left != 2'd0) | snapshot_flush_busy);

    // -------------------------------------------------------------------------
    // Request decode
    // -------------------------------------------------------------------------

    wire        in_response;
    wire [5:0]  in_hop;
    wire        in_write;
    wire [5:0]  in_address;
    wire [15:0] in_value;
    wire        addressed;
    wire        counter_address;
    wire        known_address;
    wire        writable_address;
    wire        access_valid;
    wire        compute_address;
    wire        in_limit;
    wire        limit_in_range;
    wire        command_refused;

    assign in_response = ring_in_data[31];
    assign in_hop = ring_in_data[30:25];
    assign in_write = ring_in_data[24];
    assign in_address = ring_in_data[21:16];
    assign in_value = ring_in_data[15:0];

    assign addressed = ring_in_valid & ~in_response & (in_hop == 6'd0);

    assign counter_address = (in_address[5:3] == 3'b001);
    assign known_address = (in_address[5:2] == 4'b0000) | counter_address;
    assign writable_address = (in_address == ADDRESS_LIMIT) | (in_address == ADDRESS_FLUSH);
    assign access_valid = known_address & (in_write ? writable_address : (in_address != ADDRESS_FLUSH));
    assign compute_address = (in_address != ADDRESS_STATUS) & (in_address != ADDRESS_DIGITS);

    // Only bit 0 of a FLUSH write counts, and a write of 0 is done with no effect
    assign in_limit = in_write & (in_address == ADDRESS_LIMIT);
    assign in_flush = in_write & (in_address == ADDRESS_FLUSH) & in_value[0];
    assign limit_in_range = (in_value != 16'd0) & (in_value <= 16'd64);
    assign command_refused = command_busy | (in_flush & flush_status);

    reg [1:0] response_status;

    always @(*) begin
        if (~access_valid)
            response_status = STATUS_INVALID;
        else if (compute_address & compute_reset_seen)
            response_status = STATUS_RESET;
        else if (in_limit & ~limit_in_range)
            response_status = STATUS_INVALID;
        else if ((in_limit | in_flush) & command_refused)
            response_status = STATUS_BUSY;
        else
            response_status = STATUS_DONE;
    end

    assign command_start = addressed & (response_status == STATUS_DONE) & (in_limit | in_flush);

    // -------------------------------------------------------------------------
    // Read data and counter holding register
    // -------------------------------------------------------------------------

    reg  [31:0] selected_counter;
    reg  [15:0] counter_hold;
    reg  [15:0] read_value;
    wire        low_read;

    always @(*) begin
        case (in_address[2:1])
            2'd0:    selected_counter = snapshot_batches;
            2'd1:    selected_counter = snapshot_deferrals;
            2'd2:    selected_counter = snapshot_exceptions;
            default: selected_counter = snapshot_drops;
        endcase
    end

    assign low_read = addressed & ~in_write & counter_address & ~in_address[0] & (response_status == STATUS_DONE);

    // The compute reset clears the counters, so it clears the held half too
    always @(posedge ring_clk) begin
        if (ring_rst | compute_reset_seen)
            counter_hold <= 16'd0;
        else if (low_read)
            counter_hold <= selected_counter[31:16];
    end

    always @(*) begin
        case (in_address)
            ADDRESS_LIMIT:  read_value = {9'd0, snapshot_limit};
            ADDRESS_STATUS: read_value = {13'd0, command_busy, flush_status, compute_reset_seen};
            ADDRESS_DIGITS: read_value = DIGITS_VALUE;
            default:        read_value = in_address[0] ? counter_hold : selected_counter[15:0];
        endcase
    end

    // -------------------------------------------------------------------------
    // Output stage
    // -------------------------------------------------------------------------

    reg  [15:0] response_value;
    reg  [31:0] next_data;
    reg         out_valid;
    reg  [31:0] out_data;

    always @(*) begin
        if (response_status != STATUS_DONE)
            response_value = 16'd0;
        else if (in_write)
            response_value = in_value;
        else
            response_value = read_value;
    end

    // Responses and empty slots pass unchanged, other requests lose one hop
    always @(*) begin
        if (addressed)
            next_data = {1'b1, in_hop, in_write, response_status, in_address, response_value};
        else if (ring_in_valid & ~in_response)
            next_data = {1'b0, in_hop - 6'd1, ring_in_data[24:0]};
        else
            next_data = ring_in_data;
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_valid <= ring_in_valid;
            out_data <= next_data;
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

endmodule
