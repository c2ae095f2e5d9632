# =============================================================================
# check_liberty.tcl : hand-off timing model against flat timing
# =============================================================================

source flow/settings.tcl

set corner    $::env(CORNER)
set liberty   $::env(LIBERTY)
set database  $::env(HANDOFF_DB)
set spef_file $::env(SPEF)
set sdc_dir   $::env(HANDOFF_SDC_DIR)
set report    $::env(LIBERTY_REPORT)
set mode      func
set failures  {}

# The model's tables hold the timer's own figures at their grid points. Only
# the clock-to-output arcs are read between two grid points around the port
# load (the writer chooses them for each layout: 2.88 and 23.04 fF, or 5.76
# and 46.08 fF), where linear interpolation of a buffer's delay erred by under
# 1 ps. The rest is rounding to 0.01 ps.
set tolerance 3.0

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# -----------------------------------------------------------------------------
# Port groups by edge
# -----------------------------------------------------------------------------
set port_groups {
    point     west   {pt_*}
    compute   west   {clk rst_n}
    bucket    east   {bk_*}
    ring_in   north  {ring_in_* ring_clk ring_rst_n}
    ring_out  south  {ring_out_*}
    test_in   north  {scan_in* scan_en test_mode}
    test_out  south  {scan_out*}
}

proc port_group {name} {
    global port_groups
    foreach {group edge patterns} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $group $edge]
            }
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
# The writer puts one statement on a line, with long tables continued by a
# backslash. Any other line stops the check.
proc quoted_rows {text} {
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $text] {
        lappend rows [lmap value [split [string trim $row {"}] ,] {string trim $value}]
    }
    return $rows
}

proc read_model {file cell_name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text {} text

    set templates [dict create]
    set pins      [dict create]
    set cells     {}
    set supplies  [dict create]
    set stack     {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue

        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
            lappend stack [list $type $name]
            switch $type {
                cell {
                    lappend cells $name
                }
                pg_pin {
                    dict set supplies $name 1
                }
                pin {
                    set pin $name
                    dict set pins $pin direction [expr {[info exists bus_direction] ? $bus_direction : ""}]
                    dict set pins $pin timing {}
                }
                timing {
                    set timing [dict create related_pin "" timing_type "" sdf_cond "" tables {}]
                }
                default {
                    if {[lindex $stack end-1 0] eq "timing"} {
                        set table [dict create template $name]
                    }
                }
            }
            continue
        }

        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "$file closes a group that was never opened"
            }
            lassign [lindex $stack end] type name
            set stack [lrange $stack 0 end-1]
            if {$type eq "timing"} {
                set arcs [dict get $pins $pin timing]
                lappend arcs $timing
                dict set pins $pin timing $arcs
            } elseif {$type eq "bus"} {
                unset -nocomplain bus_direction
            } elseif {[lindex $stack end 0] eq "timing"} {
                dict set timing tables $type $table
            }
            continue
        }

        set where [lindex $stack end 0]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            switch -- $where {
                lu_table_template {
                    dict set templates [lindex $stack end 1] $key $value
                }
                bus {
                    if {$key eq "direction"} {
                        set bus_direction $value
                    }
                }
                pin {
                    if {$key in {direction capacitance}} {
                        dict set pins $pin $key $value
                    }
                }
                timing {
                    dict set timing $key $value
                }
            }
            continue
        }

        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            if {$where eq "lu_table_template" && $key in {index_1 index_2}} {
                dict set templates [lindex $stack end 1] $key [lindex [quoted_rows $value] 0]
            } elseif {[lindex $stack end-1 0] eq "timing" && $key in {index_1 index_2}} {
                dict set table $key [lindex [quoted_rows $value] 0]
            } elseif {[lindex $stack end-1 0] eq "timing" && $key eq "values"} {
                dict set table values [quoted_rows $value]
            }
            continue
        }

        error "a line of $file is not read: '$line'"
    }
    if {[llength $stack]} {
        error "$file ends inside [lindex $stack end 0]"
    }
    if {$cells ne [list $cell_name]} {
        error "$file holds the cells {$cells}, not $cell_name alone"
    }
    return [list $templates $pins [dict keys $supplies]]
}

# Linear interpolation along one axis, never beyond its ends
proc axis_position {axis x} {
    if {[llength $axis] == 1} {
        return {0 0 0.0}
    }
    if {$x < [lindex $axis 0] - 1e-9 || $x > [lindex $axis end] + 1e-9} {
        error "$x lies outside the table axis $axis"
    }
    for {set i 0} {$i < [llength $axis] - 2} {incr i} {
        if {$x <= [lindex $axis $i+1]} break
    }
    set low  [lindex $axis $i]
    set high [lindex $axis $i+1]
    return [list $i [expr {$i + 1}] [expr {($x - $low) / double($high - $low)}]]
}

