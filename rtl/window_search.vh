// =============================================================================
// window_search.vh : nearest set entries below and above a bound
// =============================================================================

// Both searches reduce the 64 entries in a tree of six levels. Node n of a
// level joins nodes 2n and 2n + 1 of the level below, in place, so each level
// is one found bit and one index select deep, with no chain along the entries.

function [6:0] highest_below;
    input [63:0] mask;
    input [5:0]  bound;
    reg   [63:0]  found;
    reg   [383:0] index;
    integer level;
    integer node;
    begin
        for (node = 0; node < 64; node = node + 1) begin
            found[node] = mask[node] && (node < bound);
            index[node*6 +: 6] = 6'd0;
        end
        for (level = 0; level < 6; level = level + 1) begin
            for (node = 0; node < (32 >> level); node = node + 1) begin
                index[node*6 +: 6] = found[2*node + 1] ? (index[(2*node + 1)*6 +: 6] | (6'd1 << level))
                                                       : index[(2*node)*6 +: 6];
                found[node] = found[2*node] | found[2*node + 1];
            end
        end
        highest_below = {found[0], index[5:0]};
    end
endfunction

// No entry above the bound gives 0, as from highest_below
function [6:0] lowest_above;
    input [63:0] mask;
    input [5:0]  bound;
    reg   [63:0]  found;
    reg   [383:0] index;
    integer level;
    integer node;
    begin
        for (node = 0; node < 64; node = node + 1) begin
            found[node] = mask[node] && (node > bound);
            index[node*6 +: 6] = 6'd0;
        end
        for (level = 0; level < 6; level = level + 1) begin
            for (node = 0; node < (32 >> level); node = node + 1) begin
                index[node*6 +: 6] = found[2*node] ? index[(2*node)*6 +: 6]
                                                   : ({6{found[2*node + 1]}} & (index[(2*node + 1)*6 +: 6] | (6'd1 << level)));
                found[node] = found[2*node] | found[2*node + 1];
            end
        end
        lowest_above = {found[0], index[5:0]};
    end
endfunction
