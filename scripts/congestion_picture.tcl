# =============================================================================
# congestion_picture.tcl : nets through the tightest global-route edges
# =============================================================================
# This runs in openroad, which draws images. It reads the final DEF and the
# congestion report of global routing, and draws the routed nets of every
# edge over capacity, in a window around them.

source flow/settings.tcl

set report_file $build_dir/10_global_route.repaired.congestion
if {[info exists ::env(CONGESTION_REPORT)]} {
    set report_file $::env(CONGESTION_REPORT)
}
set output $build_dir/congestion.png
if {[info exists ::env(OUTPUT)]} {
    set output $::env(OUTPUT)
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $build_dir/final/$design.def

# Nets and boxes of the report
set nets {}
set boxes {}
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
}
close $report
if {![llength $boxes]} {
    error "Congestion picture: no edge over capacity in $report_file"
}

set block [ord::get_db_block]
set low_x 1e9
set low_y 1e9
set high_x -1e9
set high_y -1e9
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "Congestion picture: no net $name in the final layout"
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set low_x  [expr {min($low_x, $x / 1000.0)}]
        set low_y  [expr {min($low_y, $y / 1000.0)}]
        set high_x [expr {max($high_x, $x / 1000.0)}]
        set high_y [expr {max($high_y, $y / 1000.0)}]
    }
    gui::select Net $name "" "" 1 0
}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    gui::add_ruler $x1 $y1 $x2 $y2
    puts [format "Edge over capacity at (%.2f, %.2f)" $x1 $y1]
}
puts [format "Nets: %d, spanning x %.1f to %.1f and y %.1f to %.1f um" [llength [lsort -unique $nets]] $low_x $high_x $low_y $high_y]

save_image -area [list [expr {$low_x - 10}] [expr {$low_y - 10}] [expr {$high_x + 10}] [expr {$high_y + 10}]] \
    -resolution 0.3 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $output