# A table at the given values of its variables, by name
proc table_value {templates table variables} {
    set template [dict get $table template]
    set axes {}
    foreach n {1 2} {
        if {$template eq "scalar"} break
        if {![dict exists $templates $template variable_$n]} break
        set variable [dict get $templates $template variable_$n]
        if {![dict exists $variables $variable]} {
            error "no value for the table variable $variable"
        }
        set axis [expr {[dict exists $table index_$n] ? [dict get $table index_$n] : [dict get $templates $template index_$n]}]
        lappend axes [axis_position $axis [dict get $variables $variable]]
    }
    set rows [dict get $table values]
    switch [llength $axes] {
        0 {
            return [lindex $rows 0 0]
        }
        1 {
            lassign [lindex $axes 0] low high share
            set row [lindex $rows 0]
            return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
        }
        2 {
            lassign [lindex $axes 0] low1 high1 share1
            lassign [lindex $axes 1] low2 high2 share2
            set value 0.0
            foreach i [list $low1 $high1] weight1 [list [expr {1 - $share1}] $share1] {
                foreach j [list $low2 $high2] weight2 [list [expr {1 - $share2}] $share2] {
                    set value [expr {$value + $weight1 * $weight2 * [lindex $rows $i $j]}]
                }
            }
            return $value
        }
    }
}

if {[catch {read_model $liberty $design} model]} {
    fail "$liberty: $model"
    exit 1
}
lassign $model templates model_pins model_supplies
puts "Model $liberty: [dict size $model_pins] pins"

# -----------------------------------------------------------------------------
# Flat timing of the routed block
# -----------------------------------------------------------------------------
foreach lib [dict get $corner_libs [dict get {SS slow FF fast} $corner]] {
    read_liberty $lib
}
read_db $database

# A SPEF of another layout leaves nets without parasitics and only warns.
if {[catch {tee -variable messages -quiet [list read_spef $spef_file]} error]} {
    fail "$spef_file could not be read: $error"
    exit 1
}
set spef_messages [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
if {[llength $spef_messages]} {
    fail "reading $spef_file gave [llength $spef_messages] warnings or errors, first: [lindex $spef_messages 0]"
}
# Outputs left open (the carry and sum outputs that adders do not use) have
# no wires, so no parasitics, and are the only drivers allowed without them.
tee -variable messages -quiet {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set bare_drivers 0
set open_outputs 0
foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {[llength $line] != 1} {
        fail "unread line of the annotation report: '$line'"
        continue
    }
    set iterm [$block findITerm $line]
    if {$iterm eq "NULL"} {
        fail "the annotation report names $line, which the layout lacks"
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr open_outputs
    } else {
        incr bare_drivers
    }
}
if {$bare_drivers} {
    fail "$spef_file leaves $bare_drivers connected drivers without parasitics"
} else {
    puts "Parasitics of $spef_file: every connected driver annotated, $open_outputs open outputs"
}

# Same constraints as the views were written from, without port drivers
set ::clock_tree_built 1
read_sdc $sdc_dir/[expr {$mode eq "func" ? [file tail $func_sdc] : "$mode.sdc"}]
set_propagated_clock [all_clocks]

# The port budgets stand against a register's clock pin, which shares part of
# the tree with every launching register, so reconvergence credit differs from
# path to path. With the credit on, the path of the worst slack at an output
# need not be its latest arrival (pt_ready at FF on one 1.2 GHz layout: worst
# slack from the reset synchronizer at 281.05 ps, latest arrival from its own
# register at 285.11 ps). The model's arcs are arrivals with no such credit,
# so paths are picked with the credit off. The figures compared carry none.
set ::sta_crpr_enabled 0

# The model's delay arcs carry no OCV derate, since the top applies its own,
# but its constraints do. The mode's derates are taken from its SDC.
set handle [open $sdc_dir/clocks.sdc]
set sdc_text [read $handle]
close $handle
foreach side {early late} {
    if {![regexp -line "^set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-cell_delay\\s+-net_delay\\s*$" $sdc_text -> derate($side)]} {
        fail "no $side cell and net derate in $sdc_dir/clocks.sdc"
        exit 1
    }
}

set sram_instances [dict create]
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    dict set sram_instances [get_full_name $cell] 1
}
if {![dict size $sram_instances]} {
    fail "no instance of $sram_master in $database"
}

