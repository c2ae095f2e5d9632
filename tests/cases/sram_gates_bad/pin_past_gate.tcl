# =============================================================================
# pin_past_gate.tcl : one SRAM clock pin moved ahead of its gate
# =============================================================================

set block     [ord::get_db_block]
set clock_pin [[$block findInst u_bank0_ram1.u_macro] findITerm clk]

# Gate behind the pin, through any clock buffers
set driver [[$clock_pin getNet] getFirstOutput]
while {$driver ne "NULL" && [[$driver getMTerm] getName] ne "GCLK"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$driver eq "NULL"} {
    error "pin_past_gate: no clock gate drives u_bank0_ram1.u_macro/clk"
}
set tree_net [[[$driver getInst] findITerm CLK] getNet]

$clock_pin disconnect
$clock_pin connect $tree_net
puts "pin_past_gate: u_bank0_ram1.u_macro/clk moved to [$tree_net getName], ahead of [[$driver getInst] getName]"
