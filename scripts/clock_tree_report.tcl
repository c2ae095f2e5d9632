# =============================================================================
# clock_tree_report.tcl : clock trees as built, insertion by group
# =============================================================================
# CLOCK_TREE_DB may name a trial layout.

source flow/settings.tcl

set layout [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "$final_dir/$design.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/clock_tree.txt"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
if {![file readable $layout]} {
    error "Clock tree: no layout $layout"
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# -----------------------------------------------------------------------------
# Slow corner, layout and constraints
# -----------------------------------------------------------------------------
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    estimate_parasitics -placement
    set parasitics "estimated from placement ($unrouted nets unrouted)"
} else {
    set spef_file [file rootname $report].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics extracted
}

# -----------------------------------------------------------------------------
# Tree walk from each clock port
# -----------------------------------------------------------------------------
# A sink is {clock pin level gate kind x y}. Levels count the buffers,
# inverters and gates between the port and the pin.
set sinks {}
set cells_by_level [dict create]
set gates [dict create]
set stray {}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "Clock tree: $clock_name has no net at its source [get_full_name $source]"
        }
        set pending [list [list [$bterm getNet] 0 ""]]
        while {[llength $pending]} {
            lassign [lindex $pending end] net level gate
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set name   [$master getName]
                set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
                lassign [$iterm getAvgXY] found x y
                set x [expr {$x / double($dbu)}]
                set y [expr {$y / double($dbu)}]
                if {[$master isBlock]} {
                    lappend sinks [list $clock_name $pin $level $gate sram $x $y]
                } elseif {[string match ICG* $name]} {
                    dict set gates [$inst getName] [list $clock_name [expr {$level + 1}] $name $gate]
                    dict lappend cells_by_level $clock_name,[expr {$level + 1}] $name
                    lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [$inst getName]]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                    dict lappend cells_by_level $clock_name,[expr {$level + 1}] $name
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] [expr {$level + 1}] $gate]
                        }
                    }
                } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name] && [$iterm isClocked]} {
                    lappend sinks [list $clock_name $pin $level $gate flop $x $y]
                } else {
                    lappend stray $pin
                }
            }
        }
    }
}
if {![llength $sinks]} {
    error "Clock tree: no register or SRAM is reached from a clock port of $layout"
}

# -----------------------------------------------------------------------------
# Insertion delay at SS
# -----------------------------------------------------------------------------
# The late rise arrival with derates, as the upper bound of the measured
# insertion range.
set insertion [dict create]
set early [dict create]
foreach sink $sinks {
    set pin [lindex $sink 1]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set first [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $first]} {
        error "Clock tree: no clock arrival at $pin"
    }
    dict set insertion $pin $arrival
    dict set early $pin $first
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set y_bands 8

