# =============================================================================
# func.sdc : functional mode of the 1.0 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------
# Times in ps. The west and east budgets are 50% and 45% of the period.
set clk_period   1000
set ring_period  10000
set west_budget  500
set east_budget  450
set other_budget 500

source [file join [file dirname [info script]] func_ports.sdc]
