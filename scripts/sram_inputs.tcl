# =============================================================================
# sram_inputs.tcl : slack at every SRAM input pin, one mode and corner
# =============================================================================
# For each SRAM macro and each of its input groups (ce_in, we_in, addr_in,
# wd_in) the worst setup and hold path ending there, with its startpoint and
# the data arrival, and for each SRAM clock gate the worst paths ending at its
# enable. Written for the clock-gating decision of release 1.3, which needs
# the slack at ce_in before the gate moves the enable check earlier.

source flow/settings.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   $::env(SRAM_INPUTS_REPORT)
set layout   [expr {[info exists ::env(SRAM_INPUTS_DB)] ? $::env(SRAM_INPUTS_DB) : "$final_dir/$design.odb"}]
set sdc      [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]

if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not '$corner'"
}
if {![file exists $sdc]} {
    error "no constraints $sdc for mode '$mode'"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach lib [dict get $corner_libs [dict get {SS slow FF fast} $corner]] {
    read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]

# Routed layouts are extracted; a placed one is estimated from placement.
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    expr {[$net getWire] eq "NULL"}
}] 0]] == 0}]

set spef_file [file rootname $report].spef
if {$routed} {
    set parasitics extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
} else {
    set parasitics "estimated from placement"
    source $platform/setRC.tcl
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$routed} {
    read_spef $spef_file
    file delete $spef_file
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Endpoint groups
# -----------------------------------------------------------------------------
set groups {}
foreach inst [lsort [lmap i [$block getInsts] {
    if {![[$i getMaster] isBlock]} continue
    $i getName
}]] {
    foreach group {ce_in we_in addr_in wd_in} {
        set found [get_pins -quiet $inst/$group*]
        if {![llength $found]} {
            error "no pin $group on $inst"
        }
        lappend groups [list $inst $group $found]
    }
}
if {[llength $groups] != 36} {
    error "expected nine SRAMs with four input groups, found [llength $groups] groups"
}

# The gate that drives each SRAM's clock pin, where there is one: its enable
# is a further endpoint group.
foreach inst [lsort -unique [lmap entry $groups {lindex $entry 0}]] {
    set clock_net [[[$block findInst $inst] findITerm $sram_clock_pin] getNet]
    if {$clock_net eq "NULL"} continue
    set seen {}
    set net $clock_net
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend groups [list $inst gate_ENA [get_pins [[$driver getInst] getName]/ENA]]
            break
        }
        set input [lindex [lmap t [[$driver getInst] getITerms] {
            if {[$t getIoType] ne "INPUT" || [$t isInputSignal] == 0} continue
            set t
        }] 0]
        if {$input eq ""} break
        set net [$input getNet]
    }
}

set rows {}
set failures {}
foreach entry $groups {
    lassign $entry inst group pins
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
            }
        }
        if {[llength $worst]} {
            lassign $worst slack start end arrival
            lappend rows [join [list pin $inst $group $check [format %.1f $slack] \
                [format %.1f $arrival] $start $end] \t]
        } else {
            lappend failures "$inst $group: no $check path in mode $mode at $corner"
        }
    }
}

set output [open $report w]
puts $output "layout\t$layout"
puts $output "parasitics\t$parasitics"
puts $output "mode\t$mode"
puts $output "corner\t$corner"
puts $output "columns\tpin instance group check slack_ps arrival_ps startpoint endpoint"
foreach row $rows {
    puts $output $row
}
foreach text $failures {
    puts $output "fail\t$text"
}
puts $output "end\t[llength $rows]"
close $output

foreach row $rows {
    puts $row
}
if {[llength $failures]} {
    error [join $failures \n]
}
