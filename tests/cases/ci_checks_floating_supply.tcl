# ============================================================================
# ci_checks_floating_supply.tcl  One cell taken off VDD
# ============================================================================

# expect: supplies
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
