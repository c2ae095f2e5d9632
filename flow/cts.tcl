# =============================================================================
# cts.tcl : clock trees, SRAM clock hookup and timing repair
# =============================================================================

set stage_input 8_place
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock gates off the tree
# -----------------------------------------------------------------------------
# The tree builder would copy the gates or put each on a tree of its own,
# clocked well ahead of the flops. Each gate is found as the driver of its
# macro's clock pin and taken off here, then hung on the register tree once
# it stands.
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate_net [[$inst findITerm $sram_clock_pin] getNet]
    set driver [$gate_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "Clock tree: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    if {[llength [$gate_net getITerms]] != 2} {
        error "Clock tree: the gate of [$inst getName] drives more than its macro"
    }
    set gate [$driver getInst]
    set clock_net [[$gate findITerm CLK] getNet]
    dict set sram_gates [$inst getName] [list [$gate getName] [$clock_net getName]]
    disconnect_pin [$clock_net getName] [$gate getName]/CLK
}

# -----------------------------------------------------------------------------
# Root at the centre
# -----------------------------------------------------------------------------
# The clock pin sits on the west edge above mid-height. A root buffer at the
# core centre gives the tree builder two balanced halves north and south, and
# took the register insertion spread from 66 to 44 ps and the hold buffers
# from 1,730 to 1,086 (run 09).
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
insert_buffer -net $compute_clock_port -buffer_cell $clock_root_buffer \
    -location [list $centre_x $centre_y] -buffer_name clock_root -net_name clock_root

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The layout tool's setup may add options of its own builder.
if {![info exists clock_tree_tool_options]} {
    set clock_tree_tool_options {}
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$clock_tree_tool_options

# -----------------------------------------------------------------------------
# SRAM clock gates onto the register tree
# -----------------------------------------------------------------------------
# Nets of the tree below a clock net, through its buffers and inverters but
# not through clock gates, as {net depth}
proc tree_nets {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        lappend found [list $net $depth]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Each gate is placed in the rows beside its column, level with the macro's
# clock pin, and fed from the nearest net one or two levels above the
# register leaves. Its macro then sees the clock with the flops and not
# behind a long leaf wire.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set west_edge [expr {[$core xMin] / double($dbu)}]
set east_edge [expr {[$core xMax] / double($dbu)}]
dict for {name gate_entry} $sram_gates {
    set box [[$block findInst $name] getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_middle} {
        set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    }
}

set gate_master [[ord::get_db] findMaster $sram_clock_gate]
if {$gate_master eq "NULL"} {
    error "Clock tree: no cell $sram_clock_gate"
}
dict for {name gate_entry} $sram_gates {
    lassign $gate_entry gate_name clock_net_name
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    set box  [$inst getBBox]
    lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_middle} {
        set x [expr {$west_edge + $macro_halo + 1.0}]
    } else {
        set x [expr {$east_edge - $macro_halo - 1.0}]
    }
    set y [expr {$pin_y / double($dbu)}]

    set nets [tree_nets [$block findNet $clock_net_name]]
    set leaf_depth [tcl::mathfunc::max {*}[lmap entry $nets {lindex $entry 1}]]
    set best ""
    set best_distance 1e30
    foreach entry $nets {
        lassign $entry net depth
        if {$depth < $leaf_depth - 2 || $depth >= $leaf_depth} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Clock tree: no net of the register tree under $clock_net_name for $name"
    }

    $gate swapMaster $gate_master
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    connect_pin [$best getName] $gate_name/CLK
    puts [format "SRAM clock: %s through %s from %s, %.1f um away" $name $gate_name [$best getName] $best_distance]
}

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_clock_latency

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The repairs treat the gates as clock cells, so their size must stand.
dict for {name gate_entry} $sram_gates {
    set master [[[$block findInst [lindex $gate_entry 0]] getMaster] getName]
    if {$master ne $sram_clock_gate} {
        error "Clock tree: the gate of $name became $master"
    }
}

detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew

global_connect

write_db      $build_dir/9_cts.odb
write_def     $build_dir/9_cts.def
write_verilog $build_dir/9_cts.v
