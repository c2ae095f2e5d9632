# =============================================================================
# eco1_picture.tcl : close-up of the infinity-flag ECO
# =============================================================================
# This runs in openroad, which draws images. The cells that the ECO added are
# selected, and the window takes in them and the pins of their nets.

source flow/settings.tcl

set eco_dir $::env(ECO_DIR)
set output  $::env(OUTPUT)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $eco_dir/final/$design.def

# Added cells and routed nets, from the change report
set names {}
set nets {}
set report [open $eco_dir/eco1.changes]
set section ""
while {[gets $report line] >= 0} {
    if {[regexp {^Cells added: } $line]} {
        set section added
    } elseif {[regexp {^(Nets rerouted|New nets routed): } $line]} {
        set section nets
    } elseif {[regexp {^\S} $line]} {
        set section ""
    } elseif {$section eq "added" && [regexp {^\s+(\S+)\s} $line -> name]} {
        lappend names $name
    } elseif {$section eq "nets" && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend nets $name
    }
}
close $report
if {![llength $names]} {
    error "ECO picture: no added cell in $eco_dir/eco1.changes"
}

set block [ord::get_db_block]
set low_x 1e9
set low_y 1e9
set high_x -1e9
set high_y -1e9
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO picture: no cell $name in the ECO layout"
    }
    set box [$inst getBBox]
    set low_x  [expr {min($low_x, [$box xMin] / 1000.0)}]
    set low_y  [expr {min($low_y, [$box yMin] / 1000.0)}]
    set high_x [expr {max($high_x, [$box xMax] / 1000.0)}]
    set high_y [expr {max($high_y, [$box yMax] / 1000.0)}]
    gui::select Inst $name "" "" 1 0
}
# The clock leaf and the scan enable span much of the block and are left out.
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
    gui::select Net $name "" "" 1 0
}
puts [format "Cells: %d, spanning x %.1f to %.1f and y %.1f to %.1f um" [llength $names] $low_x $high_x $low_y $high_y]

save_image -area [list [expr {$low_x - 6}] [expr {$low_y - 4}] [expr {$high_x + 6}] [expr {$high_y + 4}]] \
    -resolution 0.02 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $output
