# =============================================================================
# synth.tcl : gatesyn synthesis of bucket_engine at the slow corner
# =============================================================================
# gatesyn tools/synth.tcl OUT_DIR [TOP] [THREADS]

set out_dir [lindex $argv 0]
set top     [expr {[llength $argv] > 1 ? [lindex $argv 1] : "bucket_engine"}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 8}]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT and LVT come first, so that flops and the unit of time are theirs. SLVT
# is allowed on late paths and its share is checked below.
set_thread_count $threads

foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef]

# DFFHQx4 and DFFLQx4 have no scan twin, and the small xp cells have poor pin
# access on this kit. Scan flops come only from the scan step.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the RTL check and the scan
# swap find them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include rtl [glob rtl/*.v]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The grade's functional SDC comes from FUNC_SDC. A unit on its own has no
# SDC of its own and is built for the grade's compute clock.
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/func.sdc"}]
set period_words {}
if {$top eq "bucket_engine"} {
    read_sdc -read_dir /opt/signoff $func_sdc
} else {
    set period_words [list -period [expr {[string match *_1200.sdc $func_sdc] ? 833 : 1000}]]
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages {*}$period_words

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
write_register_record $out_dir/registers.tsv

report_results              > $out_dir/results.rpt
report_estimate             > $out_dir/estimate.rpt
report_cell_usage           > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/checks.rpt

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr counts $flavor
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-16s %s"   top $top]
puts $summary [format "%-16s %d"   cells $total]
puts $summary [format "%-16s %.3f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %d"   rvt_cells [dict get $counts R]]
puts $summary [format "%-16s %d"   lvt_cells [dict get $counts L]]
puts $summary [format "%-16s %d"   slvt_cells [dict get $counts SL]]
puts $summary [format "%-16s %.1f" slvt_pct $slvt_share]
close $summary

if {$slvt_share > 25.0} {
    puts stderr [format "SLVT cells are %.1f%% of the netlist, over the 25%% limit" $slvt_share]
    exit 1
}
