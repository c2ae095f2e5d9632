# =============================================================================
# drop_sensitivity.tcl : static drop of a layout with layer resistances scaled
# =============================================================================
# A diagnostic, not a check. It solves the grid of one net of a routed
# database with the workload power of each instance, once as built and once
# for each variant, where a variant scales the resistance of some layers and
# cut layers. Halving the rails and the via stacks down to them stands for
# straps twice as dense on the layer above them; halving one strap layer and
# the cuts and layer below it stands for that layer twice as dense.
#
# DROP_DB       routed database
# DROP_POWER    instances.tsv of the sign-off's power check (total_w column)
# DROP_MACRO_W  master and watts of each macro whose planning figure replaces
#               its Liberty power, as the sign-off's power check does
# DROP_NET      VDD or VSS
# DROP_VARIANT  name:LAYER,FACTOR,LAYER,FACTOR... (name: alone for as built)
# DROP_OUT      voltage file to write
#
# The M8 and M9 resistances are those that flow/open.tcl gives, since the kit
# has none. The last line is "drop NAME NET: PERCENT % at X Y".

set supply 0.63

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
foreach name {DROP_DB DROP_POWER DROP_NET DROP_VARIANT DROP_OUT} {
    if {![info exists ::env($name)]} {
        error "drop-sensitivity: $name is not set"
    }
}
lassign [split $::env(DROP_VARIANT) :] variant scaling
set net_name $::env(DROP_NET)

read_db $::env(DROP_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

[$tech findLayer M8] setResistance 8.4e-3
[$tech findLayer M9] setResistance 8.9e-3
foreach {layer factor} [split $scaling ,] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || ![string is double -strict $factor]} {
        error "drop-sensitivity: bad entry '$layer,$factor' in $::env(DROP_VARIANT)"
    }
    $found setResistance [expr {[$found getResistance] * $factor}]
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Workload power of each instance. The report names instances without the
# escapes of the database.
set power [open $::env(DROP_POWER)]
set header [split [gets $power] \t]
set instance_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$instance_column < 0 || $total_column < 0} {
    error "drop-sensitivity: $::env(DROP_POWER) has no instance or total_w column"
}
set watts [dict create]
while {[gets $power line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields $instance_column] [lindex $fields $total_column]
}
close $power

set macro_watts [expr {[info exists ::env(DROP_MACRO_W)] ? $::env(DROP_MACRO_W) : {}}]
set powered 0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        incr powered
    } elseif {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        incr powered
    } elseif {![string match FILLER* $name] && ![string match TAP* $name]} {
        incr missing
    }
}
puts "drop-sensitivity: power of $powered instances, $missing instances without power"
if {$missing} {
    error "drop-sensitivity: $missing instances have no power in $::env(DROP_POWER)"
}

analyze_power_grid -net $net_name -voltage_file $::env(DROP_OUT)

# Worst node of the voltage file
set file [open $::env(DROP_OUT)]
gets $file
set worst -1
while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
        set worst $drop
        set where "$x $y"
    }
}
close $file
if {$worst < 0} {
    error "drop-sensitivity: $::env(DROP_OUT) has no node"
}
puts [format "drop %s %s: %.3f %% at %s" $variant $net_name [expr {100.0 * $worst / $supply}] $where]
