# =============================================================================
# sram_gates.tcl : one clock gate per SRAM, traced in the layout
# =============================================================================
# SRAM_GATES_EDIT may name a script that alters the loaded layout first.

source flow/settings.tcl

set layout [expr {[info exists ::env(SRAM_GATES_DB)] ? $::env(SRAM_GATES_DB) : "$final_dir/$design.odb"}]
set report [expr {[info exists ::env(SRAM_GATES_REPORT)] ? $::env(SRAM_GATES_REPORT) : "build/checks/sram_gates.txt"}]
set edit   [expr {[info exists ::env(SRAM_GATES_EDIT)] ? $::env(SRAM_GATES_EDIT) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set sram_count       9
set sram_enable_pin  ce_in
set scan_enable_port scan_en

set lines    {}
set failures {}

proc fail {text} {
    lappend ::failures $text
}

# Report and exit status
proc finish {} {
    global lines failures report sram_count
    foreach text $failures {
        lappend lines "fail\t$text"
    }
    if {[llength $failures]} {
        lappend lines "SRAM gates: FAIL, [llength $failures] [expr {[llength $failures] > 1 ? "failures" : "failure"}]"
    } else {
        lappend lines "SRAM gates: PASS, $sram_count SRAMs behind $sram_count clock gates"
    }
    file mkdir [file dirname $report]
    set output [open $report w]
    foreach line $lines {
        puts $output $line
        puts $line
    }
    close $output
    exit [expr {[llength $failures] ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
lappend lines "SRAM clock gates of $layout"
if {![file readable $layout]} {
    fail "no layout $layout"
    finish
}

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]

if {$edit ne ""} {
    lappend lines "Edited by $edit"
    source $edit
}

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
# Buffers and inverters are known by their Liberty function and clock gates
# by clock_gating_integrated_cell, so that any drive strength or flavor the
# repairs pick is recognized.
set cell_kinds [dict create]

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            set kind other
        } elseif {[$cell is_buffer]} {
            set kind buffer
        } elseif {[$cell is_inverter]} {
            set kind inverter
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
        } else {
            set kind other
        }
        dict set cell_kinds $name $kind
    }
    return [dict get $cell_kinds $name]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Source of the net on a load pin, back through buffers and inverters. The
# result holds the kind of source (port, pin, none, several), its name, the
# cells passed, the inverters among them and the {net load} hops on the way.
proc trace_back {load} {
    set cells {}
    set hops {}
    set inversions 0
    while {1} {
        set net [$load getNet]
        if {$net eq "NULL"} {
            return [dict create kind none name "an open pin [pin_name $load]" cells $cells inversions $inversions hops $hops]
        }
        if {[lsearch -exact -index 0 $hops $net] >= 0} {
            return [dict create kind none name "a loop at net [$net getName]" cells $cells inversions $inversions hops $hops]
        }
        lappend hops [list $net $load]

        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend drivers [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [list port $bterm]
            }
        }
        if {[llength $drivers] != 1} {
            set kind [expr {[llength $drivers] ? "several" : "none"}]
            return [dict create kind $kind name "a net [$net getName] with [llength $drivers] drivers" \
                cells $cells inversions $inversions hops $hops]
        }

        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} {
            return [dict create kind port name [$driver getName] cells $cells inversions $inversions hops $hops]
        }
        set inst [$driver getInst]
        set function [cell_kind [$inst getMaster]]
        if {$function ni {buffer inverter}} {
            return [dict create kind pin name [pin_name $driver] iterm $driver function $function \
                cells $cells inversions $inversions hops $hops]
        }
        lappend cells $inst
        if {$function eq "inverter"} {
            incr inversions
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set load $iterm
            }
        }
    }
}

proc source_text {source} {
    switch -- [dict get $source kind] {
        port {
            return "port [dict get $source name]"
        }
        pin {
            set iterm [dict get $source iterm]
            return "[dict get $source name] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    return [dict get $source name]
}

# Clock gate input traced to a port, as {result failure}
proc gate_input {gate pin port} {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} {
        return [list - "[$gate getName] has no pin $pin"]
    }
    set source [trace_back $iterm]
    set passed [llength [dict get $source cells]]
    if {[dict get $source kind] eq "pin" && [dict get $source function] eq "gate"} {
        return [list fail "[$gate getName]: $pin passes clock gate [dict get $source name]"]
    }
    if {[dict get $source kind] ne "port" || [dict get $source name] ne $port} {
        return [list fail "[$gate getName]: $pin traces back to [source_text $source], not to port $port"]
    }
    if {[dict get $source inversions] % 2} {
        return [list fail "[$gate getName]: $pin is inverted from port $port by an odd number ([dict get $source inversions]) of inverters"]
    }
    return [list "$port ($passed)" ""]
}

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------
set macro_by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set macro_by_name [$inst getName] $inst
    }
}
set macros [lmap name [lsort [dict keys $macro_by_name]] {dict get $macro_by_name $name}]
if {![llength $macros]} {
    fail "no instance of $sram_master in $layout"
    finish
}
if {[llength $macros] != $sram_count} {
    fail "[llength $macros] instances of $sram_master, not $sram_count"
}

