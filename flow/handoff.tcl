# =============================================================================
# handoff.tcl : hand-off views of the final layout, one corner
# =============================================================================
# CORNER (SS or FF) and MODE (func or shift) choose the libraries and the
# constraints, and VIEWS lists the views that this session writes beside the
# corner's SPEF.

source flow/settings.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set views    $::env(VIEWS)
set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_DIR)
set sdc_dir  $::env(HANDOFF_SDC_DIR)
set missing  {}

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------
# Each view is written with the libraries of one corner alone. With both
# loaded, the fast view would get the slow clock-to-output delays.
foreach lib [dict get $corner_libs [dict get {SS slow FF fast} $corner]] {
    read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
if {"netlist" in $views} {
    write_verilog $out_dir/$design.v
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every signal net with two pins or more must carry wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set spef_file $out_dir/${design}_$corner.spef
if {$unrouted} {
    lappend missing "$unrouted nets of $database have no wires, so no parasitics were extracted"
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC copy has no driving cells on the ports, since a driving cell on clk
# would be counted into every arc of the timing model. The port budgets are
# placed against the mean clock arrival of the built tree, so the SDC is read
# once the parasitics are in, and the SPEF again after its loads.
set ::clock_tree_built 1
read_sdc $sdc_dir/[expr {$mode eq "func" ? [file tail $func_sdc] : "$mode.sdc"}]
set_propagated_clock [all_clocks]
if {!$unrouted} {
    read_spef $spef_file
}

# -----------------------------------------------------------------------------
# Timing model and written constraints
# -----------------------------------------------------------------------------
if {"lib" in $views} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
if {"sdc" in $views} {
    write_sdc $out_dir/${design}_$mode.sdc
}

if {[llength $missing]} {
    error "Hand-off at $corner, mode $mode: [join $missing {, }]"
}
