// =============================================================================
// point_port.v : west point input, beat assembly and range check
// =============================================================================

module point_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    input  wire         pt_valid,
    output wire         pt_ready,
    input  wire [63:0]  pt_data,

    input  wire         fill_block,
    input  wire         close_hold,
    input  wire         flush_pending,

    output wire         fill_write,
    output wire [2:0]   fill_mask,
    output wire         fill_field,
    output wire [127:0] fill_data,

    output wire         record_done,
    output wire         record_dropped,
    output wire [6:0]   record_bucket,
    output wire         mid_record,
    output wire         limit_wait,
    output wire [31:0]  drop_count
);

    `include "engine_params.vh"

    localparam [3:0] LAST_BEAT = 4'd12;

    reg         ready_q;
    reg         beat_valid_q;
    reg  [3:0]  beat_q;
    reg  [3:0]  count_q;
    reg  [63:0] data_q;
    reg  [63:0] hold_q;
    reg  [6:0]  bucket_q;
    reg         infinity_q;
    reg         below_q;
    reg         x_below_q;
    reg  [31:0] drop_count_q;
    reg         fill_write_q;
    reg  [2:0]  fill_mask_q;
    reg         fill_field_q;

    wire accept = pt_valid & ready_q & ~rst;

    // -------------------------------------------------------------------------
    // Beat counter and ready
    // -------------------------------------------------------------------------
    wire [3:0] count_next = accept ? ((count_q == LAST_BEAT) ? 4'd0 : count_q + 4'd1) : count_q;
    wire       last_taken = accept & (count_q == LAST_BEAT);
    wire       last_settle = beat_valid_q & (beat_q == LAST_BEAT);
    wire       hold_last = (count_next == LAST_BEAT) & close_hold;
    wire       hold_boundary = (count_next == 4'd0) & flush_pending;

    // The two cycles after a last beat give the filter time to decide, and
    // pt_ready then follows its registered state.
    wire ready_next = ~fill_block & ~hold_last & ~hold_boundary & ~last_taken & ~last_settle;

    // The bank write of an even beat is decided from the beat count as the
    // beat is taken, so that the SRAM selects leave registers.
    wire       fill_write_next = accept & (count_q != 4'd0) & ~count_q[0];
    wire [3:0] pair_next = (count_q >> 1) - 4'd1;
    wire [2:0] fill_mask_next = ((pair_next == 4'd0) | (pair_next == 4'd3)) ? 3'b001 :
                                ((pair_next == 4'd1) | (pair_next == 4'd4)) ? 3'b010 : 3'b100;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            count_q <= 4'd0;
            beat_valid_q <= 1'b0;
            fill_write_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            count_q <= count_next;
            beat_valid_q <= accept;
            fill_write_q <= fill_write_next;
        end
    end

    // -------------------------------------------------------------------------
    // Beat registers
    // -------------------------------------------------------------------------
    // The data register at the pin gap loads in every cycle, with no logic in
    // front of it, and is read only in the cycle after a beat is taken. The
    // previous beat's word moves to hold_q in that cycle.
    wire beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge clk) begin
        data_q <= pt_data;
        if (beat_valid_q)
            hold_q <= data_q;
    end

    always @(posedge beat_clk) begin
        beat_q <= count_q;
        fill_mask_q <= fill_mask_next;
        fill_field_q <= (count_q > 4'd6);
    end

    // Bit 7 of beat 0 marks a point at infinity. The flag loads with the
    // bucket index and holds to the record's end.
    always @(posedge clk) begin
        if (beat_valid_q & (beat_q == 4'd0)) begin
            bucket_q   <= data_q[6:0];
            infinity_q <= data_q[7];
        end
    end

    // -------------------------------------------------------------------------
    // Range check, one word a beat, least significant first
    // -------------------------------------------------------------------------
    wire [2:0]  word_index = (beat_q > 4'd6) ? beat_q[2:0] - 3'd7 : beat_q[2:0] - 3'd1;
    reg  [63:0] modulus_word;

    always @* begin
        case (word_index)
            3'd0:    modulus_word = FIELD_P[63:0];
            3'd1:    modulus_word = FIELD_P[127:64];
            3'd2:    modulus_word = FIELD_P[191:128];
            3'd3:    modulus_word = FIELD_P[255:192];
            3'd4:    modulus_word = FIELD_P[319:256];
            default: modulus_word = FIELD_P[383:320];
        endcase
    end
    wire        first_word = (beat_q == 4'd1) | (beat_q == 4'd7);
    wire        below_carry = first_word ? 1'b0 : below_q;
    wire        word_below = (data_q < modulus_word) | ((data_q == modulus_word) & below_carry);

    always @(posedge clk) begin
        if (beat_valid_q & (beat_q != 4'd0))
            below_q <= word_below;
        if (beat_valid_q & (beat_q == 4'd6))
            x_below_q <= word_below;
    end

    // A record at infinity is dropped like one out of range, but only a
    // record out of range and not at infinity counts in DROPS.
    wire in_range = x_below_q & word_below;

    assign record_done = last_settle;
    assign record_dropped = ~in_range | infinity_q;
    assign record_bucket = bucket_q;
    assign mid_record = (count_q != 4'd0) | last_settle;

    // A new limit must not land between the cycle that raises pt_ready for a
    // last beat and the filter's decision on that record, or the hold and the
    // entry would use different limits. It may land while a last beat is held.
    // Offering beat 11 counts as raising pt_ready for the last beat, which
    // keeps pt_valid out of this term and off the limit registers.
    wire eleven_offered = ready_q & (count_q == LAST_BEAT - 4'd1);
    wire last_offered = ready_q & (count_q == LAST_BEAT);
    wire last_release = ~ready_q & (count_q == LAST_BEAT) & ~fill_block & ~close_hold;

    assign limit_wait = eleven_offered | last_offered | last_release | last_settle;

    always @(posedge clk) begin
        if (rst)
            drop_count_q <= 32'd0;
        else if (record_done & ~in_range & ~infinity_q)
            drop_count_q <= drop_count_q + 32'd1;
    end

    // -------------------------------------------------------------------------
    // Bank writes, one SRAM per pair of words
    // -------------------------------------------------------------------------
    assign fill_write = fill_write_q;
    assign fill_mask = fill_mask_q;
    assign fill_field = fill_field_q;
    assign fill_data = {data_q, hold_q};

    assign pt_ready = ready_q & ~rst;
    assign drop_count = drop_count_q;

endmodule
