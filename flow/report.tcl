# =============================================================================
# report.tcl : slack, area and threshold mix after a stage
# =============================================================================

puts "Setup at SS, with derates and uncertainty:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

puts "Hold at both corners, with derates and uncertainty:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

report_design_area

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------
# Fill and taps are left out of the count.
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cell_count
    if {$flavor eq "SL"} {
        incr slvt_count
    }
}
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt_count $cell_count \
    [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]]
