# =============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# =============================================================================

set stage_input 4_pins
source flow/open.tcl

set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
    error "Scan: the netlist has no scan_en net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan flop has the pins of the plain one plus SE and SI, so each flop is
# rebuilt under its own name on the same nets. The synchronizer flops inside
# sync_cell stay plain, so that no scan path crosses a clock boundary there.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} continue

    set name [$inst getName]
    set synchronizer 0
    foreach pattern $sync_flop_pattern {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] [$master getName]"
    }
}
puts "Scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"

set report [open $build_dir/5_scan_swap.flops w]
puts $report "swapped $swapped"
foreach line [lsort $plain] {
    puts $report "plain $line"
}
close $report

global_connect

write_db  $build_dir/5_scan_swap.odb
write_def $build_dir/5_scan_swap.def
