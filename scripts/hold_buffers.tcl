# =============================================================================
# hold_buffers.tcl : hold buffers of a layout by endpoint class
# =============================================================================
# HOLD_AFTER_DB and HOLD_BEFORE_DB may name a trial layout and its placement.

source flow/settings.tcl

set after_db  [expr {[info exists ::env(HOLD_AFTER_DB)] ? $::env(HOLD_AFTER_DB) : "$final_dir/$design.odb"}]
set before_db [expr {[info exists ::env(HOLD_BEFORE_DB)] ? $::env(HOLD_BEFORE_DB) : "$build_dir/8_place.odb"}]
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/hold_buffers.txt"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# The placed database can only be read as DEF beside the loaded one, and
# every stage writes its DEF next to its database.
set before_def [expr {[file extension $before_db] eq ".def" ? $before_db : "[file rootname $before_db].def"}]
foreach file [list $after_db $before_def] {
    if {![file readable $file]} {
        error "Hold buffers: no layout $file"
    }
}

proc median {values} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc figure {values} {
    if {![llength $values]} {
        return "-"
    }
    return [format "%.1f" [median $values]]
}

# -----------------------------------------------------------------------------
# Libraries, layout and constraints
# -----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $after_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# The repair names its buffers holdN. A buffer counts when it has that name
# and is absent from the placed layout.
set before_names [dict create]
set channel [open $before_def]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set before_names [string map {\\ {}} $name] $master
    }
}
close $channel
if {![dict size $before_names]} {
    error "Hold buffers: $before_def lists no components"
}

set hold [dict create]
set new_by_prefix [dict create]
set named_before 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set is_hold [regexp {^hold[0-9]+$} $name]
    if {[dict exists $before_names $name]} {
        incr named_before $is_hold
        continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {$is_hold} {
        dict set hold $name $inst
    }
    if {[string first . $name] >= 0} {
        set prefix "inside units"
    } else {
        set prefix [string trimright [regsub {[0-9].*$} $name {}] _]
    }
    dict incr new_by_prefix [expr {$prefix eq "" ? "numbered" : $prefix}]
}
if {$named_before} {
    error "Hold buffers: $named_before holdN cells of $after_db stand in $before_def as well"
}
if {![dict size $hold]} {
    error "Hold buffers: $after_db has no hold buffer that $before_def lacks"
}

