# =============================================================================
# pins.tcl : ports by edge and interface
# =============================================================================

set stage_input 3_grid
source flow/open.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Free stretch of one side of the core nearest mid-height, between the macros
# that touch that side and clear of their halos
proc middle_gap {block dbu edge_x height halo} {
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $edge_x && [$box xMax] >= $edge_x} {
            lappend covered [list [expr {double([$box yMin]) / $dbu - $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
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
    if {$best eq ""} {
        error "Pins: no free stretch on the edge at x = $edge_x"
    }
    lrange $best 1 2
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "Pins: no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    lsort -unique $names
}

# -----------------------------------------------------------------------------
# Frozen pins
# -----------------------------------------------------------------------------
proc place_frozen_pins {abstract} {
    set file [open $abstract]
    set port ""
    set placed 0
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN   { set port [lindex $words 1]; set layer ""; set power 0 }
            USE   { set power [expr {[lindex $words 1] in {POWER GROUND}}] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$port eq "" || $power} continue
                lassign [lrange $words 1 4] x1 y1 x2 y2
                place_pin -pin_name $port -layer $layer -force_to_die_boundary \
                    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
                incr placed
                set port ""
            }
        }
    }
    close $file
    puts "Pins: $placed ports placed as in $abstract"
}

if {[info exists frozen_pin_abstract] && $frozen_pin_abstract ne ""} {
    place_frozen_pins $frozen_pin_abstract
} else {
    # -----------------------------------------------------------------------------
    # West and east gaps
    # -----------------------------------------------------------------------------
    set core [$block getCoreArea]
    lassign [middle_gap $block $dbu [$core xMin] $height $macro_halo] west_low west_high
    lassign [middle_gap $block $dbu [expr {[$core xMax] - 1}] $height $macro_halo] east_low east_high
    puts [format "Pins: west gap %.2f to %.2f um, east gap %.2f to %.2f um" $west_low $west_high $east_low $east_high]

    # The clock pin stands in the middle of the west gap, where the trunk starts.
    place_pin -pin_name clk -layer $pin_layer_side -location [list 0 [expr {($west_low + $west_high) / 2.0}]] -force_to_die_boundary

    set west_ports [ports_of $west_gap_ports]
    set west_ports [lsearch -all -inline -not -exact $west_ports clk]
    set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" $west_low $west_high]
    set_io_pin_constraint -pin_names [ports_of $east_gap_ports] -region [format "right:%.3f-%.3f" $east_low $east_high]

    # -----------------------------------------------------------------------------
    # North and south edges
    # -----------------------------------------------------------------------------
    set_io_pin_constraint -pin_names [ports_of $north_ports] -region top:*
    set_io_pin_constraint -pin_names [ports_of $south_ports] -region bottom:*

    # The pins go in after the grid, so that they keep clear of its straps.
    place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_end

    # Engines stack north to south, so each south port goes straight under the
    # north port that it feeds in the engine below.
    set aligned 0
    foreach port [ports_of $south_ports] {
        set partner [string map {ring_out_ ring_in_ scan_out scan_in} $port]
        set north_pin [lindex [[$block findBTerm $partner] getBPins] 0]
        if {$north_pin eq "NULL" || $north_pin eq ""} {
            error "Pins: $port has no north partner $partner"
        }
        set box [$north_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $pin_layer_end -location [list $x 0] -force_to_die_boundary
        incr aligned
    }
    puts "Pins: $aligned south ports under their north partners"

}

# Every port must have found its edge.
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "Pins: [$port getName] is not placed"
    }
}

write_db  $build_dir/4_pins.odb
write_def $build_dir/4_pins.def
