# =============================================================================
# floorplan.tcl : outline, SRAM columns and taps
# =============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# -----------------------------------------------------------------------------
# Outline from the measured area
# -----------------------------------------------------------------------------
set cell_area  0.0
set sram_area  0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]

# The height steps by the macro step, so that a macro can stand flush at
# either end and still keep its pins on the M4 tracks.
set core_area   [expr {($cell_area + $sram_area) / $target_utilization}]
set core_width  [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
set core_height [snap_up [expr {$aspect_ratio * $core_width}] $macro_y_step]
if {[info exists frozen_core_width]} {
    set core_width  $frozen_core_width
    set core_height $frozen_core_height
}

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%.1f um2)" \
    $cell_area $sram_area $core_width $core_height [expr {$core_width * $core_height}]]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# SRAM k of each memory sits beside bits 128k to 128k + 127, in the k-th third
# of the height. Banks 0 and 1 are mirrored on the west edge so that their
# pins face east. The bucket memory stands on the east edge unmirrored, with
# its pins facing west.
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

set west_outer_x $core_margin
set west_inner_x [expr {$core_margin + [snap_up [expr {$sram_width + $pin_channel}] $macro_x_step]}]
set east_x       [expr {$core_margin + $core_width - $sram_width}]

set placed {}
for {set k 0} {$k < 3} {incr k} {
    set centre [expr {($k + 0.5) * $core_height / 3.0}]
    set y [snap_down [expr {$centre - $sram_height / 2.0}] $macro_y_step]

    # Rows shorter than the tap span would get no tap, so such a macro goes
    # flush with the core edge instead.
    if {$y - $macro_halo < $min_row_height} {
        set y 0.0
    }
    if {$core_height - $y - $sram_height - $macro_halo < $min_row_height} {
        set y [expr {$core_height - $sram_height}]
    }
    set y [expr {$y + $core_margin}]

    foreach {pattern x orientation} [list \
            $west_outer_pattern $west_outer_x MY \
            $west_inner_pattern $west_inner_x MY \
            $east_pattern       $east_x       R0] {
        set name_pattern [format $pattern $k]
        set found [get_cells -quiet -filter "ref_name == $sram_master" $name_pattern]
        if {[llength $found] != 1} {
            error "Floorplan: $name_pattern matches [llength $found] SRAMs, not one"
        }
        set name [get_full_name [lindex $found 0]]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        lappend placed $name

        # The halo is also closed to global placement, which does not see the
        # rows that tapcell cuts.
        set low_x  [expr {max($core_margin, $x - $macro_halo)}]
        set low_y  [expr {max($core_margin, $y - $macro_halo)}]
        set high_x [expr {min($core_margin + $core_width, $x + $sram_width + $macro_halo)}]
        set high_y [expr {min($core_margin + $core_height, $y + $sram_height + $macro_halo)}]
        create_blockage -region [list $low_x $low_y $high_x $high_y]
    }
}

# Partial density limit east of the inner bank column. It starts after the
# end caps of the rows there, because the placer's checks count a fixed cell
# under any blockage as a fault.
set tap_width   [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set band_low_x  [expr {[snap_up [expr {$west_inner_x + $sram_width + $macro_halo}] $site_width] + $tap_width}]
set band_high_x [expr {$band_low_x + $pin_band_width}]
create_blockage -region [list $band_low_x $core_margin $band_high_x [expr {$core_margin + $core_height}]] \
    -max_density $pin_band_density

if {[llength $placed] != [llength $srams]} {
    error "Floorplan: [llength $srams] SRAMs in the netlist, [llength $placed] placed"
}

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------
# The halo removes the rows of the pin channel between the west columns, which
# is left to the router.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
set report [open $build_dir/2_floorplan.outline w]
puts $report [format "%-20s %.3f" cell_area_um2 $cell_area]
puts $report [format "%-20s %.3f" sram_area_um2 $sram_area]
puts $report [format "%-20s %.3f" core_width_um $core_width]
puts $report [format "%-20s %.3f" core_height_um $core_height]
puts $report [format "%-20s %.2f" utilization_pct $utilization]
close $report

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
