# =============================================================================
# eco1.tcl : infinity-flag ECO on the routed 1.0 layout
# =============================================================================

set ::clock_tree_built 1
set stage_input 11_eco
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/eco_procs.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block      [ord::get_db_block]
set eco_dir    $::env(ECO_DIR)
set start_time [clock seconds]
file mkdir $eco_dir/final

# -----------------------------------------------------------------------------
# Timing of the 1.0 layout
# -----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [timing_summary]
puts [join [summary_lines "ECO1 on the 1.0 layout, slack in ps:" $before] \n]

set snapshot [placement_snapshot $block]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets of the point port, found from its registers
# -----------------------------------------------------------------------------
# The bucket index register loads on the record's first beat through a mux
# whose select is the load enable. Its inverse is a local inverter.
set bucket_mux   [driver_of [[[find_inst {u_point_port.bucket_q\[1\]$_DFFE_PP_}] findITerm D] getNet]]
set bucket_input [pin_nets $bucket_mux]
expect_master $bucket_mux AO32x1
set load_enable  [$block findNet [dict get $bucket_input B2]]
set enable_invert [driver_of [[$bucket_mux findITerm A1] getNet]]
expect_master $enable_invert INVx1
if {[[[$enable_invert findITerm A] getNet] getName] ne [$load_enable getName]} {
    error "ECO1: pin A1 of [$bucket_mux getName] is not the inverse of B2"
}

set data_bit [[[find_inst {u_point_port.data_q\[7\]$_DFFE_PP_}] findITerm QN] getNet]

# The range flag of x and the comparator of y meet in one AND gate. Its output
# feeds the decision of the filter (AO21, with the record end) and the drop
# event (NOR2, with the inverted record end).
set x_below      [find_inst {u_point_port.x_below_q$_DFFE_PP_}]
set x_invert     [single_load [[$x_below findITerm QN] getNet] INVx1]
set range_gate   [single_load [[$x_invert findITerm Y] getNet] AND2x2]
set in_range     [[$range_gate findITerm Y] getNet]

set decide_gate {}
set drop_gate   {}
foreach iterm [$in_range getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO21x2_* $master] && [[$iterm getMTerm] getName] eq "A2"} {
        lappend decide_gate $inst
    } elseif {[string match NOR2x1_* $master] && [[$iterm getMTerm] getName] eq "B"} {
        lappend drop_gate $inst
    }
}
if {[llength $decide_gate] != 1 || [llength $drop_gate] != 1} {
    error "ECO1: the range flag feeds [llength $decide_gate] decision and [llength $drop_gate] drop gates, not one of each"
}
set decide_pins [pin_nets $decide_gate]
set drop_pins   [pin_nets $drop_gate]
set record_end  [dict get $decide_pins A1]
set record_end_net [$block findNet $record_end]
set end_invert  [driver_of [$block findNet [dict get $drop_pins A]]]
if {[[[$end_invert findITerm A] getNet] getName] ne $record_end} {
    error "ECO1: pin A of [$drop_gate getName] is not the inverse of the record end"
}
# Synthesis also made a restructured copy of the decision, which takes the
# inverted record end through an AO21 whose B pin is x_below_q's QN.
set end_n [$block findNet [dict get $drop_pins A]]
set copy_gate {}
foreach iterm [$end_n getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match AO21x1_* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "A1" && [dict get [pin_nets $inst] B] eq [[[$x_below findITerm QN] getNet] getName]} {
        lappend copy_gate $inst
    }
}
if {[llength $copy_gate] != 1} {
    error "ECO1: [llength $copy_gate] copies of the decision take the inverted record end, not one"
}
puts "ECO1: load enable [$load_enable getName], data bit 7 [$data_bit getName], range flag [$in_range getName]"
puts "ECO1: decision gate [$decide_gate getName], its copy [$copy_gate getName], drop gate [$drop_gate getName], record end $record_end"

# -----------------------------------------------------------------------------
# Free sites beside the point port logic
# -----------------------------------------------------------------------------
# Each cell goes into the free run of sites nearest to the pins it joins,
# so that no 1.0 cell is moved.
set occupied [row_occupancy $block]
proc place_beside {name master_name x y} {
    global block occupied
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_site $block $occupied [$master getWidth] $x $y] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    occupy occupied $block $inst
    return $inst
}