proc on_sram {path_end} {
    global sram_instances
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0 && [dict exists $sram_instances [string range $name 0 $slash-1]]} {
            return 1
        }
    }
    return 0
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Figures of one port
# -----------------------------------------------------------------------------
# Input: setup and hold, each the data delay from the port against the capture
# clock delay and the library margin, as the model defines them.
# Output: clock-to-output, the arrival at the port from the clock edge.
set figures {}
set unclocked_ends {}

proc figure {port figure rf clock model flat estimate note} {
    global figures tolerance
    lassign [port_group $port] group edge
    set difference [expr {$model - $flat}]
    lappend figures [list $group $edge $port $figure $rf $clock $model $flat $difference $estimate $note]
    if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: model %.2f ps, flat %.2f ps, off by %.2f ps%s" \
                  $port $figure $rf $model $flat $difference [expr {$note eq "" ? "" : ", $note"}]]
    }
}

proc model_arcs {port kinds {early ""}} {
    global model_pins
    set arcs {}
    foreach timing [dict get $model_pins $port timing] {
        if {[dict get $timing timing_type] ni $kinds} continue
        if {$early ne "" && ([dict get $timing sdf_cond] ne "") != $early} continue
        lappend arcs $timing
    }
    return $arcs
}

proc model_arc {port kinds clock {early ""}} {
    set found {}
    foreach timing [model_arcs $port $kinds $early] {
        if {[dict get $timing related_pin] eq $clock} {
            lappend found $timing
        }
    }
    if {[llength $found] > 1} {
        fail "$port: [llength $found] arcs of type $kinds from $clock in the model"
    }
    return [lindex $found 0]
}

proc check_input {port} {
    global templates unclocked_ends
    set seen {}
    foreach role {setup hold} delay {max min} {
        foreach rf {rise fall} {

            # Worst constraint for each capture clock over the worst paths
            set worst [dict create]
            foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
                                  -group_path_count 20 -endpoint_path_count 1] {
                if {[$path_end check_role] ne $role} continue
                set end_pin [get_full_name [$path_end pin]]

                # A path delay may end at a gate input that case analysis
                # blocks. It has no capture clock and no arc in the model.
                set target_clock [$path_end target_clk]
                if {$target_clock eq "NULL" || $target_clock eq ""} {
                    if {[$path_end is_path_delay]} {
                        lappend unclocked_ends "$port to $end_pin"
                    } else {
                        fail "$port $role $rf: the check at $end_pin has no capture clock"
                    }
                    continue
                }
                set clock [get_name $target_clock]
                set start [ps [[lindex [$path_end points] 0] arrival]]
                set data  [expr {[ps [$path_end data_arrival_time]] - $start}]
                set margin [ps [$path_end margin]]
                set capture [ps [$path_end target_clk_delay]]
                set note ""

                # A path delay that ignores clock latency has no capture delay
                # in the flat figure. The model's arc is relative to the clock
                # pin and always carries it, so it is compared with the delay
                # of the capture clock path put back.
                if {[$path_end is_path_delay]} {
                    set target_path [$path_end target_clk_path]
                    if {$target_path eq "NULL" || $target_path eq ""} {
                        fail "$port $role $rf: path delay to $end_pin has no capture clock path"
                        continue
                    }
                    set capture [expr {[ps [$target_path arrival]] - [ps [[$path_end target_clk_edge] time]]}]
                    set note [format "set_max_delay ignores %.2f ps of clock latency here" $capture]
                }
                set flat [expr {$role eq "setup" ? $data + $margin - $capture : $capture + $margin - $data}]
                if {![dict exists $worst $clock] || $flat > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $flat [on_sram $path_end] $note]
                }
            }

            dict for {clock found} $worst {
                lassign $found flat estimate note
                set arc [model_arc $port ${role}_rising $clock]
                dict set seen $role,$clock 1
                if {$arc eq ""} {
                    fail "$port: flat timing has a $role check against $clock at a $rf edge, the model has no arc"
                    continue
                }
                if {![dict exists $arc tables ${rf}_constraint]} {
                    fail "$port: the $role arc from $clock has no ${rf}_constraint"
                    continue
                }
                set table [dict get $arc tables ${rf}_constraint]
                if {[catch {table_value $templates $table {related_pin_transition 0 constrained_pin_transition 0}} model]} {
                    fail "$port $role $rf: $model"
                    continue
                }
                figure $port $role $rf $clock $model $flat $estimate $note
            }
        }
    }
    foreach timing [model_arcs $port {setup_rising hold_rising}] {
        set role [string map {_rising ""} [dict get $timing timing_type]]
        set clock [dict get $timing related_pin]
        if {![dict exists $seen $role,$clock]} {
            fail "$port: the model has a $role arc from $clock, flat timing has no such check"
        }
    }
    foreach timing [model_arcs $port {setup_falling hold_falling combinational rising_edge falling_edge}] {
        fail "$port: the model has a [dict get $timing timing_type] arc that the check does not compare"
    }
}

