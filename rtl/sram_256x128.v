// =============================================================================
// sram_256x128.v : single-port 256 x 128 SRAM wrapper with its clock gate
// =============================================================================
// The macro's clock pin toggles only in the cycles that access it: the gate
// opens on the same enable that drives ce_in, so an access finds the inputs
// it found ungated, and an idle cycle leaves the macro and read_data as they
// were. test_enable (scan_en at the top) holds the gate open in scan shift.

module sram_256x128 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
