# =============================================================================
# checks.tcl : constraints, macros and supplies of a placed stage
# =============================================================================
# STAGE names the saved database under build/flow. The run is made so that a
# constraint which matches nothing stops it.

set stage_input $::env(STAGE)
source flow/open.tcl

set block    [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1

sta::with_output_to_variable unconstrained {
    check_setup -verbose
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "check_setup reports unclocked, unconstrained or looped logic"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name reaches outside the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps $other_name"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "$name lies over the row [$row getName]"
            break
        }
    }
    lappend macros [list $name $box]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not connected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] checks of $::env(STAGE) failed"
}
puts "Checks of $::env(STAGE) passed"
