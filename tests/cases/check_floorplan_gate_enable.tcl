# ============================================================================
# check_floorplan_gate_enable.tcl  One clock gate's SE left open
# ============================================================================

# expect: clock gates
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
