# =============================================================================
# eco_procs.tcl : procedures of the functional ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Timing and change summaries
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
                error "ECO1: $key $name reads '$value', not a number"
            }
        }
    }
    foreach key {slew capacitance fanout} {
        if {![string is integer -strict [dict get $summary $key]]} {
            error "ECO1: $key violation count reads '[dict get $summary $key]'"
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

# A net is routed again when a pin joined or left it, or when a cell on it
# moved or took a master of other shapes.
proc touched_nets {snapshot block removed} {
    lassign [changed_cells $snapshot $block] added resized moved
    set touched [dict create]
    foreach name $removed {
        foreach net_name [dict values [lindex [dict get $snapshot $name] 3]] {
            dict set touched $net_name 1
        }
    }
    set reshaped [dict create]
    foreach name [concat $moved $resized] {
        set old [lindex [dict get $snapshot $name] 0]
        if {$name in $moved || ![same_footprint $old [[[$block findInst $name] getMaster] getName]]} {
            dict set reshaped $name 1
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
    dict unset touched ""
    return [list [dict keys $touched]]
}

# -----------------------------------------------------------------------------
# Netlist queries and edits
# -----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO1: no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO1: net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

proc single_load {net prefix} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ${prefix}_* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "ECO1: net [$net getName] has [llength $found] $prefix loads, not one"
    }
    return [lindex $found 0]
}

proc expect_master {inst prefix} {
    if {![string match ${prefix}_* [[$inst getMaster] getName]]} {
        error "ECO1: [$inst getName] is a [[$inst getMaster] getName], not $prefix"
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "ECO1: cannot connect [$inst getName]/$pin"
    }
    $iterm connect $net
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Occupied spans of each row, by the row's lower edge
proc row_occupancy {block} {
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        occupy occupied $block $inst
    }
    return $occupied
}

proc occupy {occupied_name block inst} {
    upvar $occupied_name occupied
    set row [lindex [$block getRows] 0]
    set base [lindex [$row getOrigin] 1]
    set height [[$row getSite] getHeight]
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $base) / $height))}]
    set last  [expr {int(ceil(double([$box yMax] - $base) / $height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend occupied [expr {$base + $index * $height}] [list [$box xMin] [$box xMax]]
    }
}

# Origin and orientation of the free run of sites nearest to (x, y)
proc free_site {block occupied width x y} {
    set best {}
    set best_cost 1e18
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y - $y) >= $best_cost} continue
        set site [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set spans [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
        set gap_start $row_x
        foreach span [concat $spans [list [list $row_end $row_end]]] {
            lassign $span span_start span_end
            set gap_end [expr {min($span_start, $row_end)}]
            set first [expr {$row_x + int(ceil(double($gap_start - $row_x) / $site)) * $site}]
            set last  [expr {$row_x + int(floor(double($gap_end - $width - $row_x) / $site)) * $site}]
            if {$first <= $last} {
                set wanted [expr {$row_x + int(round(double($x - $width / 2 - $row_x) / $site)) * $site}]
                set position [expr {max($first, min($last, $wanted))}]
                set cost [expr {abs($position + $width / 2 - $x) + abs($row_y - $y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $position $row_y [$row getOrient]]
                }
            }
            set gap_start [expr {max($gap_start, $span_end)}]
        }
    }
    if {![llength $best]} {
        error "ECO1: no free run of [expr {$width / 1000.0}] um in any row"
    }
    return $best
}

proc pin_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "ECO1: no placed pin to aim at"
    }
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Scan inputs and ports reached from a net through the buffers and inverters
# that repair adds
proc loads_through_repeaters {net} {
    set inputs {}
    set ports  {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    list $inputs $ports
}

# Chain of each flop on chains 0 to count - 1
proc trace_chains {block count} {
    set chains [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set next [lindex [loads_through_repeaters $net] 0]
            if {[llength $next] != 1} break
            set inst [[lindex $next 0] getInst]
            if {[dict exists $chains [$inst getName]]} {
                error "ECO1: [$inst getName] is stitched twice"
            }
            dict set chains [$inst getName] $chain
            set net [[$inst findITerm QN] getNet]
        }
    }
    return $chains
}

proc nearest_chained_flop {block chains inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {name chain} $chains {
        set flop [$block findInst $name]
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $flop
        }
    }
    return $best
}

# The 1.0 summary with the chain one flop longer, and the new flop first if
# it now leads the chain
proc write_chain_summary {in_file out_file chain new_name successor} {
    set input [open $in_file]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set output [open $out_file w]
    set found 0
    foreach line $lines {
        if {[regexp {^chain\s+(\d+)\s+flops\s+(\d+)(\s+domain\s+\S+\s+first\s+)(\S+)(\s+last\s+\S+)$} \
                $line -> number length middle first tail] && $number == $chain} {
            if {$first eq $successor} {
                set first $new_name
            }
            set line [format "chain %d  flops  %4d%s%s%s" $number [expr {$length + 1}] $middle $first $tail]
            set found 1
        }
        puts $output $line
    }
    close $output
    if {!$found} {
        error "ECO1: chain $chain is not in $in_file"
    }
}
