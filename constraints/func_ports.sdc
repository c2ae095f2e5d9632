# =============================================================================
# func_ports.sdc : functional mode, shared by both speed grades
# =============================================================================

source [file join [file dirname [info script]] clocks.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# test_mode is tied low in operation and never toggles.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in operation. The layout flow lifts this value, so that
# the shift paths between scan flops get hold repair at the same time.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ring_rst_n change at any time and, outside test mode, reach only
# the reset synchronizer of their own domain. One compute period bounds the
# wire to it, and no hold check applies to an asynchronous input. In shift
# mode the pins bypass the synchronizers and keep their hold checks.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set compute [at_mean_arrival clk]
set ring    [at_mean_arrival ring_clk]

# Point port, west edge
set_input_delay  {*}$compute -min 0   [get_ports {pt_valid pt_data[*]}]
set_input_delay  {*}$compute -max $west_budget [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$compute -min 0   [get_ports pt_ready]
set_output_delay {*}$compute -max $west_budget [get_ports pt_ready]

# Bucket port, east edge
set_input_delay  {*}$compute -min 0   [get_ports bk_ready]
set_input_delay  {*}$compute -max $east_budget [get_ports bk_ready]
set_output_delay {*}$compute -min 0   [get_ports {bk_valid bk_data[*]}]
set_output_delay {*}$compute -max $east_budget [get_ports {bk_valid bk_data[*]}]

# Register ring, north in and south out
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets, each on the clock of its synchronizer
set_input_delay  {*}$compute -min 0   [get_ports rst_n]
set_input_delay  {*}$compute -max $other_budget [get_ports rst_n]
set_input_delay  {*}$ring    -min 0   [get_ports ring_rst_n]
set_input_delay  {*}$ring    -max $other_budget [get_ports ring_rst_n]

# Test ports. Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set compute_scan_in  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$compute -min 0   $compute_scan_in
set_input_delay  {*}$compute -max $other_budget $compute_scan_in
set_output_delay {*}$compute -min 0   $compute_scan_out
set_output_delay {*}$compute -max $other_budget $compute_scan_out
set_input_delay  {*}$ring    -min 0   [get_ports scan_in[7]]
set_input_delay  {*}$ring    -max $other_budget [get_ports scan_in[7]]
set_output_delay {*}$ring    -min 0   [get_ports scan_out[7]]
set_output_delay {*}$ring    -max $other_budget [get_ports scan_out[7]]
