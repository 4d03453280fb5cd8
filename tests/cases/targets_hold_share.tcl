# ============================================================================
# targets_hold_share.tcl  Hold repair buffers a tenth of the partition
# ============================================================================

# part: targets-msc_port
# expect: target hold buffers .* FAIL
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set needed [expr {int(0.10 * 5000 / 0.1)}]
for {set i 0} {$i < $needed} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
