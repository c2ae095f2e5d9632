# =============================================================================
# detail_place.tcl : repair, legal placement and setup repair
# =============================================================================

set stage_input 7_scan_stitch
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the block's pins
# see one known load and drive.
buffer_ports

# The fanout limit also gives scan_en its buffer tree.
set_opt_config -default_max_fanout $max_fanout
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement

# -----------------------------------------------------------------------------
# Setup repair at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl

global_connect

write_db      $build_dir/8_place.odb
write_def     $build_dir/8_place.def
write_verilog $build_dir/8_place.v
