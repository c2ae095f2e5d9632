# =============================================================================
# scan_stitch.tcl : scan chains stitched by clock gate and place
# =============================================================================

set stage_input 6_global_place
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "Scan: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Order within a chain: strips two rows high from north to south, walked east
# and west by turns, so that each hop stays short.
proc chain_order {flops} {
    set strip 0.54
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $strip))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # lsort is stable: sort along the walk first and by strip last.
    set ordered {}
    foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Clock gate that drives a clock pin, or "" on a free branch
proc clock_gate {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# Flops behind one clock gate share a branch of the tree, and a hop between
# them has almost no clock skew, so that it needs no hold buffer. The compute
# flops are therefore taken a gate at a time. Gates are cut into vertical
# bands of equal flop count by x, one band a chain, so that every chain still
# runs from the north edge to the south edge. Free flops count as groups of
# one.
set groups [dict create]
foreach flop [dict get $domains clk] {
    lassign $flop inst x y
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate eq ""} {
        set gate [$inst getName]
    }
    dict lappend groups $gate $flop
}

set keyed {}
dict for {gate flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lsort -real -index 1 $flops]]
}

set compute_chains [expr {$scan_chains - 1}]
set compute {}
foreach group [lsort -real -index 0 $keyed] {
    lappend compute {*}[lindex $group 2]
}
set per_chain [expr {int(ceil(double([llength $compute]) / $compute_chains))}]

# Group of each flop, and the order of groups from north to south
set group_of [dict create]
foreach group $keyed {
    foreach flop [lindex $group 2] {
        dict set group_of [lindex $flop 0] [lindex $group 1]
    }
}

set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set band [lrange $compute [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set by_group [dict create]
    foreach flop $band {
        dict lappend by_group [dict get $group_of [lindex $flop 0]] $flop
    }
    set ordered {}
    foreach centre_y [lsort -real -decreasing [dict keys $by_group]] {
        lappend ordered {*}[chain_order [dict get $by_group $centre_y]]
    }
    dict set chains $chain $ordered
}
dict set chains $ring_chain [chain_order [dict get $domains ring_clk]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "Scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set summary [open $build_dir/7_scan_stitch.chains w]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "Scan: chain $chain has no flops"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$qn getNet]
    }

    # The output port leaves whatever the netlist tied it to. A tie cell or
    # buffer left without a load goes with its net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$old getFirstOutput]
        if {!$loads && $driver ne "NULL" && [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {!$loads && ![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }

    set first [lindex $flops 0]
    set last  [lindex $flops end]
    puts $summary [format "chain %d  flops %5d  domain %-8s  first %s  last %s" $chain [llength $flops] \
        [expr {$chain == $ring_chain ? "ring_clk" : "clk"}] [$first getName] [$last getName]]
}
close $summary

# Legal places for the checks and the early sign-off run, which follow here
detailed_placement
global_connect

write_db      $build_dir/7_scan_stitch.odb
write_def     $build_dir/7_scan_stitch.def
write_verilog $build_dir/7_scan_stitch.v
