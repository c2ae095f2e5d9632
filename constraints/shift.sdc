# =============================================================================
# shift.sdc : scan shift mode, both clocks at 100 MHz
# =============================================================================

set clk_period  10000
set ring_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The tester holds test_mode high for the whole test, which bypasses the reset
# synchronizers, so rst_n and ring_rst_n act on the registers of their clocks
# directly. scan_en is left free, so that its paths to the scan flops and to
# the clock gates' test enables are timed for the shift and capture edges.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set compute [at_mean_arrival clk]
set ring    [at_mean_arrival ring_clk]

set compute_inputs  [get_ports {pt_valid pt_data[*] bk_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {pt_ready bk_valid bk_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs     [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set ring_outputs    [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]

# Compute clock ports
set_input_delay  {*}$compute -min 0    $compute_inputs
set_input_delay  {*}$compute -max 4000 $compute_inputs
set_output_delay {*}$compute -min 0    $compute_outputs
set_output_delay {*}$compute -max 4000 $compute_outputs

# Ring clock ports
set_input_delay  {*}$ring -min 0    $ring_inputs
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_output_delay {*}$ring -min 0    $ring_outputs
set_output_delay {*}$ring -max 4000 $ring_outputs

# Scan enable, which reaches the registers of both clocks
set_input_delay  {*}$compute -min 0    [get_ports scan_en]
set_input_delay  {*}$compute -max 4000 [get_ports scan_en]
set_input_delay  {*}$ring -min 0    -add_delay [get_ports scan_en]
set_input_delay  {*}$ring -max 4000 -add_delay [get_ports scan_en]
