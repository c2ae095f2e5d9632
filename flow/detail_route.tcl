# =============================================================================
# detail_route.tcl : detailed routing on the global guides
# =============================================================================

set ::clock_tree_built 1
set stage_input 10_global_route
source flow/open.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
    -output_drc $build_dir/11_detail_route.drc \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -verbose 1

set antenna_count [check_antennas -report_file $build_dir/11_detail_route.antenna]
puts "Antenna violations after routing: $antenna_count"

write_db  $build_dir/11_detail_route.odb
write_def $build_dir/11_detail_route.def
