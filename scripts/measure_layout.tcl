# =============================================================================
# measure_layout.tcl : clock tree, utilization and threshold mix of a layout
# =============================================================================

source flow/settings.tcl

set corner    $::env(CORNER)
set sdc       [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : $func_sdc}]
set report    $::env(MEASURE_REPORT)
set failures  {}
set rows      {}

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

proc row {figure value {limit ""}} {
    global rows corner
    lappend rows [list $figure $corner $value $limit]
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
set library_corner [dict get {SS slow FF fast} $corner]
foreach lib [dict get $corner_libs $library_corner] {
    read_liberty $lib
}

if {[info exists ::env(MEASURE_DEF)]} {
    set layout $::env(MEASURE_DEF)
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $layout
} else {
    set layout $::env(MEASURE_DB)
    read_db $layout
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Every signal net with two pins or more must carry wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

if {!$unrouted} {
    set spef_file [file rootname $report].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated, not routed"
    fail "$unrouted nets have no wires, so the clock figures rest on estimated ones"
}

# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------
# Latency is the earliest early and latest late arrival at the clock pins of
# registers and macros, derates included. Skew is the largest between two of
# them joined by a path, with CRPR and without the uncertainty.
set time_pattern {-?[0-9]+\.[0-9]+}

foreach clock [all_clocks] {
    set name [get_name $clock]

    sta::with_output_to_variable text {
        report_clock_latency -clock $clock -digits 1
    }
    set early {}
    set late  {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match {\[INFO*} $line] || [string match ---* $line]} continue
        if {$line in [list "Clock $name" "rise -> rise" "fall -> fall"] || [regexp {^min\s+max$} $line]} continue
        if {[regexp "^($time_pattern)\\s+($time_pattern)\\s+latency$" $line -> min max]} {
            lappend early $min
            lappend late  $max
            continue
        }
        set known [expr {[regexp "^$time_pattern\\s+$time_pattern\\s+source latency$" $line]
                         || [regexp "^$time_pattern\\s+network latency \\S+$" $line]
                         || [regexp "^$time_pattern\\s+skew$" $line]}]
        if {!$known} {
            fail "$name: unread line of the latency report: '$line'"
        }
    }
    if {![llength $early]} {
        fail "$name: no insertion delay, the clock reaches no register"
    } else {
        row "$name insertion delay, ps" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }

    foreach check {setup hold} {
        sta::with_output_to_variable text {
            report_clock_skew -clock $clock -$check -digits 1
        }
        set parts [dict create]
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [string match {\[INFO*} $line] || [string match ---* $line] || $line eq "Clock $name"} continue
            if {$line eq "No launch/capture paths found."} continue
            if {[regexp "^($time_pattern) (source latency|target latency) \\S+ \[\\^v\]$" $line -> time part]
                || [regexp "^($time_pattern) (clock uncertainty|CRPR|$check skew)$" $line -> time part]} {
                dict set parts $part $time
            } else {
                fail "$name: unread line of the $check skew report: '$line'"
            }
        }
        if {[dict size $parts] != 5} {
            fail "$name: no $check skew, no path joins two of its registers"
            continue
        }
        set skew [expr {[dict get $parts "source latency"] + [dict get $parts "target latency"] + [dict get $parts CRPR]}]
        set total [expr {$skew + [dict get $parts "clock uncertainty"]}]
        if {abs($total - [dict get $parts "$check skew"]) > 0.15} {
            fail "$name: the $check skew report does not add up ($total against [dict get $parts "$check skew"])"
        }
        row "$name $check skew, ps" [format "%.1f" [expr {abs($skew)}]]
    }
}

# -----------------------------------------------------------------------------
# Cells, utilization and threshold mix
# -----------------------------------------------------------------------------
# These do not change with the corner, so only the slow session takes them.
set slvt_limit_pct 25.0

if {$corner eq "SS"} {
    set dbu        [$block getDbUnitsPerMicron]
    set cells      0
    set slvt       0
    set macros     0
    set used_area  0.0
    set unknown_vt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        incr cells
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            lappend unknown_vt [$master getName]
        } elseif {$flavor eq "SL"} {
            incr slvt
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    if {$cells == 0 || $core_area <= 0} {
        fail "the layout has no cells or no core"
    } else {
        set slvt_pct [expr {100.0 * $slvt / $cells}]
        row "standard cells" $cells
        row "SRAM macros" $macros
        row "utilization of the core, %" [format "%.1f of %.0f um2" [expr {100.0 * $used_area / $core_area}] $core_area]
        row "SLVT cells, %" [format "%.1f (%d)" $slvt_pct $slvt] [format "at most %.0f" $slvt_limit_pct]
        if {$slvt_pct > $slvt_limit_pct} {
            fail [format "SLVT cells are %.1f%% of the cells, over %.0f%%" $slvt_pct $slvt_limit_pct]
        }
    }
    if {[llength $unknown_vt]} {
        fail "[llength $unknown_vt] cells have no threshold flavor in their name, such as [lindex $unknown_vt 0]"
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set output [open $report w]
foreach channel [list stdout $output] {
    puts $channel "Layout $layout, parasitics $parasitics"
    puts $channel [format "%-32s %-6s %-22s %s" Figure Corner Value Limit]
    foreach item $rows {
        puts $channel [format "%-32s %-6s %-22s %s" {*}$item]
    }
    foreach text $failures {
        puts $channel "FAIL: $text"
    }
}
close $output

if {[llength $failures]} {
    error "[llength $failures] figures of $layout at $corner failed or could not be read"
}
