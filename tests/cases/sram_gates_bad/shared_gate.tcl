# =============================================================================
# shared_gate.tcl : two bucket SRAMs on one clock gate
# =============================================================================

set block     [ord::get_db_block]
set clock_pin [[$block findInst u_bucket_ram0.u_macro] findITerm clk]

# Gate of u_bucket_ram0, through any clock buffers
set driver [[$clock_pin getNet] getFirstOutput]
while {$driver ne "NULL" && [[$driver getMTerm] getName] ne "GCLK"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$driver eq "NULL"} {
    error "shared_gate: no clock gate drives u_bucket_ram0.u_macro/clk"
}
set gated_net [$driver getNet]

set moved_pin [[$block findInst u_bucket_ram1.u_macro] findITerm clk]
$moved_pin disconnect
$moved_pin connect $gated_net
puts "shared_gate: u_bucket_ram1.u_macro/clk moved to [$gated_net getName] of [[$driver getInst] getName]"