proc check_output {port} {
    global templates derate model_pins
    set seen {}
    if {![dict exists $model_pins $port capacitance]} {
        fail "$port: the model gives the output no capacitance"
        return
    }
    set load [sta::port_ext_pin_cap [get_ports $port] max]
    set load [expr {$load * 1e15 + [dict get $model_pins $port capacitance]}]
    foreach figure {late early} delay {max min} {
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_output_delay]} {
                    fail "$port: a path of type [$path_end check_role] that the check does not compare"
                    continue
                }
                set start_clock [$path_end source_clk]
                if {$start_clock eq "NULL" || $start_clock eq ""} {
                    fail "$port: a path to it starts at [get_full_name [$path_end startpoint]] without a clock"
                    continue
                }
                set clock [get_name $start_clock]
                set flat [ps [$path_end data_arrival_time]]
                dict set seen $figure,$clock 1

                set arc [model_arc $port rising_edge $clock [expr {$figure eq "early"}]]
                if {$arc eq ""} {
                    fail "$port: flat timing has a $rf path from $clock, the model has no $figure clock-to-output arc"
                    continue
                }
                if {![dict exists $arc tables cell_$rf]} {
                    fail "$port: the $figure arc from $clock has no cell_$rf"
                    continue
                }
                set table [dict get $arc tables cell_$rf]
                if {[catch {table_value $templates $table [list input_net_transition 0 total_output_net_capacitance $load]} model]} {
                    fail "$port $figure $rf: $model"
                    continue
                }
                set model [expr {$model * $derate($figure)}]
                figure $port "clock-to-output $figure" $rf $clock $model $flat [on_sram $path_end] ""
            }
        }
    }
    foreach timing [model_arcs $port rising_edge] {
        set figure [expr {[dict get $timing sdf_cond] ne "" ? "early" : "late"}]
        set clock [dict get $timing related_pin]
        if {![dict exists $seen $figure,$clock]} {
            fail "$port: the model has a $figure clock-to-output arc from $clock, flat timing has no such path"
        }
    }
    foreach timing [model_arcs $port {setup_rising hold_rising setup_falling hold_falling combinational falling_edge}] {
        fail "$port: the model has a [dict get $timing timing_type] arc that the check does not compare"
    }
}

# Insertion delay: the model's clock tree paths against the earliest and
# latest arrival at register and macro clock pins
proc check_clock {port name} {
    global templates derate sram_instances
    set clock [get_clocks $name]
    sta::with_output_to_variable text {
        report_clock_latency -clock $clock -digits 2
    }
    set number {-?[0-9]+\.[0-9]+}
    set rf ""
    set latency [dict create]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match {\[INFO*} $line] || [string match ---* $line] || $line eq "Clock $name"} continue
        if {$line in {"rise -> rise" "fall -> fall"}} {
            set rf [lindex $line 0]
            continue
        }
        if {[regexp {^min\s+max$} $line] || [regexp "^$number\\s+$number\\s+source latency$" $line]
            || [regexp "^$number\\s+skew$" $line]} continue
        if {[regexp "^($number)\\s+network latency (\\S+)$" $line -> value pin]} {
            dict set latency $rf pin,[expr {[dict exists $latency $rf pin,min] ? "max" : "min"}] $pin
            continue
        }
        if {[regexp "^($number)\\s+($number)\\s+latency$" $line -> low high]} {
            dict set latency $rf min $low
            dict set latency $rf max $high
            continue
        }
        fail "$port: unread line of the latency report: '$line'"
    }
    foreach rf {rise fall} {
        if {![dict exists $latency $rf min]} {
            fail "$port: no $rf insertion delay in flat timing"
            continue
        }
        foreach figure {min max} side {early late} {
            set arc [lindex [model_arcs $port ${figure}_clock_tree_path] 0]
            if {$arc eq ""} {
                fail "$port: the model has no ${figure}_clock_tree_path arc"
                continue
            }
            if {[catch {table_value $templates [dict get $arc tables cell_$rf] {input_net_transition 0}} model]} {
                fail "$port insertion $figure $rf: $model"
                continue
            }
            set pin [dict get $latency $rf pin,$figure]
            set estimate [dict exists $sram_instances [string range $pin 0 [string last / $pin]-1]]
            figure $port "insertion $figure" $rf $name [expr {$model * $derate($side)}] [dict get $latency $rf $figure] $estimate "at $pin"
        }
    }
}

