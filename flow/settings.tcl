# =============================================================================
# settings.tcl : layout settings of bucket_engine by stage
# =============================================================================

set design             bucket_engine
set thread_count       8

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------
# GRADE is the compute clock in MHz, 1000 or 1200. Both grades build from the
# same netlist sources in folders of their own.
set grade              1000
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {1000 1200}} {
    error "GRADE must be 1000 or 1200, not '$grade'"
}
set build_dir          [dict get {1000 build/flow 1200 build/flow_1200} $grade]
if {[info exists ::env(FLOW_DIR)]} {
    set build_dir $::env(FLOW_DIR)
}
set func_sdc           [dict get {1000 constraints/func.sdc 1200 constraints/func_1200.sdc} $grade]

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
set platform           $::env(FLOW_HOME)/platforms/asap7
set lib_dir            $platform/lib/NLDM
set tech_lef           $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs          [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master        fakeram_256x128
set sram_lef           $platform/lef/$sram_master.lef
set sram_lib           $lib_dir/$sram_master.lib

# Slow and fast corners. The SRAM has one typical view, which serves both.
set corner_libs        [dict create slow {} fast {}]
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        dict lappend corner_libs $corner \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    dict lappend corner_libs $corner $sram_lib
}

set dont_use_cells     {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_*}
set sdc_file           $func_sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set target_utilization 0.52
set aspect_ratio       4.0

# Outline frozen at RTL freeze, from 10,112 um2 of cells and 12,640 um2 of
# SRAM at 52%. Unset both to derive it again from the netlist.
set frozen_core_width  104.598
set frozen_core_height 419.040

# The core sits one macro step inside the die, so that rails and straps end
# short of the edge and only the M9 straps become supply pins.
set core_margin        2.16

# Macro origins sit on a 2.16 um step in y, where the rows (0.27 um) and the
# M4 tracks of the SRAM pins (0.048 um) meet.
set macro_y_step       2.16
set macro_x_step       0.054

# Memories by instance name, k = 0, 1, 2 for bits 128k to 128k + 127
set west_outer_pattern {*bank0_ram%d*}
set west_inner_pattern {*bank1_ram%d*}
set east_pattern       {*bucket_ram%d*}

set pin_channel        4.32
set macro_halo         2.16
set min_row_height     14.0

# The write-data logic of both banks gathers east of the inner column, and the
# point data that it takes runs the full height there. A density limit on a
# band beside the column spreads those vertical wires over more tracks.
set pin_band_width     8.0
set pin_band_density   40
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layer_side     M4
set pin_layer_end      M5
set west_gap_ports     {clk rst_n pt_*}
set east_gap_ports     {bk_*}
set north_ports        {ring_in_* ring_clk ring_rst_n test_mode scan_en scan_in*}
set south_ports        {ring_out_* scan_out*}

# Pins frozen at release 1.0, which the chip's floorplan uses. Each port is
# placed where the committed abstract of release 1.1 has it. Unset to derive
# the pins again from the rules above.
set frozen_pin_abstract views/bucket_engine_1.1.lef

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
# The 1.2 GHz grade has its M5 straps twice as dense as well (run 36). Its
# drop still lay at clock leaf buffers on rail segments between two M5
# straps, and two builds of one commit read 0.672% and 0.740% (run 31), too
# close to its goal of 0.75% for a rebuild. With M5 at 2.7 um and clock gate
# copies the two builds read 0.527% and 0.511%; the router still met the
# middle channel's vertical demand with no overflow.
set m5_pitch           [dict get {1000 5.4 1200 2.7} $grade]
set m5_offset          0.30
set m6_width           0.288
set m6_spacing         0.096
# The 1.2 GHz grade has its M6 straps twice as dense. Its static drop of
# 0.776% on VDD and 0.759% on VSS (run 29) was over its goal of 0.75%, at a
# clock leaf buffer and at the clock root in the middle channel. make
# drop-sensitivity on that layout put denser M6 at 0.645% and 0.752% against
# 0.771% and 0.844% as built (its own scale, which reads VSS higher than the
# sign-off), and denser M5 at 0.614% and 0.660%. M6 was chosen: the middle
# channel is short of vertical tracks (M3 and M5 were the tightest edges of
# the global route) and has horizontal ones to spare (M6 at 22%).
set m6_pitch           [dict get {1000 5.4 1200 2.7} $grade]
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.544
set mesh_width         1.6
set mesh_spacing       1.6
set mesh_pitch         21.6
set mesh_offset        2.7
set macro_m5_pitch     2.16
set macro_m5_offset    1.08

# V6 and V8 arrays need wider cut pitches than pdngen picks on this kit.
set m6_cut_pitch       0.078
set m8_cut_pitch       0.114

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density      0.60
set max_fanout         24
set setup_margin       0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, but the trunk and branches
# run on M5 at 19 ohm/um, so the tree is sized for M5.
set clock_wire_layer   M5
set compute_clock_port clk
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew     40
set clock_max_slew     55

# The tree builder may copy clock gates beside distant groups of their
# registers, which keeps the mean clk arrival of both grades in the band that
# the chip's tree holds (runs 18 and 36). Without copies a gate whose
# registers lie far apart needs a deep tree below it, every other branch is
# delayed to match, and the depth flips with the placement: four builds of
# the 1.2 GHz grade without copies read 253.6 to 288.3 ps, and two with
# copies 246.8 and 251.1 ps (run 36). The builder also copies the root
# buffer north and south, which put the arrival over the band in run 28,
# but with the gates copied beside their registers the tree below the root
# is one or two levels shallower.
set clock_gate_copies  1
set sram_clock_pin     clk

# Each SRAM's clock gate drives its macro's 25 fF clock pin and the wire that
# crosses the column, within the tree's slew target.
set sram_clock_gate    ICGx8DC_ASAP7_75t_L

# Sign-off times hold at FF on extracted wires. The margin covers the usual
# gap between those and the estimates that the repairs see, which is under
# 1 ps at the median on scan paths (run 09). Rarer wider gaps are left to
# the ECO stage, which repairs on extracted wires.
set hold_margin        5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains        8
set ring_chain         7
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_flop_pattern  {*u_first *u_second}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set grid_layers        {M8 M9}
set route_bottom_layer M2
set route_top_layer    M7

# Share of each layer's tracks held back from global routing. Less on M3 and
# M6, where the middle channel is tightest, packed it past what detailed
# routing can fill. More left over twenty edges above the reserve.
set route_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set antenna_margin     10

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# A gap takes the implant of the cells beside it, so every flavor needs its
# own fillers.
set filler_cells       {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set final_dir          $build_dir/final
