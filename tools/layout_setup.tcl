# =============================================================================
# layout_setup.tcl : laypnr settings beyond OpenROAD's commands
# =============================================================================

# laypnr's repairs buffer nets against crosstalk unless told otherwise. No
# limit of this block asks for it, and the buffers crowd the channels.
set_signoff_parts -noise_cures 0

# Port buffers stay through every later repair, since sign-off wants a
# buffer at each switching port.
set_opt_config -keep_port_buffers 1