# -----------------------------------------------------------------------------
# Gate of each SRAM
# -----------------------------------------------------------------------------
set rows {}
set gate_macros [dict create]

foreach macro $macros {
    set name [$macro getName]
    set row [list $name - - - - - -]
    set clock_pin [$macro findITerm $sram_clock_pin]
    set clock [trace_back $clock_pin]

    # Gate behind the clock pin
    if {[dict get $clock kind] ne "pin" || [dict get $clock function] ne "gate" \
            || [[[dict get $clock iterm] getMTerm] getName] ne "GCLK"} {
        fail "$name: clock pin traces back to [source_text $clock], not to a clock gate"
        lappend rows $row
        continue
    }
    set gate [[dict get $clock iterm] getInst]
    set gate_name [$gate getName]
    dict lappend gate_macros $gate_name $name
    lset row 1 $gate_name
    lset row 2 [[$gate getMaster] getName]
    lset row 3 [llength [dict get $clock cells]]
    if {[dict get $clock inversions] % 2} {
        fail "$name: an odd number ([dict get $clock inversions]) of inverters between $gate_name and the clock pin"
    }

    # Nothing else on the gated clock
    set others {}
    foreach hop [dict get $clock hops] {
        lassign $hop net load
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" && $iterm ne $load} {
                lappend others [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend others "port [$bterm getName]"
        }
    }
    if {[llength $others]} {
        set listed [join [lrange $others 0 3] ", "]
        if {[llength $others] > 4} {
            append listed " and [expr {[llength $others] - 4}] more"
        }
        fail "$name: gated clock also reaches $listed"
    }

    # Gate enable and macro enable from one driver
    set enable_pin [$gate findITerm ENA]
    set macro_enable_pin [$macro findITerm $sram_enable_pin]
    if {$enable_pin eq "NULL"} {
        fail "$gate_name has no pin ENA"
    } else {
        set enable [trace_back $enable_pin]
        set macro_enable [trace_back $macro_enable_pin]
        set driver [source_text $enable]
        set macro_driver [source_text $macro_enable]
        set parity [expr {[dict get $enable inversions] % 2}]
        set macro_parity [expr {[dict get $macro_enable inversions] % 2}]
        if {[dict get $enable kind] ni {pin port}} {
            fail "$name: ENA of $gate_name traces back to $driver"
            lset row 4 fail
        } elseif {[dict get $macro_enable kind] ni {pin port}} {
            fail "$name: $sram_enable_pin traces back to $macro_driver"
            lset row 4 fail
        } elseif {$driver ne $macro_driver} {
            fail "$name: ENA of $gate_name comes from $driver and $sram_enable_pin from $macro_driver"
            lset row 4 differs
        } elseif {$parity != $macro_parity} {
            fail "$name: ENA of $gate_name and $sram_enable_pin take $driver with opposite polarity"
            lset row 4 differs
        } else {
            lset row 4 "[expr {$parity ? "!" : ""}][dict get $enable name]"
        }
    }

    # Scan enable and clock of the gate
    lassign [gate_input $gate SE $scan_enable_port] result failure
    lset row 5 $result
    if {$failure ne ""} {
        fail $failure
    }
    lassign [gate_input $gate CLK $compute_clock_port] result failure
    lset row 6 $result
    if {$failure ne ""} {
        fail $failure
    }
    lappend rows $row
}

# -----------------------------------------------------------------------------
# One SRAM a gate
# -----------------------------------------------------------------------------
dict for {gate_name names} $gate_macros {
    if {[llength $names] > 1} {
        fail "$gate_name gates [llength $names] SRAMs: [join $names {, }]"
    }
}
if {[dict size $gate_macros] != $sram_count} {
    fail "the SRAMs have [dict size $gate_macros] distinct clock gates, not $sram_count"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set header [list Macro Gate Cell Buffers "Enable driver" SE CLK]
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
lappend lines "Buffers and inverters are known by their Liberty function, clock gates by clock_gating_integrated_cell."
lappend lines "Buffers counts the buffers and inverters between gate and macro. SE and CLK give the port reached,"
lappend lines "with the buffers and inverters passed in parentheses. A leading ! marks an inverted enable."
lappend lines ""
foreach row [list $header {*}$rows] {
    lappend lines [string trimright [join [lmap width $widths value $row {format "%-*s" $width $value}] "  "]]
}
lappend lines ""
finish
