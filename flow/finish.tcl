# =============================================================================
# finish.tcl : filler, supply connections and final views
# =============================================================================

set ::clock_tree_built 1
set stage_input 11_eco
source flow/open.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every row is filled and the taps stay, so that each well reaches a tap and
# the layout deck sees unbroken rails.
filler_placement $filler_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
file mkdir $final_dir
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
report_clock_skew