# -----------------------------------------------------------------------------
# Chains and the endpoints they serve
# -----------------------------------------------------------------------------
proc is_hold {inst} {
    return [dict exists $::hold [$inst getName]]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# Endpoints reached from a net through logic, as {kind name}. Past the
# first net a hold buffer is logic like any other, because it belongs to
# the chain of a later gate.
proc endpoints_of {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
            lappend found [list sram $pin]
        } elseif {[is_register $master]} {
            lappend found [list register $pin]
        } elseif {$depth == 0 && [is_hold $inst]} {
            continue
        } elseif {$depth < 6} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[endpoints_of [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set chains {}
set chained 0
dict for {name inst} $hold {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

    set members {}
    set endpoints {}
    set pending [list $inst]
    while {[llength $pending]} {
        set buffer [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend members [$buffer getName]
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [is_hold [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
        lappend endpoints {*}[endpoints_of $net 0]
    }
    incr chained [llength $members]
    lappend chains [list $members [lsort -unique $endpoints]]
}
if {$chained != [dict size $hold]} {
    error "Hold buffers: chains hold $chained of [dict size $hold] buffers, so some form a loop"
}

# -----------------------------------------------------------------------------
# Hold paths at FF
# -----------------------------------------------------------------------------
set pin_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$}

proc instance_of {pin} {
    return [regsub {/[^/]+$} $pin {}]
}

# Worst hold path to a pin at FF, read from the expanded report
proc hold_path {pin} {
    global pin_line
    sta::with_output_to_variable text {
        report_checks -path_delay min -to [get_pins $pin] -scenes fast -format full_clock_expanded -digits 2
    }
    set path [dict create pin $pin timed 0]
    if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind]} {
        return $path
    }
    regexp {clocked by (\S+)} $start_kind -> start_clock
    if {[regexp {Endpoint: \S+\s+\(([^)]*)\)} $text -> end_kind]} {
        regexp {clocked by (\S+)} $end_kind -> end_clock
    }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    regexp {(-?[0-9.]+)\s+[0-9.-]+\s+clock reconvergence pessimism} $text -> crpr
    regexp {(-?[0-9.]+)\s+[0-9.-]+\s+library hold time} $text -> hold_time

    set section launch
    set started 0
    set launch_tree {}
    set capture_tree {}
    set launch_time 0.0
    set arrival ""
    set buffer_delay 0.0
    set capture_time ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[string match "*data required time*" $line]} break
        if {$section eq "launch" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay} $line -> time]} {
            set launch_time $time
            continue
        }
        if {![regexp $pin_line $line -> delay time name master]} continue
        set inst [instance_of $name]
        if {$section eq "capture"} {
            if {$capture_time ne ""} {
                lappend capture_tree $capture_inst
            }
            set capture_inst $inst
            set capture_time $time
        } elseif {$inst eq $start} {
            if {[string match */CLK $name]} {
                set launch_time $time
            }
            set started 1
            set arrival $time
        } elseif {!$started} {
            lappend launch_tree $inst
        } else {
            if {[regexp {^hold[0-9]+$} $inst]} {
                set buffer_delay [expr {$buffer_delay + $delay}]
            }
            set arrival $time
        }
    }
    if {![info exists slack] || $arrival eq ""} {
        return $path
    }
    dict set path timed 1
    dict set path start $start
    dict set path port_start [string match "input port*" $start_kind]
    dict set path start_clock [expr {[info exists start_clock] ? $start_clock : ""}]
    dict set path end_clock [expr {[info exists end_clock] ? $end_clock : ""}]
    dict set path slack $slack
    dict set path launch $launch_time
    dict set path capture $capture_time
    dict set path crpr [expr {[info exists crpr] ? -$crpr : 0.0}]
    dict set path hold_time [expr {[info exists hold_time] ? $hold_time : ""}]
    dict set path data [expr {$arrival - $launch_time - $buffer_delay}]
    dict set path buffers $buffer_delay
    dict set path launch_tree $launch_tree
    dict set path capture_tree $capture_tree
    return $path
}

proc hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -to [get_pins $pin] -scenes fast]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# -----------------------------------------------------------------------------
# Slack on estimated wires
# -----------------------------------------------------------------------------
# The clock tree stage repaired on wires estimated from placement and the
# global route stage on wires from the global routes.
set endpoint_pins {}
foreach chain $chains {
    foreach endpoint [lindex $chain 1] {
        if {[lindex $endpoint 0] ne "port"} {
            lappend endpoint_pins [lindex $endpoint 1]
        }
    }
}
set endpoint_pins [lsort -unique $endpoint_pins]

set estimated [dict create]
foreach source {placement global_routing} {
    estimate_parasitics -$source
    foreach pin $endpoint_pins {
        dict set estimated $source $pin [hold_slack $pin]
    }
}

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    set parasitics "estimated from global routes ($unrouted nets unrouted)"
} else {
    set spef_file [file rootname $report].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics extracted
}

