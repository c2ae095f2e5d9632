# =============================================================================
# picture.tcl : image of one saved stage
# =============================================================================
# This runs in openroad, since the layout tool draws no image. STAGE names
# the DEF under build/flow.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $build_dir/$::env(STAGE).def

# Once cells are placed the supply nets are hidden, so that cells and pins
# show through the mesh.
set options {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
        break
    }
}

# RESOLUTION (um a pixel) and OUTPUT give the small picture of the README
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
set output $build_dir/$::env(STAGE).png
if {[info exists ::env(OUTPUT)]} {
    set output $::env(OUTPUT)
}
save_image -resolution $resolution {*}$options $output
