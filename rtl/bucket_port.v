// =============================================================================
// bucket_port.v : east bucket output with two-beat skid buffer
// =============================================================================

module bucket_port (
    input  wire        clk,
    input  wire        rst,

    // Beats from the compute, one a change of the toggle
    input  wire        beat_toggle,
    input  wire [63:0] beat_data,
    output wire [1:0]  occupancy,
    output wire        empty,

    output wire        bk_valid,
    input  wire        bk_ready,
    output wire [63:0] bk_data
);

    `include "engine_params.vh"

    reg        seen_toggle_q;
    reg        head_valid_q;
    reg        tail_valid_q;
    reg [63:0] head_q;
    reg [63:0] tail_q;

    wire push = (beat_toggle != seen_toggle_q);

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------
    // The head drives the port. A push goes to the head when it is free or
    // leaving, otherwise to the tail. The next state is formed for both values
    // of bk_ready, which then only selects one, since it arrives late from the
    // east edge.
    wire head_from_tail_ready = tail_valid_q;
    wire head_from_push_ready = ~tail_valid_q & push;
    wire tail_from_push_ready = push & ~head_from_push_ready;

    wire head_from_tail_wait = ~head_valid_q & tail_valid_q;
    wire head_from_push_wait = ~head_valid_q & ~tail_valid_q & push;
    wire tail_from_push_wait = push & ~head_from_push_wait & (~tail_valid_q | head_from_tail_wait);

    wire head_valid_ready = head_from_tail_ready | head_from_push_ready;
    wire tail_valid_ready = tail_from_push_ready;
    wire head_valid_wait = head_from_tail_wait | head_from_push_wait | head_valid_q;
    wire tail_valid_wait = tail_from_push_wait | (tail_valid_q & ~head_from_tail_wait);

    wire [63:0] head_ready = head_from_tail_ready ? tail_q : (head_from_push_ready ? beat_data : head_q);
    wire [63:0] tail_ready = tail_from_push_ready ? beat_data : tail_q;
    wire [63:0] head_wait = head_from_tail_wait ? tail_q : (head_from_push_wait ? beat_data : head_q);
    wire [63:0] tail_wait = tail_from_push_wait ? beat_data : tail_q;

    always @(posedge clk) begin
        if (rst) begin
            seen_toggle_q <= 1'b0;
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            seen_toggle_q <= beat_toggle;
            head_valid_q <= bk_ready ? head_valid_ready : head_valid_wait;
            tail_valid_q <= bk_ready ? tail_valid_ready : tail_valid_wait;
        end
    end

    always @(posedge clk) begin
        head_q <= bk_ready ? head_ready : head_wait;
        tail_q <= bk_ready ? tail_ready : tail_wait;
    end

    assign occupancy = {1'b0, head_valid_q} + {1'b0, tail_valid_q} + {1'b0, push};
    assign empty = ~head_valid_q & ~tail_valid_q & ~push;
    assign bk_valid = head_valid_q & ~rst;
    assign bk_data = head_q;

endmodule
