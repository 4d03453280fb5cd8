# ============================================================================
# final.tcl  Filler cells and the final partition database
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl
source flow/msc_port/hold_report.tcl

set start [clock milliseconds]

kit_read_lefs
read_db $build/6_5_unhold.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A gap takes the filler of its neighbours' threshold implant, so every
# flavour of each filler cell is offered.
set fillers {}
foreach cell $filler_cells {
  foreach flavour $kit_vt_tags {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
kit_report_cells

# The margin keep-outs served the router only, and would otherwise fill the
# abstract's obstructions to the die's edges.
set keepouts 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr keepouts
}
puts "route bands: $keepouts keep-outs removed"

filler_placement $fillers
check_placement -verbose

# global_connect skips cells marked dont_touch, which left the tclk delay
# buffers without supply pins in the netlist. The mark is lifted while the
# supplies are connected.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
kit_connect_supplies
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "supplies: [llength $untouched] dont_touch cells connected"
report_hold_share

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The top reads these files while the partition is rebuilt, so each is
# written beside its final name and then renamed.
kit_write_checkpoint $build/6_final.tmp.odb
write_def $build/6_final.tmp.def
write_verilog $build/6_final.tmp.v
foreach suffix {v def odb} {
  file rename -force $build/6_final.tmp.$suffix $build/6_final.$suffix
}
puts "def $build/6_final.def"
kit_stage_time final $start