lassign [pin_centre [concat [$data_bit getITerms] [$load_enable getITerms] [$in_range getITerms]]] target_x target_y
set flag      [place_beside {u_point_port.infinity_q$_DFFE_PP_} SDFHx1_ASAP7_75t_R $target_x $target_y]
set load_mux  [place_beside eco1_infinity_load      AOI22x1_ASAP7_75t_R $target_x $target_y]
set enable_n  [place_beside eco1_load_enable_invert INVx1_ASAP7_75t_R $target_x $target_y]
set flag_true [place_beside eco1_infinity_invert  INVx1_ASAP7_75t_R   $target_x $target_y]

lassign [pin_centre [concat [$decide_gate getITerms] [$drop_gate getITerms]]] gate_x gate_y
set decide_new [place_beside eco1_record_decide AO31x2_ASAP7_75t_SL $gate_x $gate_y]
set drop_new   [place_beside eco1_drop_event    NOR3x1_ASAP7_75t_R  $gate_x $gate_y]
lassign [pin_centre [$copy_gate getITerms]] copy_x copy_y
set end_gate   [place_beside eco1_decision_end  NAND2x1_ASAP7_75t_R $copy_x $copy_y]

# -----------------------------------------------------------------------------
# Infinity flag
# -----------------------------------------------------------------------------
# The flop has only QN. The mux is inverting, so it takes data bit 7 and the
# flag inverted, and gives D = enable ? bit 7 : flag.
set flag_n     [odb::dbNet_create $block eco1_infinity_n]
set flag_d     [odb::dbNet_create $block eco1_infinity_d]
set flag_net   [odb::dbNet_create $block eco1_infinity]
set enable_net [odb::dbNet_create $block eco1_load_enable_n]

connect $enable_n  A  $load_enable
connect $enable_n  Y  $enable_net
connect $load_mux  A1 $load_enable
connect $load_mux  A2 $data_bit
connect $load_mux  B1 $enable_net
connect $load_mux  B2 $flag_n
connect $load_mux  Y  $flag_d
connect $flag      D  $flag_d
connect $flag      QN $flag_n
connect $flag_true A  $flag_n
connect $flag_true Y  $flag_net

# -----------------------------------------------------------------------------
# Clock and scan
# -----------------------------------------------------------------------------
# The flag hangs on the clock leaf of the nearest flop of the compute clock,
# and is linked into the scan chain just ahead of that flop.
set chains [trace_chains $block 7]
set neighbour [nearest_chained_flop $block $chains $flag]
set chain [dict get $chains [$neighbour getName]]
set neighbour_pins [pin_nets $neighbour]
connect $flag CLK [$block findNet [dict get $neighbour_pins CLK]]
connect $flag SE  [$block findNet [dict get $neighbour_pins SE]]
connect $flag SI  [$block findNet [dict get $neighbour_pins SI]]
[$neighbour findITerm SI] disconnect
connect $neighbour SI $flag_n
puts "ECO1: flag on clock net [dict get $neighbour_pins CLK], linked into chain $chain ahead of [$neighbour getName]"

# -----------------------------------------------------------------------------
# Decision and drop event
# -----------------------------------------------------------------------------
# A record at infinity takes no decision of the filter, and its drop event,
# which counts DROPS, needs the flag low as well.
set decide_name [$decide_gate getName]
set drop_name   [$drop_gate getName]
odb::dbInst_destroy $decide_gate
odb::dbInst_destroy $drop_gate

connect $decide_new A1 [$block findNet [dict get $decide_pins A1]]
connect $decide_new A2 $in_range
connect $decide_new A3 $flag_n
connect $decide_new B  [$block findNet [dict get $decide_pins B]]
connect $decide_new Y  [$block findNet [dict get $decide_pins Y]]

connect $drop_new A [$block findNet [dict get $drop_pins A]]
connect $drop_new B $in_range
connect $drop_new C $flag_net
connect $drop_new Y [$block findNet [dict get $drop_pins Y]]

# The copy takes the record end inverted, or the flag, in place of the
# inverted record end alone.
set end_net [odb::dbNet_create $block eco1_decision_end_n]
connect $end_gate A $record_end_net
connect $end_gate B $flag_n
connect $end_gate Y $end_net
[$copy_gate findITerm A1] disconnect
connect $copy_gate A1 $end_net

global_connect
check_placement

# -----------------------------------------------------------------------------
# Chain summary
# -----------------------------------------------------------------------------
# The chain grows by one flop, so its inversion parity flips.
write_chain_summary $build_dir/7_scan_stitch.chains $eco_dir/eco1.chains $chain \
    [$flag getName] [$neighbour getName]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every 1.0 cell is kept as it is. Repair may only size the new cells and