set lines {}
lappend lines "Layout $layout, $parasitics wires, insertion at SS as the late rise arrival with derates"

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set clock_sinks [lmap sink $sinks {expr {[lindex $sink 0] eq $clock_name ? $sink : [continue]}}]
    if {![llength $clock_sinks]} {
        error "Clock tree: $clock_name reaches no register"
    }

    lappend lines ""
    lappend lines [format "Clock %s, period %.0f ps" $clock_name [get_property $clock period]]
    set levels [lsort -unique -integer [lmap sink $clock_sinks {lindex $sink 2}]]
    lappend lines "  Registers and SRAMs [llength $clock_sinks] at [join $levels {, }] levels from the port"
    set early_values [lmap sink $clock_sinks {dict get $early [lindex $sink 1]}]
    set late_values [lmap sink $clock_sinks {dict get $insertion [lindex $sink 1]}]
    lappend lines [format "  Insertion at SS %.1f to %.1f ps early, %.1f to %.1f ps late" \
        [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values] \
        [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]

    # Cells by level
    lappend lines ""
    lappend lines "  Cells by level from the port:"
    for {set level 1} {[dict exists $cells_by_level $clock_name,$level]} {incr level} {
        set counts [dict create]
        foreach name [dict get $cells_by_level $clock_name,$level] {
            dict incr counts [regsub {_ASAP7_75t_} $name {_}]
        }
        set parts [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%d %s" $count $name}]
        lappend lines [format "    level %2d  %5d  %s" $level [llength [dict get $cells_by_level $clock_name,$level]] [join $parts {, }]]
    }

    # Clock gates
    set gate_loads [dict create]
    foreach sink $clock_sinks {
        set gate [lindex $sink 3]
        if {$gate ne ""} {
            dict incr gate_loads $gate
        }
    }
    set clock_gates [lmap {name info} $gates {expr {[lindex $info 0] eq $clock_name ? $name : [continue]}}]
    lappend lines ""
    if {[llength $clock_gates]} {
        set loads [lmap name $clock_gates {expr {[dict exists $gate_loads $name] ? [dict get $gate_loads $name] : 0}}]
        set gate_levels [lsort -unique -integer [lmap name $clock_gates {lindex [dict get $gates $name] 1}]]
        set gate_masters [dict create]
        foreach name $clock_gates {
            dict incr gate_masters [regsub {_ASAP7_75t_} [lindex [dict get $gates $name] 2] {_}]
        }
        lappend lines [format "  Clock gates %d at levels %s (%s), registers a gate %d to %d, median %s, %d registers gated" \
            [llength $clock_gates] [join $gate_levels {, }] [join [lmap {name count} $gate_masters {format "%d %s" $count $name}] {, }] \
            [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] [median $loads] [::tcl::mathop::+ 0 {*}$loads]]
        set by_unit [dict create]
        foreach name $clock_gates load $loads {
            set unit [lindex [split $name .] 0]
            dict lappend by_unit $unit $load
        }
        lappend lines [format "    %-22s %6s %10s %8s" Unit Gates Registers "A gate"]
        foreach unit [lsort [dict keys $by_unit]] {
            set unit_loads [dict get $by_unit $unit]
            lappend lines [format "    %-22s %6d %10d %8s" $unit [llength $unit_loads] [::tcl::mathop::+ 0 {*}$unit_loads] \
                "[tcl::mathfunc::min {*}$unit_loads]-[tcl::mathfunc::max {*}$unit_loads]"]
        }
    } else {
        lappend lines "  Clock gates none"
    }

    # SRAM clock pins and their buffers
    set sram_sinks [lmap sink $clock_sinks {expr {[lindex $sink 4] eq "sram" ? $sink : [continue]}}]
    if {[llength $sram_sinks]} {
        lappend lines ""
        lappend lines "  SRAM clock pins:"
        lappend lines [format "    %-28s %-24s %-20s %6s %10s" Pin Buffer Cell Level "Insertion"]
        foreach sink [lsort -index 1 $sram_sinks] {
            set pin [lindex $sink 1]
            set driver [[[$block findITerm $pin] getNet] getFirstOutput]
            set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
            set driver_cell [expr {$driver eq "NULL" ? "-" : [regsub {_ASAP7_75t_} [[[$driver getInst] getMaster] getName] {_}]}]
            lappend lines [format "    %-28s %-24s %-20s %6d %10.1f" $pin $driver_name $driver_cell [lindex $sink 2] [dict get $insertion $pin]]
        }
    }

    # Extremes
    set ranked [lsort -real -index 1 [lmap sink $clock_sinks {list $sink [dict get $insertion [lindex $sink 1]]}]]
    lappend lines ""
    lappend lines "  Earliest and latest sinks, late arrival at SS:"
    lappend lines [format "    %-56s %5s %-8s %7s %7s %8s" Pin Level Branch "x um" "y um" Arrival]
    set count [llength $ranked]
    foreach index [lsort -unique -integer [list 0 1 2 3 4 [expr {$count - 5}] [expr {$count - 4}] [expr {$count - 3}] [expr {$count - 2}] [expr {$count - 1}]]] {
        if {$index < 0} continue
        lassign [lindex $ranked $index] sink arrival
        lassign $sink name pin level gate kind x y
        lappend lines [format "    %-56s %5d %-8s %7.1f %7.1f %8.1f" $pin $level [expr {$gate eq "" ? "ungated" : "gated"}] $x $y $arrival]
    }

    # Insertion by group
    set groups [dict create]
    foreach sink $clock_sinks {
        lassign $sink name pin level gate kind x y
        set value [dict get $insertion $pin]
        set band [expr {min($y_bands - 1, int(($y - $core_y0) / $core_height * $y_bands))}]
        set third [lindex {west middle east} [expr {min(2, int(($x - $core_x0) / $core_width * 3))}]]
        dict lappend groups "all" $value
        dict lappend groups "[expr {$kind eq "sram" ? "SRAM" : "flop"}]" $value
        dict lappend groups "[expr {$gate eq "" ? "ungated" : "gated"}] [expr {$kind eq "sram" ? "SRAM" : "flop"}]" $value
        dict lappend groups [format "%2d levels" $level] $value
        dict lappend groups [format "y %5.0f to %5.0f um" [expr {$band * $core_height / $y_bands}] [expr {($band + 1) * $core_height / $y_bands}]] $value
        dict lappend groups "x $third" $value
        dict lappend groups [format "%-6s y %5.0f to %5.0f" $third [expr {$band * $core_height / $y_bands}] [expr {($band + 1) * $core_height / $y_bands}]] $value
    }
    lappend lines ""
    lappend lines "  Insertion delay at SS by group, ps:"
    lappend lines [format "    %-26s %7s %8s %8s %8s" Group Sinks Min Median Max]
    set order {all flop SRAM "ungated flop" "gated flop" "ungated SRAM" "gated SRAM"}
    foreach key [lsort [dict keys $groups]] {
        if {[string match "*levels" $key]} {
            lappend order $key
        }
    }
    foreach prefix {"y " "x west" "x middle" "x east" "west " "middle " "east "} {
        foreach key [lsort [dict keys $groups]] {
            if {[string match "$prefix*" $key] && $key ni $order} {
                lappend order $key
            }
        }
    }
    foreach key $order {
        if {![dict exists $groups $key]} continue
        set values [dict get $groups $key]
        lappend lines [format "    %-26s %7d %8.1f %8.1f %8.1f" $key [llength $values] \
            [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
    }
}

if {[llength $stray]} {
    lappend lines ""
    lappend lines "Clock nets also reach [llength $stray] pins that are neither register, gate nor buffer, such as [lindex $stray 0]"
}

# Every gate with its registers
lappend lines ""
lappend lines "Clock gates:"
lappend lines [format "  %-56s %-8s %5s %-16s %9s" Gate Clock Level Cell Registers]
set gate_loads [dict create]
foreach sink $sinks {
    if {[lindex $sink 3] ne ""} {
        dict incr gate_loads [lindex $sink 3]
    }
}
foreach name [lsort [dict keys $gates]] {
    lassign [dict get $gates $name] clock_name level cell
    lappend lines [format "  %-56s %-8s %5d %-16s %9d" $name $clock_name $level [regsub {_ASAP7_75t_} $cell {_}] \
        [expr {[dict exists $gate_loads $name] ? [dict get $gate_loads $name] : 0}]]
}

file mkdir [file dirname $report]
set output [open $report w]
foreach line $lines {
    puts $output $line
}
close $output
foreach line [lrange $lines 0 [expr {min([llength $lines], 120) - 1}]] {
    puts $line
}
