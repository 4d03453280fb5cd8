# ============================================================================
# hold_report.tcl  Hold buffer share of the standard-cell area
# ============================================================================

# Hold repair names its buffers hold*, inside the hierarchy of their load,
# and only it may use the HB cells. The share is taken of all standard
# cells but taps and fillers, against the partition's limit of 8%.
proc report_hold_share {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cells [expr {$cells + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "hold buffers %d, %.1f of %.1f um2 (%.2f%%)" $count $hold $cells [expr {100.0 * $hold / $cells}]]
}
