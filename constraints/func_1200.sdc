# =============================================================================
# func_1200.sdc : functional mode of the 1.2 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------
# Times in ps. The point and bucket ports keep the 1.0 GHz grade's shares of
# the period, 50% west and 45% east, and the other ports take half of it.
set clk_period   833
set ring_period  10000
set west_budget  417
set east_budget  375
set other_budget 417

source [file join [file dirname [info script]] func_ports.sdc]
