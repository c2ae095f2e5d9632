# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

set stage_input 5_scan_swap
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
source flow/report.tcl

global_connect

write_db  $build_dir/6_global_place.odb
write_def $build_dir/6_global_place.def
