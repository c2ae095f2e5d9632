# =============================================================================
# layout_setup.tcl : laypnr settings beyond OpenROAD's commands
# =============================================================================

# laypnr's repairs buffer nets against crosstalk unless told otherwise. No
# limit of this block asks for it, and the buffers crowd the channels.
set_signoff_parts -noise_cures 0

# Port buffers stay through every later repair, since sign-off wants a
# buffer at each switching port.
set_opt_config -keep_port_buffers 1

# Options of laypnr's tree builder that OpenROAD's clock_tree_synthesis
# lacks, which flow/cts.tcl appends. A clock gate whose registers are spread
# over up to 265 um needs a deep tree below it, and the builder delays every
# other register to match: with the 1.2 placement the mean clk arrival came
# out 18 ps later than in release 1.0. -clone_clock_gates lets the builder
# copy such gates beside their registers, which the equivalence check proves.
# flow/settings.tcl turns the copies on for both grades.
set clock_tree_tool_options {}
if {$clock_gate_copies} {
    set clock_tree_tool_options {-clone_clock_gates}
}
