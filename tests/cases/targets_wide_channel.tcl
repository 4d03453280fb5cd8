# ============================================================================
# targets_wide_channel.tcl  Partition 0 moved 5 um away from its stack
# ============================================================================

# part: targets-msc_top
# expect: target channel .* FAIL
set partition [$block findInst u_port0]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
set dbu [$block getDbUnitsPerMicron]
$partition setLocation $x [expr {$y + 5 * $dbu}]