# add buffers, and legalization moves only what the ECO added.
foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set repairs {}
set summary [timing_summary]
if {[electrical_count $summary] > 0} {
    repair_design
    lappend repairs electrical
}
if {[worst [timing_summary] setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    lappend repairs setup
}
if {[worst [timing_summary] hold] < 0} {
    repair_timing -hold -hold_margin 2
    lappend repairs hold
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
check_placement
global_connect

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
lassign [changed_cells $snapshot $block] added resized moved
set removed [list $decide_name $drop_name]
if {[llength $moved] || [llength $resized]} {
    error "ECO1: 1.0 cells were moved ([llength $moved]) or resized ([llength $resized])"
}
lassign [touched_nets $snapshot $block $removed] touched
set rerouted {}
set new_nets {}
foreach net_name [lsort $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $nets_before $net_name]} {
        lappend new_nets $net_name
        continue
    }
    lappend rerouted $net_name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco1.congestion

detailed_route \
    -output_drc $eco_dir/eco1.drc \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -verbose 1
set route_violations [detailed_route_num_drvs]
if {![string is integer -strict $route_violations] || $route_violations > 0} {
    error "ECO1: detailed routing left '$route_violations' violations, see $eco_dir/eco1.drc"
}
set antenna_count [check_antennas -report_file $eco_dir/eco1.antenna]
if {$antenna_count > 0} {
    error "ECO1: $antenna_count antenna violations, see $eco_dir/eco1.antenna"
}

# -----------------------------------------------------------------------------
# Fill and final views
# -----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

write_db      $eco_dir/final/$design.odb
write_def     $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v

# -----------------------------------------------------------------------------
# Timing after the ECO
# -----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
set after [timing_summary]
puts [join [summary_lines "ECO1 after routing, slack in ps:" $after] \n]
set met [expr {[electrical_count $after] == 0 && [worst $after setup] >= $setup_margin && [worst $after hold] >= 0}]
if {!$met} {
    report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 1
}
foreach pin [list [$flag getName]/D [$neighbour getName]/SI] {
    report_checks -to $pin -path_delay min_max -format full_clock_expanded -digits 1
}

# -----------------------------------------------------------------------------
# Change report
# -----------------------------------------------------------------------------
lassign [changed_cells $snapshot $block] added resized moved
set fill_added {}
set cells_added {}
foreach name $added {
    if {[string match FILLER* [[[$block findInst $name] getMaster] getName]]} {
        lappend fill_added $name
    } else {
        lappend cells_added $name
    }
}

set report [open $eco_dir/eco1.changes w]
puts $report "ECO1 of $design on the routed 1.0 layout (11_eco, before fill)"
puts $report "Repairs run: [expr {[llength $repairs] ? [join $repairs {, }] : "none"}]\n"
puts $report [join [summary_lines "Slack of the 1.0 layout, in ps:" $before] \n]
puts $report ""
puts $report [join [summary_lines "Slack after the ECO, in ps:" $after] \n]
puts $report ""
puts $report "Cells added: [llength $cells_added], and [llength $fill_added] fill cells"
foreach name [lsort $cells_added] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-40s %-22s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "Cells removed: [llength $removed]"
foreach name $removed {
    puts $report "  $name [lindex [dict get $snapshot $name] 0]"
}
puts $report "Cells rewired: 1"
puts $report "  [$copy_gate getName] [[$copy_gate getMaster] getName] pin A1 from [$end_n getName] to [$end_net getName]"
puts $report "Cells resized: [llength $resized]"
puts $report "Cells moved: [llength $moved]"
puts $report "Nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $report "  $name"
}
puts $report "New nets routed: [llength $new_nets]"
foreach name $new_nets {
    puts $report "  $name"
}
puts $report "\nScan: [$flag getName] linked into chain $chain ahead of [$neighbour getName]"
puts $report "Clock: [$flag getName] on [dict get $neighbour_pins CLK]"
puts $report "Router violations: $route_violations, antenna violations: $antenna_count"
puts $report "Timing met: [expr {$met ? "yes" : "no"}]"
close $report

puts "ECO1: [llength $cells_added] cells added, [llength $removed] removed, [llength $rerouted] nets rerouted,\
    [llength $new_nets] new nets, [llength $fill_added] fill cells"
puts "ECO1 run time: [expr {[clock seconds] - $start_time}] s"
if {!$met} {
    error "ECO1: timing is not met after routing"
}