set paths [dict create]
foreach pin $endpoint_pins {
    dict set paths $pin [hold_path $pin]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
set classes {
    scan       "scan-in (SI, SE) between scan flops"
    sram       "SRAM inputs"
    port       "ports and crossings"
    functional "register D of ordinary paths"
    other      "other"
}
set priority {sram port scan functional other}

proc endpoint_class {kind name} {
    global paths sync_flop_pattern
    if {$kind eq "sram"} {
        return sram
    }
    if {$kind eq "port"} {
        return port
    }
    set path [dict get $paths $name]
    set inst [instance_of $name]
    set synchronizer 0
    foreach pattern $sync_flop_pattern {
        if {[string match $pattern $inst]} {
            set synchronizer 1
        }
    }
    if {[dict get $path timed]} {
        if {[dict get $path port_start] || [dict get $path start_clock] ne [dict get $path end_clock]} {
            return port
        }
        foreach pattern $sync_flop_pattern {
            if {[string match $pattern [dict get $path start]]} {
                set synchronizer 1
            }
        }
    }
    if {$synchronizer} {
        return port
    }
    switch -- [lindex [split $name /] end] {
        SI - SE {
            return scan
        }
        D {
            return functional
        }
    }
    return other
}

set class_of_buffer [dict create]
set class_chains [dict create]
set class_endpoints [dict create]
set mixed 0
set chain_lengths {}
foreach chain $chains {
    lassign $chain members endpoints
    lappend chain_lengths [llength $members]
    set found {}
    foreach endpoint $endpoints {
        lappend found [endpoint_class {*}$endpoint]
    }
    set found [lsort -unique $found]
    set class other
    foreach candidate $priority {
        if {$candidate in $found} {
            set class $candidate
            break
        }
    }
    if {[llength $found] > 1} {
        incr mixed
    }
    dict lappend class_chains $class $chain
    foreach member $members {
        dict set class_of_buffer $member $class
    }
    foreach endpoint $endpoints {
        if {[lindex $endpoint 0] ne "port" && [endpoint_class {*}$endpoint] eq $class} {
            dict lappend class_endpoints $class [lindex $endpoint 1]
        }
    }
}

# -----------------------------------------------------------------------------
# Area and leakage at SS
# -----------------------------------------------------------------------------
set area [dict create]
dict for {name inst} $hold {
    set master [$inst getMaster]
    dict set area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

sta::with_output_to_variable text {
    report_power -instances [get_cells [dict keys $hold]] -corner slow -digits 4
}
set leakage [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+([0-9.eE+-]+)\s+\S+\s+(hold[0-9]+)$} $line -> watts name]} {
        dict set leakage $name $watts
    }
}
if {[dict size $leakage] != [dict size $hold]} {
    error "Hold buffers: the power report gives leakage for [dict size $leakage] of [dict size $hold] buffers"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set lines {}
lappend lines "Layout $after_db against $before_def"
lappend lines "Hold paths at FF with $parasitics wires, hold margin of the repair $hold_margin ps"
lappend lines ""
lappend lines "New cells by name:"
foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $new_by_prefix] {
    lappend lines [format "  %-24s %6d" $prefix $count]
}
lappend lines [format "Hold buffers %d in %d chains, %d buffers a chain at most (median %s), %d chains serve more than one class" \
    [dict size $hold] [llength $chains] [tcl::mathfunc::max {*}$chain_lengths] [median $chain_lengths] $mixed]

lappend lines ""
lappend lines "Buffers by class:"
lappend lines [format "  %-38s %7s %7s %9s %10s %9s" Class Buffers Chains Endpoints "Area um2" "Leak nW"]
set total_area 0.0
set total_leakage 0.0
foreach {class title} $classes {
    set buffers {}
    dict for {name value} $class_of_buffer {
        if {$value eq $class} {
            lappend buffers $name
        }
    }
    set class_area 0.0
    set class_leakage 0.0
    foreach name $buffers {
        set class_area [expr {$class_area + [dict get $area $name]}]
        set class_leakage [expr {$class_leakage + [dict get $leakage $name] * 1e9}]
    }
    set total_area [expr {$total_area + $class_area}]
    set total_leakage [expr {$total_leakage + $class_leakage}]
    set chain_count [expr {[dict exists $class_chains $class] ? [llength [dict get $class_chains $class]] : 0}]
    set endpoint_count [expr {[dict exists $class_endpoints $class] ? [llength [lsort -unique [dict get $class_endpoints $class]]] : 0}]
    lappend lines [format "  %-38s %7d %7d %9d %10.2f %9.2f" $title [llength $buffers] $chain_count $endpoint_count $class_area $class_leakage]
}
lappend lines [format "  %-38s %7d %7d %9s %10.2f %9.2f" total [dict size $hold] [llength $chains] "" $total_area $total_leakage]

