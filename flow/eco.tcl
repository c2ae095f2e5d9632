# =============================================================================
# eco.tcl : timing and electrical repair on the routed layout
# =============================================================================

set ::clock_tree_built 1
set stage_input 11_detail_route
source flow/open.tcl

# The router writes its list of congested edges only when it has one, so the
# list of an earlier build goes first.
file delete $build_dir/11_eco.congestion
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

set block      [ord::get_db_block]
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
# Worst slack by corner in ps, total negative slack, failing endpoints and
# electrical violations. A value that is not a number stops the stage.
proc timing_summary {} {
    set summary [dict create]
    foreach scene [sta::scenes] {
        dict set summary setup [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set summary hold  [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    dict set summary setup tns      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    dict set summary hold  tns      [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    dict set summary setup failing  [sta::endpoint_violation_count max]
    dict set summary hold  failing  [sta::endpoint_violation_count min]
    dict set summary slew           [sta::max_slew_violation_count]
    dict set summary capacitance    [sta::max_capacitance_violation_count]
    dict set summary fanout         [sta::max_fanout_violation_count]
    foreach key {setup hold} {
        dict for {name value} [dict get $summary $key] {
            if {![string is double -strict $value]} {
                error "ECO: $key $name reads '$value', not a number"
            }
        }
    }
    foreach key {slew capacitance fanout} {
        if {![string is integer -strict [dict get $summary $key]]} {
            error "ECO: $key violation count reads '[dict get $summary $key]'"
        }
    }
    return $summary
}

proc electrical_count {summary} {
    return [expr {[dict get $summary slew] + [dict get $summary capacitance] + [dict get $summary fanout]}]
}

proc worst {summary check} {
    return [expr {min([dict get $summary $check slow], [dict get $summary $check fast])}]
}

proc summary_lines {title summary} {
    set lines [list $title]
    lappend lines [format "  %-12s %9s %9s %9s %9s" check slow fast tns failing]
    foreach check {setup hold} {
        set values [dict get $summary $check]
        lappend lines [format "  %-12s %9.1f %9.1f %9.1f %9d" $check \
            [dict get $values slow] [dict get $values fast] \
            [dict get $values tns] [dict get $values failing]]
    }
    foreach check {slew capacitance fanout} {
        lappend lines [format "  %-12s %39d" $check [dict get $summary $check]]
    }
    return $lines
}

# Signal net of each pin of an instance, as a dict
proc pin_nets {inst} {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return $pins
}

# Master, origin, orientation and pin nets, by instance
proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
    }
    return $snapshot
}

# New, resized and moved instances against a snapshot
proc changed_cells {snapshot block} {
    set added   {}
    set resized {}
    set moved   {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $snapshot $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    return [list $added $resized $moved]
}

# Two masters of the same size with the same pin and blockage shapes, such
# as flavors of one cell, can swap under a routed wire.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend shapes obstruction [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shapes
}

proc same_footprint {old_name new_name} {
    set db [ord::get_db]
    return [expr {[master_shapes [$db findMaster $old_name]] eq [master_shapes [$db findMaster $new_name]]}]
}

proc route_in_detail {} {
    global build_dir route_bottom_layer route_top_layer
    detailed_route \
        -output_drc $build_dir/11_eco.drc \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer \
        -verbose 1
}

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# Shift mode needs no pass of its own. open.tcl leaves scan_en free and keeps
# the hold of the reset pins into their synchronizers, so the shift paths
# between scan flops and those pins are timed here for hold, on the same tree
# and with the same uncertainty. Shift setup runs at 100 MHz, a tenth of the
# functional clock.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl

set before [timing_summary]
puts [join [summary_lines "ECO before repair, slack in ps:" $before] \n]
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 1

set changes_file $build_dir/11_eco.changes

if {[electrical_count $before] == 0 && [worst $before setup] >= $setup_margin && [worst $before hold] >= 0} {
    puts "ECO: no violations, so nothing is changed and the routed database is copied through"
    file copy -force $build_dir/11_detail_route.odb $build_dir/11_eco.odb
    file copy -force $build_dir/11_detail_route.def $build_dir/11_eco.def
    write_verilog $build_dir/11_eco.v

    set report [open $changes_file w]
    puts $report "ECO of $design on 11_detail_route: no violations, nothing changed."
    puts $report "Repairs run: none. Routing was skipped and the database copied through.\n"
    puts $report [join [summary_lines "Slack, unchanged, in ps:" $before] \n]
    close $report
    puts "ECO run time: [expr {[clock seconds] - $start_time}] s"
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set snapshot [placement_snapshot $block]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Sign-off times hold at FF on extracted wires, as this stage does, so the
# margin only covers the new wires, which the repair estimates. The repair
# also pads ends that meet the margin narrowly, so a wider margin adds
# buffers far from the failing ends.
set eco_hold_margin 2

# Each repair runs only if its violations are still there after the one
# before it.
set repairs {}
if {[electrical_count [timing_summary]] > 0} {
    repair_design
    lappend repairs electrical
}
if {[worst [timing_summary] setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    lappend repairs setup
}
if {[worst [timing_summary] hold] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
    lappend repairs hold
}

# -----------------------------------------------------------------------------
# Changed cells
# -----------------------------------------------------------------------------
lassign [changed_cells $snapshot $block] added resized moved
set removed {}
foreach name [dict keys $snapshot] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# Unchanged cells are locked, so that legalization moves only new, resized
# and moved cells.
set free [dict create]
foreach name [concat $added $resized $moved] {
    dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

lassign [changed_cells $snapshot $block] added resized moved

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------
# A net is routed again when a pin joined or left it, or when a cell on it
# moved or took a master of other shapes.
set reshaped [dict create]
foreach name [concat $moved $resized] {
    set old [lindex [dict get $snapshot $name] 0]
    if {$name in $moved || ![same_footprint $old [[[$block findInst $name] getMaster] getName]]} {
        dict set reshaped $name 1
    }
}

set touched [dict create]
foreach name $removed {
    foreach net_name [dict values [lindex [dict get $snapshot $name] 3]] {
        dict set touched $net_name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [pin_nets $inst]
    if {![dict exists $snapshot $name] || [dict exists $reshaped $name]} {
        set was [expr {[dict exists $snapshot $name] ? [lindex [dict get $snapshot $name] 3] : {}}]
        foreach net_name [concat [dict values $was] [dict values $now]] {
            dict set touched $net_name 1
        }
        continue
    }
    set was [lindex [dict get $snapshot $name] 3]
    foreach pin [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
        set before_net [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
        set after_net  [expr {[dict exists $now $pin] ? [dict get $now $pin] : ""}]
        if {$before_net ne $after_net} {
            dict set touched $before_net 1
            dict set touched $after_net 1
        }
    }
}

# A touched net may already have lost its wire in the repair.
set rerouted {}
set new_nets {}
foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    if {$net_name eq "" || $net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $nets_before $net_name]} {
        lappend new_nets $net_name
        continue
    }
    lappend rerouted $net_name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental \
    -congestion_report_file $build_dir/11_eco.congestion

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# On a routed block the router can stop at a pin without access on a net that
# the ECO did not touch. Every signal wire is then taken out and the whole
# block routed once more on its guides, which takes seconds at this size.
set routed_again 0
if {[catch {route_in_detail} message]} {
    puts "ECO: detailed routing stopped ($message), so every signal net is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set routed_again 1
    route_in_detail
}

set route_violations [detailed_route_num_drvs]
if {![string is integer -strict $route_violations] || $route_violations > 0} {
    error "ECO: detailed routing left '$route_violations' violations, see $build_dir/11_eco.drc"
}
set antenna_count [check_antennas -report_file $build_dir/11_eco.antenna]
puts "Antenna violations after routing: $antenna_count"
if {$antenna_count > 0} {
    error "ECO: $antenna_count antenna violations, see $build_dir/11_eco.antenna"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build_dir/11_eco.odb
write_def     $build_dir/11_eco.def
write_verilog $build_dir/11_eco.v

# -----------------------------------------------------------------------------
# Timing after repair
# -----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl

set after [timing_summary]
puts [join [summary_lines "ECO after repair, slack in ps:" $after] \n]
if {[electrical_count $after] > 0 || [worst $after setup] < $setup_margin || [worst $after hold] < 0} {
    puts "ECO: violations remain after repair"
    report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 1
}

# -----------------------------------------------------------------------------
# Changes report
# -----------------------------------------------------------------------------
set report [open $changes_file w]
puts $report "ECO of $design on 11_detail_route"
puts $report "Repairs run: [join $repairs {, }]\n"
puts $report [join [summary_lines "Slack before repair, in ps:" $before] \n]
puts $report ""
puts $report [join [summary_lines "Slack after repair, in ps:" $after] \n]
puts $report ""

puts $report "Cells added: [llength $added]"
foreach name [lsort $added] {
    puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "Cells resized: [llength $resized]"
foreach name [lsort $resized] {
    set old [lindex [dict get $snapshot $name] 0]
    set new [[[$block findInst $name] getMaster] getName]
    puts $report "  $name $old -> $new[expr {[same_footprint $old $new] ? " (same shapes, wires kept)" : ""}]"
}
puts $report "Cells removed: [llength $removed]"
foreach name [lsort $removed] {
    puts $report "  $name [lindex [dict get $snapshot $name] 0]"
}
puts $report "Cells moved: [llength $moved]"
foreach name [lsort $moved] {
    puts $report "  $name"
}
if {$routed_again} {
    puts $report "Nets rerouted: every signal net, after the router stopped once"
} else {
    puts $report "Nets rerouted: [llength $rerouted]"
    foreach name $rerouted {
        puts $report "  $name"
    }
}
puts $report "New nets routed: [llength $new_nets]"
foreach name $new_nets {
    puts $report "  $name"
}
puts $report "\nRouter violations: $route_violations, antenna violations: $antenna_count"
close $report

puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $moved] moved, [expr {$routed_again ? "all" : [llength $rerouted]}] nets rerouted,\
    [llength $new_nets] new nets"
puts "ECO run time: [expr {[clock seconds] - $start_time}] s"
