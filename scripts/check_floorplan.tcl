# =============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan plan
# =============================================================================
# FLOORPLAN_DEF and PLACED_DEF may name other layouts than the flow's.

source flow/settings.tcl

set floorplan_def $build_dir/2_floorplan.def
set placed_def    $build_dir/7_scan_stitch.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set floorplan_def $::env(FLOORPLAN_DEF)
}
if {[info exists ::env(PLACED_DEF)]} {
    set placed_def $::env(PLACED_DEF)
}

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
if {abs($target_utilization - 0.52) > 1e-6} {
    fail "the flow aims at $target_utilization utilization, not 0.52"
}
if {abs($aspect_ratio - 4.0) > 1e-6} {
    fail "the flow aims at an aspect ratio of $aspect_ratio, not 4"
}
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fail "signal layers $signal_layers and clock layers $clock_layers must end at M7"
}
if {$grid_layers ne {M8 M9}} {
    fail "the mesh is on $grid_layers, not M8 and M9"
}
if {$scan_chains != 8 || $ring_chain != 7} {
    fail "the flow stitches $scan_chains chains with chain $ring_chain on ring_clk, not 8 with chain 7"
}

# -----------------------------------------------------------------------------
# Utilization at the floorplan
# -----------------------------------------------------------------------------
read_def $floorplan_def
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {max(1e-6, [microns $block [$core dx]] * [microns $block [$core dy]])}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization at the floorplan: %.2f%% of %.1f um2" $utilization $core_area]
if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
    fail [format "utilization at the floorplan is %.2f%%, not within 1 point of %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
}
set shape [expr {double([$core dy]) / max(1, [$core dx])}]
if {abs($shape - $aspect_ratio) > 0.05 * $aspect_ratio} {
    fail [format "the core is %.2f times as tall as wide, not %.1f" $shape $aspect_ratio]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------
read_def $placed_def
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [microns $block [$die xMax]]
set height [microns $block [$die yMax]]
set halo   [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]

# -----------------------------------------------------------------------------
# Macros: columns, thirds, orientation and keep-outs
# -----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fail "the layout has [llength $macros] SRAMs, not 9"
}