lappend lines ""
lappend lines "Paths by class at FF, medians in ps (skew is capture minus launch clock with derates, net skew less CRPR):"
lappend lines [format "  %-38s %6s %8s %8s %6s %6s %6s %6s %6s %8s %8s" Class Paths Launch Capture Skew CRPR Net Hold Data Buffers "Slack/no"]
foreach {class title} $classes {
    if {![dict exists $class_endpoints $class]} continue
    foreach field {launch capture skew crpr net hold_time data buffers bare} {
        set $field {}
    }
    set timed 0
    foreach pin [lsort -unique [dict get $class_endpoints $class]] {
        set path [dict get $paths $pin]
        if {![dict get $path timed]} continue
        incr timed
        lappend launch [dict get $path launch]
        lappend capture [dict get $path capture]
        lappend skew [expr {[dict get $path capture] - [dict get $path launch]}]
        lappend crpr [dict get $path crpr]
        lappend net [expr {[dict get $path capture] - [dict get $path launch] - [dict get $path crpr]}]
        if {[dict get $path hold_time] ne ""} {
            lappend hold_time [dict get $path hold_time]
        }
        lappend data [dict get $path data]
        lappend buffers [dict get $path buffers]
        lappend bare [expr {[dict get $path slack] - [dict get $path buffers]}]
    }
    lappend lines [format "  %-38s %6d %8s %8s %6s %6s %6s %6s %6s %8s %8s" $title $timed \
        [figure $launch] [figure $capture] [figure $skew] [figure $crpr] [figure $net] [figure $hold_time] [figure $data] [figure $buffers] [figure $bare]]
}
lappend lines "  Data runs from the launch clock pin, or the port's reference arrival, to the endpoint."
lappend lines "  Slack/no is the slack now less the delay of the hold buffers on the path."

# Where launch and capture branches meet, counted up from the register
set branch_names {"same leaf driver" "leaf drivers share a parent" "meet two levels up" "meet three or more up"}
lappend lines ""
lappend lines "Register-to-register paths by where the two clock branches meet:"
lappend lines [format "  %-38s %-28s %6s %6s %6s %6s %8s" Class Branches Paths Skew CRPR Net "Slack/no"]
foreach {class title} $classes {
    if {![dict exists $class_endpoints $class]} continue
    set groups [dict create]
    foreach pin [lsort -unique [dict get $class_endpoints $class]] {
        set path [dict get $paths $pin]
        if {![dict get $path timed] || [dict get $path port_start]} continue
        set launch_tree [lreverse [dict get $path launch_tree]]
        set capture_tree [dict get $path capture_tree]
        set level 0
        while {$level < [llength $launch_tree] && [lindex $launch_tree $level] ni $capture_tree} {
            incr level
        }
        set key [lindex $branch_names [expr {min($level, 3)}]]
        set skew [expr {[dict get $path capture] - [dict get $path launch]}]
        dict lappend groups $key [list $skew [dict get $path crpr] [expr {$skew - [dict get $path crpr]}] \
            [expr {[dict get $path slack] - [dict get $path buffers]}]]
    }
    foreach key $branch_names {
        if {![dict exists $groups $key]} continue
        set items [dict get $groups $key]
        lappend lines [format "  %-38s %-28s %6d %6s %6s %6s %8s" $title $key [llength $items] \
            {*}[lmap column {0 1 2 3} {figure [lmap item $items {lindex $item $column}]}]]
    }
}

