# =============================================================================
# global_route.tcl : global routes, repair on their wires, antennas
# =============================================================================

set ::clock_tree_built 1
set stage_input 9_cts
source flow/open.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes a list of congested edges only when it has one, so the
# lists of an earlier build go first.
file delete $build_dir/10_global_route.congestion $build_dir/10_global_route.repaired.congestion
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $build_dir/10_global_route.congestion \
    -verbose

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/report.tcl

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental \
    -congestion_report_file $build_dir/10_global_route.repaired.congestion
check_placement

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
if {[check_antennas -report_file $build_dir/10_global_route.antenna] > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only -ratio_margin $antenna_margin
    detailed_placement
    global_route -end_incremental
    check_antennas -report_file $build_dir/10_global_route.antenna
}

estimate_parasitics -global_routing
source flow/report.tcl
report_clock_skew

global_connect

write_db  $build_dir/10_global_route.odb
write_def $build_dir/10_global_route.def
