# ============================================================================
# final.tcl  Filler cells and the final partition database
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl
source flow/msc_port/hold_report.tcl

set start [clock milliseconds]

kit_read_lefs
read_db $build/6_route.odb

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
filler_placement $fillers
check_placement -verbose
kit_connect_supplies
report_hold_share

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

kit_write_checkpoint $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "def $build/6_final.def"
kit_stage_time final $start