# Estimated against extracted slack of the repaired paths
lappend lines ""
lappend lines "Hold slack at FF of the repaired paths, estimated against $parasitics, in ps:"
lappend lines [format "  %-38s %-16s %6s %8s %8s %8s %8s %8s" Class Estimate Paths "Est med" "Ext med" "Diff med" "Diff min" "Ext<$hold_margin"]
foreach {class title} $classes {
    if {![dict exists $class_endpoints $class]} continue
    foreach source {placement global_routing} {
        set est {}
        set ext {}
        set diff {}
        set short 0
        foreach pin [lsort -unique [dict get $class_endpoints $class]] {
            set path [dict get $paths $pin]
            set estimate [dict get $estimated $source $pin]
            if {![dict get $path timed] || $estimate eq ""} continue
            lappend est $estimate
            lappend ext [dict get $path slack]
            lappend diff [expr {[dict get $path slack] - $estimate}]
            if {[dict get $path slack] < $hold_margin} {
                incr short
            }
        }
        if {![llength $est]} continue
        lappend lines [format "  %-38s %-16s %6d %8s %8s %8s %8.1f %8d" $title [string map {_ { }} $source] [llength $est] \
            [figure $est] [figure $ext] [figure $diff] [tcl::mathfunc::min {*}$diff] $short]
    }
}

# Chains by the worst slack of their paths without their buffers
set bands {{< 0} 0 {0 to 5} 5 {5 to 10} 10 {10 to 15} 15 {15 and more} 1e9}
lappend lines ""
lappend lines "Buffers by the worst slack/no of their chain at FF on $parasitics wires, in ps:"
set header [format "  %-38s" Class]
foreach {band limit} $bands {
    append header [format " %12s" $band]
}
lappend lines $header
foreach {class title} $classes {
    if {![dict exists $class_chains $class]} continue
    set counts [dict create]
    foreach {band limit} $bands {
        dict set counts $band 0
    }
    foreach chain [dict get $class_chains $class] {
        lassign $chain members endpoints
        set worst ""
        foreach endpoint $endpoints {
            if {[lindex $endpoint 0] eq "port"} continue
            set path [dict get $paths [lindex $endpoint 1]]
            if {![dict get $path timed]} continue
            set bare [expr {[dict get $path slack] - [dict get $path buffers]}]
            if {$worst eq "" || $bare < $worst} {
                set worst $bare
            }
        }
        if {$worst eq ""} continue
        foreach {band limit} $bands {
            if {$worst < $limit} {
                dict incr counts $band [llength $members]
                break
            }
        }
    }
    set row [format "  %-38s" $title]
    foreach {band limit} $bands {
        append row [format " %12d" [dict get $counts $band]]
    }
    lappend lines $row
}

# A few paths of each class as they stand
lappend lines ""
lappend lines "Sample paths, times in ps at FF:"
lappend lines [format "  %-10s %-56s %7s %7s %6s %7s %7s %7s %7s" Class Endpoint Launch Capture Skew Buffers Slack Placed Routed]
foreach {class title} $classes {
    if {![dict exists $class_endpoints $class]} continue
    set pins [lsort -unique [dict get $class_endpoints $class]]
    set step [expr {max(1, [llength $pins] / 5)}]
    for {set index 0} {$index < [llength $pins] && $index < 5 * $step} {incr index $step} {
        set pin [lindex $pins $index]
        set path [dict get $paths $pin]
        if {![dict get $path timed]} continue
        lappend lines [format "  %-10s %-56s %7.1f %7.1f %6.1f %7.1f %7.1f %7s %7s" $class [string range $pin end-55 end] \
            [dict get $path launch] [dict get $path capture] [expr {[dict get $path capture] - [dict get $path launch]}] \
            [dict get $path buffers] [dict get $path slack] \
            [format %.1f [dict get $estimated placement $pin]] [format %.1f [dict get $estimated global_routing $pin]]]
    }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
set untimed 0
dict for {pin path} $paths {
    if {![dict get $path timed]} {
        incr untimed
    }
}
lappend lines ""
lappend lines "Endpoints without a hold path: $untimed of [llength $endpoint_pins]"

file mkdir [file dirname $report]
set output [open $report w]
foreach line $lines {
    puts $output $line
    puts $line
}
close $output
