# =============================================================================
# check_handoff_sdc.tcl : hand-off constraints read on the hand-off netlist
# =============================================================================

source flow/settings.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set netlist  $::env(NETLIST)
set sdc      $::env(SDC)
set failures {}

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# -----------------------------------------------------------------------------
# Netlist at one corner
# -----------------------------------------------------------------------------
foreach lib [dict get $corner_libs [dict get {SS slow FF fast} $corner]] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_verilog $netlist
link_design $design

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every message of the timer while the file is read counts as a miss.
set status [catch {tee -variable messages -quiet [list read_sdc $sdc]} error]
set read_messages {}
foreach line [split $messages \n] {
    if {[regexp {^(\[(WARNING|ERROR|CRITICAL)|Warning|Error)} $line]} {
        lappend read_messages $line
    }
}
if {$status} {
    fail "read_sdc $sdc stopped: $error"
}
if {[llength $read_messages]} {
    fail "reading $sdc gave [llength $read_messages] warnings or errors"
    foreach line [lrange $read_messages 0 19] {
        puts "  $line"
    }
}
puts "Read $sdc at $corner: [llength $read_messages] warnings or errors"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk ring_clk}} {
    fail "the constraints define the clocks {$clocks}, not clk and ring_clk"
}

# -----------------------------------------------------------------------------
# Coverage of the timing checks
# -----------------------------------------------------------------------------
foreach option {-unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks -no_input_delay} {
    tee -variable text -quiet [list check_setup -verbose $option]
    set findings {}
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            lappend findings [string trim $line]
        }
    }
    puts "check_setup $option: [expr {[llength $findings] ? "[llength $findings] lines" : "none"}]"
    if {[llength $findings]} {
        fail "check_setup $option at $corner, mode $mode reports [lindex $findings 0]"
        foreach line [lrange $findings 1 20] {
            puts "  $line"
        }
    }
}

if {[llength $failures]} {
    puts "SDC check at $corner, mode $mode: FAIL, [llength $failures] misses"
    exit 1
}
puts "SDC check at $corner, mode $mode: PASS"
