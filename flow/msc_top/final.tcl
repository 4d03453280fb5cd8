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

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "checkpoint $build/6_final.odb"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# M8 and M9 carry only supplies but have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set extract_start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
kit_stage_time extraction $extract_start

report_stage_slack final $corners
report_stage_area final
kit_report_cells
report_clock_skew -setup
report_clock_skew -hold

kit_stage_time final $start
