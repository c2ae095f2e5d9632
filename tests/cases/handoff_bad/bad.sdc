# =============================================================================
# bad.sdc : constraints with a stray port and missing clock
# =============================================================================

# ring_clk is never created, the bucket data has no output delay, and
# pt_strobe is not a port of the block.
create_clock -name clk -period 1000 [get_ports clk]

set_input_delay  500 -clock clk [get_ports {pt_valid pt_data[*] rst_n}]
set_input_delay  450 -clock clk [get_ports bk_ready]
set_input_delay  500 -clock clk [get_ports pt_strobe]
set_output_delay 500 -clock clk [get_ports pt_ready]
set_output_delay 450 -clock clk [get_ports bk_valid]
