# =============================================================================
# path_classes.tcl : worst path of each timing class, one corner
# =============================================================================

source flow/settings.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   $::env(PATH_CLASSES_REPORT)
set layout   [expr {[info exists ::env(PATH_CLASSES_DB)] ? $::env(PATH_CLASSES_DB) : "$final_dir/$design.odb"}]
set sdc      [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]

if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not '$corner'"
}
if {![file exists $sdc]} {
    error "no constraints $sdc for mode '$mode'"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------
foreach lib [dict get $corner_libs [dict get {SS slow FF fast} $corner]] {
    read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A SPEF named by PATH_CLASSES_SPEF replaces the extraction.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets of $layout have no wires"
}

if {[info exists ::env(PATH_CLASSES_SPEF)]} {
    set spef_file  $::env(PATH_CLASSES_SPEF)
    set parasitics "read from $spef_file"
} else {
    set spef_file  [file rootname $report].spef
    set parasitics extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The mode's SDC brings the clocks, derates, uncertainty and port budgets. The
# budgets count from the mean arrival of the built tree, so the SDC follows
# the parasitics, and the SPEF is read again after its port loads.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
if {![info exists ::env(PATH_CLASSES_SPEF)]} {
    file delete $spef_file
}

# -----------------------------------------------------------------------------
# Pin sets
# -----------------------------------------------------------------------------
# Instance patterns are regular expressions on the flat names that synthesis
# gives, such as u_mul0.g_slice[12].g_copy.digit_copy_slice_q[1]$_DFF_P_.
# A pattern that matches nothing stops the session.
proc cells {pattern} {
    set found [get_cells -quiet -regexp $pattern]
    if {![llength $found]} {
        error "no instance matches '$pattern'"
    }
    return $found
}

proc pins {pattern pin} {
    set found [get_pins -quiet -of_objects [cells $pattern] -filter "lib_pin_name == $pin"]
    if {![llength $found]} {
        error "no pin $pin on the instances of '$pattern'"
    }
    return $found
}

proc ports {names} {
    set found {}
    foreach name $names {
        set matched [get_ports -quiet $name]
        if {![llength $matched]} {
            error "no port matches '$name'"
        }
        lappend found {*}$matched
    }
    return $found
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Global stall. It reaches the staging registers only through the enables of
# their clock gates, so that class ends at those enables.
set stall         {u_sequencer\.compute_enable_q\$.*}
set clock_gates   {.*_gate\.u_cell}
set staging_gates {u_operand_stage\.g_group\[[0-9]+\]\.u_(stage0|stage1|operand)_gate\.u_cell}

# Multipliers, %d is the instance. The worst accumulator column stands for
# the farthest one.
set accumulator   {u_mul%d\.g_slice\[[0-9]+\]\.(sum_slice_q|carry_slice_q|g_top\.sum_top_q|g_top\.carry_top_q)\[[0-9]+\]\$.*}
set digit_copies  {u_mul%d\.(g_slice\[[0-9]+\]\.g_copy\.(digit|quotient)_copy_slice_q\[[0-9]+\]|digit_low_q\[[0-9]+\])\$.*}
set quotient      {u_mul%d\.g_slice\[[0-9]+\]\.g_copy\.quotient_copy_slice_q\[[0-9]+\]\$.*}

# Memories and read capture
set west_srams    {u_bank[01]_ram[0-2]\.u_macro}
set east_srams    {u_bucket_ram[0-2]\.u_macro}
set capture       {u_memory_arbiter\.g_group\[[0-9]+\]\.(job|compute|bucket)_bits\[[0-9]+\]\$.*}
set sram_gates    {u_(bank[01]|bucket)_ram[0-2]\.u_clock_gate\.u_cell}

# Inverter step
set decision      {u_inverter\.(apply_(u|v|x1|x2)_[a-z]+|keep_(u|v|x1|x2))(\[[0-9]+\])?\$.*}
set gcd_operands  {u_inverter\.g_slice\[[0-9]+\]\.(u_bits|minus_v_bits|x1_bits|minus_x2_bits)\[[0-9]+\]\$.*}

# Crossings
set sync_first    {.*sync\.u_first}
set command_held  {u_ring_node\.u_command\.held_(limit\[[0-9]+\]|flush)\$.*}
set command_taken {u_ring_node\.u_command\.command_(limit\[[0-9]+\]|flush)\$.*}
set snapshot      {u_ring_node\.u_snapshot\.buffer_(zero|one)\[[0-9]+\]\$.*}
set no_hold       "no hold check, set_false_path -hold across the clocks and from the reset ports"

# Every data and control input of the nine SRAM macros
proc sram_input_pins {} {
    set found {}
    foreach pattern {ce_in we_in addr_in* wd_in*} {
        lappend found {*}[get_pins -quiet -of_objects [cells {u_(bank[01]|bucket)_ram[0-2]\.u_macro}] -filter "lib_pin_name =~ $pattern"]
    }
    if {[llength $found] != 9 * (1 + 1 + 8 + 128)} {
        error "expected [expr {9 * 138}] SRAM input pins, found [llength $found]"
    }
    return $found
}

# Snapshot payload ends at every ring_clk register
set ring_data_pins [get_pins -quiet -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == D"]
if {![llength $ring_data_pins]} {
    error "no register data pin on ring_clk"
}

# Register endpoints are D pins and clock gates their ENA pins, so that scan
# shift paths into SI stay out of the functional classes. An empty list leaves
# that end open. The last field gives the reason where a class has no hold
# check in any mode.
set classes [list \
    whole_block       {}                                        {}                                        {} \
    stall_gates       [cells $stall]                            [pins $clock_gates ENA]                   {} \
    stall_staging     [cells $stall]                            [pins $staging_gates ENA]                 {} \
    broadcast_mul0    [cells [format $digit_copies 0]]          [pins [format $accumulator 0] D]          {} \
    broadcast_mul1    [cells [format $digit_copies 1]]          [pins [format $accumulator 1] D]          {} \
    quotient_mul0     {}                                        [pins [format $quotient 0] D]             {} \
    quotient_mul1     {}                                        [pins [format $quotient 1] D]             {} \
    sram_west         [cells $west_srams]                       [pins $capture D]                         {} \
    sram_east         [cells $east_srams]                       [pins $capture D]                         {} \
    sram_inputs       {}                                        [sram_input_pins]                         {} \
    sram_gate_enable  {}                                        [pins $sram_gates ENA]                    {} \
    inverter_decision [cells $decision]                         [pins $gcd_operands D]                    {} \
    pt_in             [ports {pt_valid pt_data[*]}]             {}                                        {} \
    pt_out            {}                                        [ports pt_ready]                          {} \
    bk_in             [ports bk_ready]                          {}                                        {} \
    bk_out            {}                                        [ports {bk_valid bk_data[*]}]             {} \
    ring_in           [ports {ring_in_valid ring_in_data[*]}]   {}                                        {} \
    ring_out          {}                                        [ports {ring_out_valid ring_out_data[*]}] {} \
    scan_in           [ports {scan_in[*]}]                      {}                                        {} \
    scan_out          {}                                        [ports {scan_out[*]}]                     {} \
    sync_first        {}                                        [pins $sync_first D]                      $no_hold \
    command_payload   [cells $command_held]                     [pins $command_taken D]                   $no_hold \
    snapshot_payload  [cells $snapshot]                         $ring_data_pins                           $no_hold]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# Every class must have a setup path, and a hold path unless it names a
# reason, so that no row is ever left empty. Each row with a path also counts
# the endpoints of that class with negative slack.
set rows {}
set counts {}
set failures {}

foreach {name from to hold_reason} $classes {
    foreach {check delay} {setup max hold min} {
        set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $from]} {
            lappend options -from $from
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        set worst {}
        foreach path [find_timing_paths {*}$options] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {[llength $worst]} {
            lassign $worst slack start end
            lappend rows [join [list class $name $check [format %.1f $slack] $start $end] \t]
            set failing 0
            if {$slack < 0} {
                set count_options [lreplace $options 3 3 1000000]
                foreach path [find_timing_paths {*}$count_options -slack_max 0] {
                    if {[get_property $path slack] < 0} {
                        incr failing
                    }
                }
            }
            lappend counts [join [list failing $name $check $failing] \t]
        } elseif {$check eq "hold" && $hold_reason ne ""} {
            lappend rows [join [list class $name $check none $hold_reason] \t]
        } else {
            lappend failures "$name: no $check path in mode $mode at $corner"
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set output [open $report w]
puts $output "layout\t$layout"
puts $output "parasitics\t$parasitics"
puts $output "mode\t$mode"
puts $output "corner\t$corner"
puts $output "classes\t[join [lmap {name from to reason} $classes {set name}] { }]"
foreach row $rows {
    puts $output $row
}
foreach row $counts {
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
