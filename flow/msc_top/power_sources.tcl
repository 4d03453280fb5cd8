# ============================================================================
# power_sources.tcl  Bump feed points of the top grid for sign-off
# ============================================================================

# The feed points depend only on the grid's M9 straps and the die, so they
# are written from the grid database in a step of their own, and a new bump
# plan does not rebuild the layout.

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

read_db $build/3_pdn.odb
source flow/msc_top/bumps.tcl
