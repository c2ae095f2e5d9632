// =============================================================================
// ring_command_crossing.v : ring command handshake into the compute clock
// =============================================================================

module ring_command_crossing (
    input  wire       ring_clk,
    input  wire       ring_rst,
    input  wire       cancel,
    input  wire       start,
    input  wire [6:0] start_limit,
    input  wire       start_flush,
    output wire       busy,
    output wire       flush_pending,
    output wire       flush_acknowledged,
    input  wire       clk,
    input  wire       rst,
    output wire       limit_write,
    output wire [6:0] limit_value,
    output wire       flush_write
);

    // -------------------------------------------------------------------------
    // Ring side
    // -------------------------------------------------------------------------

    reg        request;
    reg  [6:0] held_limit;
    reg        held_flush;
    reg        acknowledge;
    wire       acknowledge_seen;

    sync_cell u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // A compute reset seen on the ring side withdraws the request, so the
    // compute side finds it low when its own reset ends.
    always @(posedge ring_clk) begin
        if (ring_rst)
            request <= 1'b0;
        else if (cancel)
            request <= 1'b0;
        else if (start)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    // The payload has no reset, so a ring reset cannot change it while the
    // compute side is sampling it.
    always @(posedge ring_clk) begin
        if (start) begin
            held_limit <= start_limit;
            held_flush <= start_flush;
        end
    end

    assign busy = request | acknowledge_seen;
    assign flush_pending = request & held_flush;
    assign flush_acknowledged = request & acknowledge_seen & held_flush;

    // -------------------------------------------------------------------------
    // Compute side
    // -------------------------------------------------------------------------

    wire       request_seen;
    wire       deliver;
    reg        strobe;
    reg  [6:0] command_limit;
    reg        command_flush;

    sync_cell u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign deliver = request_seen & ~acknowledge;

    always @(posedge clk) begin
        if (rst)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_seen;
    end

    always @(posedge clk) begin
        if (rst)
            strobe <= 1'b0;
        else
            strobe <= deliver;
    end

    // Payload capture, enabled by the synchronized request
    always @(posedge clk) begin
        if (rst) begin
            command_limit <= 7'd64;
            command_flush <= 1'b0;
        end else if (deliver) begin
            command_limit <= held_limit;
            command_flush <= held_flush;
        end
    end

    // A strobe launched on the edge that raises rst is masked, so that no
    // command reaches the compute logic in a reset cycle.
    assign limit_write = strobe & ~command_flush & ~rst;
    assign flush_write = strobe & command_flush & ~rst;
    assign limit_value = command_limit;

endmodule
