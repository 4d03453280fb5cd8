# ============================================================================
# check_floorplan_utilization.tcl  Flow sized for a denser core
# ============================================================================

# expect: utilization setting
set utilization 0.65
