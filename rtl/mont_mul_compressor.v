// =============================================================================
// mont_mul_compressor.v : carry-save reduction of many rows to fewer
// =============================================================================

module mont_mul_compressor #(
    parameter integer WIDTH    = 8,
    parameter integer ROWS     = 3,
    parameter integer OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    // -------------------------------------------------------------------------
    // Tree shape
    // -------------------------------------------------------------------------

    // Rows entering a level
    function integer level_rows;
        input integer level;
        integer count;
        integer index;
        begin
            count = ROWS;
            for (index = 0; index < level; index = index + 1)
                count = count - count / 3;
            level_rows = count;
        end
    endfunction

    // Index of a level's first row in the node array
    function integer level_base;
        input integer level;
        integer total;
        integer index;
        begin
            total = 0;
            for (index = 0; index < level; index = index + 1)
                total = total + level_rows(index);
            level_base = total;
        end
    endfunction

    function integer level_total;
        input integer row_count;
        integer count;
        begin
            level_total = 0;
            count = row_count;
            while (count > OUT_ROWS) begin
                count = count - count / 3;
                level_total = level_total + 1;
            end
        end
    endfunction

    localparam integer LEVELS = level_total(ROWS);
    localparam integer NODES  = level_base(LEVELS) + OUT_ROWS;

    wire [WIDTH-1:0] node [0:NODES-1];

    genvar level;
    genvar group;
    genvar row;

    // -------------------------------------------------------------------------
    // Levels of 3:2 compressors
    // -------------------------------------------------------------------------
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_input
            assign node[row] = rows[row*WIDTH +: WIDTH];
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer IN_BASE  = level_base(level);
            localparam integer OUT_BASE = level_base(level + 1);
            localparam integer GROUPS   = level_rows(level) / 3;
            localparam integer PASSED   = level_rows(level) - 3 * GROUPS;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] first    = node[IN_BASE + 3*group];
                wire [WIDTH-1:0] second   = node[IN_BASE + 3*group + 1];
                wire [WIDTH-1:0] third    = node[IN_BASE + 3*group + 2];
                wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

                // Carries out of the top column are dropped, since the sum fits
                assign node[OUT_BASE + 2*group]     = first ^ second ^ third;
                assign node[OUT_BASE + 2*group + 1] = {majority[WIDTH-2:0], 1'b0};
            end

            for (row = 0; row < PASSED; row = row + 1) begin : g_pass
                assign node[OUT_BASE + 2*GROUPS + row] = node[IN_BASE + 3*GROUPS + row];
            end
        end
    endgenerate

    generate
        for (row = 0; row < OUT_ROWS; row = row + 1) begin : g_output
            assign reduced[row*WIDTH +: WIDTH] = node[level_base(LEVELS) + row];
        end
    endgenerate

endmodule
