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
    wire pop = head_valid_q & bk_ready;

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------
    // The head drives the port. A push goes to the head when it is free or
    // leaving, otherwise to the tail.
    wire head_free = ~head_valid_q | pop;
    wire head_from_tail = head_free & tail_valid_q;
    wire head_from_push = head_free & ~tail_valid_q & push;
    wire tail_from_push = push & ~head_from_push & (~tail_valid_q | head_from_tail);

    always @(posedge clk) begin
        if (rst) begin
            seen_toggle_q <= 1'b0;
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            seen_toggle_q <= beat_toggle;
            head_valid_q <= head_from_tail | head_from_push | (head_valid_q & ~pop);
            tail_valid_q <= tail_from_push | (tail_valid_q & ~head_from_tail);
        end
    end

    always @(posedge clk) begin
        if (head_from_tail)
            head_q <= tail_q;
        else if (head_from_push)
            head_q <= beat_data;
        if (tail_from_push)
            tail_q <= beat_data;
    end

    assign occupancy = {1'b0, head_valid_q} + {1'b0, tail_valid_q} + {1'b0, push};
    assign empty = ~head_valid_q & ~tail_valid_q & ~push;
    assign bk_valid = head_valid_q & ~rst;
    assign bk_data = head_q;

endmodule
