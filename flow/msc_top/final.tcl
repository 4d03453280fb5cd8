# ============================================================================
# final.tcl  Top fill, final database, extracted timing
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]

set corners {SS FF}
set extra [dict create]
foreach corner $corners {
  dict set extra $corner [concat $macro_libs [format $port_lib $corner]]
}
kit_read_libs $corners $extra
read_db $build/5_5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decaps after routing could break spacing to
# the wires. A gap takes the filler of its neighbours' threshold implant,
# so every flavour is offered.
set fillers {}
foreach cell {FILLER FILLERxp5} {
  foreach flavour $kit_vt_tags {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
kit_connect_supplies

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "checkpoint $build/6_final.odb"

kit_stage_time final $start