foreach inst $macros {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set left  [microns $block [$box xMin]]
    set right [microns $block [$box xMax]]
    set centre_y [expr {([microns $block [$box yMin]] + [microns $block [$box yMax]]) / 2.0}]

    set side ""
    foreach {pattern expected} [list $west_outer_pattern west $west_inner_pattern west $east_pattern east] {
        for {set k 0} {$k < 3} {incr k} {
            if {[string match [format $pattern $k] $name]} {
                set side $expected
                set third $k
            }
        }
    }
    if {$side eq ""} {
        fail "$name fits no memory of the floorplan"
        continue
    }
    if {($side eq "west" && $left > $width / 2.0) || ($side eq "east" && [$box xMax] != [[$block getCoreArea] xMax])} {
        fail "$name does not stand on the $side edge"
    }
    set core_low  [microns $block [[$block getCoreArea] yMin]]
    set core_tall [microns $block [[$block getCoreArea] dy]]
    if {$centre_y < $core_low + $third * $core_tall / 3.0 || $centre_y > $core_low + ($third + 1) * $core_tall / 3.0} {
        fail "$name does not lie in third $third of the height"
    }

    # Signal pins must face the core.
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + [microns $block [$pin_box xMin]] + [microns $block [$pin_box dx]] / 2.0}]
        incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set facing [expr {$pin_x > ($left + $right) / 2.0 ? "east" : "west"}]
    if {($side eq "west" && $facing ne "east") || ($side eq "east" && $facing ne "west")} {
        fail "$name has its pins facing $facing, away from the core"
    }

    # No row and no cell within the halo
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $keep_out]} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        if {[$other getPlacementStatus] eq "NONE"} continue
        if {[overlaps [corners [$other getBBox]] $keep_out]} {
            fail "[$other getName] enters the keep-out of $name"
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
proc edge_of {block bterm width height} {
    set box [$bterm getBBox]
    set tolerance 0.1
    if {[microns $block [$box xMin]] < $tolerance} { return west }
    if {[microns $block [$box xMax]] > $width - $tolerance} { return east }
    if {[microns $block [$box yMin]] < $tolerance} { return south }
    if {[microns $block [$box yMax]] > $height - $tolerance} { return north }
    return inside
}

# Free stretch of a side edge nearest mid-height
proc middle_gap {block side height halo_um} {
    set core [$block getCoreArea]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set touches [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {$touches} {
            lappend covered [list [expr {[microns $block [$box yMin]] - $halo_um}] [expr {[microns $block [$box yMax]] + $halo_um}]]
        }
    }
    set best {}
    set start 0.0
    foreach span [concat [lsort -real -index 0 $covered] [list [list $height $height]]] {
        lassign $span low high
        if {$low > $start} {
            set distance [expr {abs(($start + $low) / 2.0 - $height / 2.0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $start $low]
            }
        }
        set start [expr {max($start, $high)}]
    }
    lrange $best 1 2
}

set west_gap [middle_gap $block west $height $macro_halo]
set east_gap [middle_gap $block east $height $macro_halo]

set placed_ports {}
foreach {patterns side gap} [list $west_gap_ports west $west_gap $east_gap_ports east $east_gap $north_ports north {} $south_ports south {}] {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            incr matched
            lappend placed_ports $name
            set edge [edge_of $block $bterm $width $height]
            if {$edge ne $side} {
                fail "port $name is on the $edge edge, not $side"
                continue
            }
            if {[llength $gap]} {
                set y [expr {[microns $block [[$bterm getBBox] yMin]]}]
                if {$y < [lindex $gap 0] || $y > [lindex $gap 1]} {
                    fail [format "port %s at y = %.2f is outside the %s gap nearest mid-height" $name $y $side]
                }
            }
        }
        if {!$matched} {
            fail "no port matches $pattern"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} {
        fail "port [$bterm getName] has no edge in the plan"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "port [$bterm getName] has a pin above M7"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Grid layers
# -----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "there is no $net_name net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer $grid_layers {
        if {![dict exists $layers $layer]} {
            fail "$net_name has no straps on $layer"
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers] ne [list [lindex $grid_layers end]]} {
        fail "$net_name has pins on [dict keys $pin_layers], not on [lindex $grid_layers end] alone"
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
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
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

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

set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set in  [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
        fail "chain $chain has no connected scan_in or scan_out port"
        continue
    }
    set expected [expr {$chain == 7 ? "ring_clk" : "clk"}]
    set net [$in getNet]
    set length 0
    set last ""
    set reaches_port 0
    while 1 {
        lassign [loads_through_repeaters $net] next ports
        if {"scan_out\[$chain\]" in $ports} {
            set reaches_port 1
        }
        if {[llength $next] > 1} {
            fail "chain $chain splits into [llength $next] after $length flops"
            break
        }
        if {![llength $next]} break
        set inst [[lindex $next 0] getInst]
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is stitched twice"
            break
        }
        dict set chained [$inst getName] $chain
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $expected} {
            fail "chain $chain holds [$inst getName] on '$root', not $expected"
        }
        set last $inst
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {!$length} {
        fail "chain $chain holds no flops"
    } elseif {!$reaches_port} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    foreach pattern $sync_flop_pattern {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            fail "chain $chain ends on the synchronizer flop [$last getName]"
        }
    }
    puts "Chain $chain: $length flops on $expected"
}

set unchained {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained $name]} {
        lappend unchained $name
    }
    foreach pattern $sync_flop_pattern {
        if {[string match $pattern $name] && [string match SDF* $master]} {
            fail "synchronizer flop $name is a scan flop"
        }
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 2]"
}

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {$flavor eq "SL"} {
        incr slvt
    }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
    fail [format "SLVT cells are %.1f%% of the cells, over 25%%" $slvt_share]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $failures]} {
    error "[llength $failures] floorplan checks failed on $placed_def"
}
puts "Floorplan checks passed on $placed_def"
