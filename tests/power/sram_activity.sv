// =============================================================================
// sram_activity.sv : share of clk cycles in which each SRAM is enabled
// =============================================================================

`timescale 1ns / 1ps

// Bound into every SRAM wrapper for a simulator run of the top-level
// testbench (make sram-activity). It counts the rising edges of the wrapper's
// ungated clk over the whole run, and those at which enable is high, and
// prints both at the end; scripts/sram_activity.py turns the lines into the
// table of doc/plan.rst. An enable that is X or Z at an edge is counted apart
// and fails the script.
module sram_activity (
    input wire clk,
    input wire enable
);

    longint unsigned cycles  = 0;
    longint unsigned enabled = 0;
    longint unsigned unknown = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable === 1'b1)
            enabled <= enabled + 1;
        else if (enable !== 1'b0)
            unknown <= unknown + 1;
    end

    final
        $display("sram_activity %m cycles %0d enabled %0d unknown %0d", cycles, enabled, unknown);

endmodule

bind sram_256x128 sram_activity u_sram_activity (
    .clk    (clk),
    .enable (enable)
);