# -----------------------------------------------------------------------------
# Every port
# -----------------------------------------------------------------------------
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

set design_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend design_ports $name
    if {$name in $model_supplies} continue
    if {[port_group $name] eq ""} {
        fail "$name belongs to no port group of the check"
        continue
    }
    if {![dict exists $model_pins $name]} {
        fail "$name has no pin in the model"
        continue
    }
    set direction [get_property $port direction]
    if {$direction ne [dict get $model_pins $name direction]} {
        fail "$name is an $direction, the model has it as [dict get $model_pins $name direction]"
        continue
    }
    if {[dict exists $clock_ports $name]} {
        check_clock $name [dict get $clock_ports $name]
    } elseif {$direction eq "input"} {
        check_input $name
    } elseif {$direction eq "output"} {
        check_output $name
    } else {
        fail "$name: direction $direction is not compared"
    }
}
foreach name [concat [dict keys $model_pins] $model_supplies] {
    if {$name ni $design_ports} {
        fail "the model has a pin $name that the block lacks"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $report w]
puts $handle [format "%-18s %-24s %-4s %-8s %9s %9s %8s  %s" port figure edge clock "model ps" "flat ps" "diff ps" note]
foreach row [lsort -index 2 -dictionary $figures] {
    lassign $row group edge port figure rf clock model flat difference estimate note
    if {$estimate} {
        set note [string trim "estimate (typical-only SRAM view) $note"]
    }
    puts $handle [format "%-18s %-24s %-4s %-8s %9.2f %9.2f %8.2f  %s" $port "$figure $rf" $edge $clock $model $flat $difference $note]
}
close $handle

puts ""
puts "Liberty $liberty against flat timing at $corner, mode $mode, tolerance $tolerance ps"
puts "Delay arcs of the model are taken with the derates $derate(early) and $derate(late) of the mode."
puts ""
puts [format "%-9s %-6s %-24s %5s %10s %10s %9s  %s" group edge figure ports "model ps" "flat ps" "|diff| ps" "worst port"]
foreach {group edge patterns} $port_groups {
    set names {}
    foreach row $figures {
        if {[lindex $row 0] eq $group} {
            lappend names [lindex $row 3]
        }
    }
    foreach figure [lsort -unique $names] {
        set rows {}
        foreach row $figures {
            if {[lindex $row 0] eq $group && [lindex $row 3] eq $figure} {
                lappend rows $row
            }
        }
        set ports [llength [lsort -unique [lmap row $rows {lindex $row 2}]]]

        # The binding figure is the largest constraint or delay, or the
        # smallest for early arrivals and minimum insertion.
        set order [expr {[string match "*early" $figure] || $figure eq "insertion min" ? "-increasing" : "-decreasing"}]
        set binding [lindex [lsort -real $order -index 6 $rows] 0]
        set worst [lindex [lsort -real -decreasing -command {apply {{a b} {
            expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b) ? 1 : 0}}}} -index 8 $rows] 0]
        set estimate [expr {[llength [lsearch -all -exact -index 9 $rows 1]] ? "estimate" : ""}]
        puts [format "%-9s %-6s %-24s %5d %10.2f %10.2f %9.2f  %s %s" $group $edge $figure $ports \
                  [lindex $binding 6] [lindex $binding 7] [expr {abs([lindex $worst 8])}] [lindex $worst 2] $estimate]
    }
}
set untimed {}
foreach name $design_ports {
    if {$name in $model_supplies || ![dict exists $model_pins $name]} continue
    if {[llength [lsearch -all -exact -index 2 $figures $name]]} continue
    set named 0
    foreach text $failures {
        if {[string first "$name " $text] == 0 || [string first "$name:" $text] == 0} {
            set named 1
        }
    }
    if {!$named} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    puts ""
    puts "No arc in the model and no timed path in flat timing: [join $untimed]"
}
if {[llength $unclocked_ends]} {
    puts ""
    puts "Path delay ends without a capture clock, not compared: [join [lsort -unique $unclocked_ends] {, }]"
}
puts ""
puts "Not compared: minimum_period and min_pulse_width of the clock pins."
puts "Every port, in $report"

if {[llength $failures]} {
    puts "Liberty check at $corner: FAIL, [llength $failures] misses"
    exit 1
}
puts "Liberty check at $corner: PASS"
