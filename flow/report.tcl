# =============================================================================
# report.tcl : setup slack at the slow corner after a stage
# =============================================================================

puts "Setup at SS, with derates and uncertainty:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
