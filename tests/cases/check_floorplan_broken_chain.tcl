# ============================================================================
# check_floorplan_broken_chain.tcl  One scan input left open
# ============================================================================

# expect: scan chain
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
