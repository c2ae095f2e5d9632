# =============================================================================
# open.tcl : libraries, design and constraints of one stage
# =============================================================================
# A stage sets stage_input to the saved stage it starts from, or leaves it
# unset to link the synthesized netlist.

source flow/settings.tcl
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {[info exists stage_input]} {
    read_db $build_dir/$stage_input.odb
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_verilog $build_dir/synth/$design.v
    link_design $design
}

# -----------------------------------------------------------------------------
# Constraints and wires
# -----------------------------------------------------------------------------
read_sdc $sdc_file

# The functional SDC holds scan_en low. Here it is left free, so that the shift
# paths between scan flops get hold repair along with the functional ones.
# Its own setup paths are cut: at 1 GHz they miss by about 100 ps at the clock
# gates' SE pins, which are timed in shift mode at 100 MHz, and the repair
# then stalls on them.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# In shift mode the reset pins reach the first flops of their synchronizers as
# timed inputs, with hold checked, while the functional SDC cuts their hold.
# The cut is lifted here, so that hold repair covers those paths too.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells

# Settings of the layout tool's own, named by the make include
if {[info exists ::env(LAYOUT_TOOL_SETUP)]} {
    source $::env(LAYOUT_TOOL_SETUP)
}
