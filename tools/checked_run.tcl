# =============================================================================
# checked_run.tcl : a flow script under laypnr's closing checks
# =============================================================================
# FLOW_SCRIPT names the script. Placement and timing are judged by the flow's
# own checks at this stage, so only clocks and timed ends close the run here.

check_run {clocked timed}
source $::env(FLOW_SCRIPT)
