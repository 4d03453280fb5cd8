# ============================================================================
# final_timing.tcl  Extracted timing of the final top at SS and FF
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]
set mode $::env(MODE)

set corners {SS FF}
set extra [dict create]
foreach corner $corners {
  dict set extra $corner [concat $macro_libs [format $port_lib $corner]]
}
kit_read_libs $corners $extra
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
top_tied_gates_open
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# M8 and M9 carry only supplies but have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set extract_start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/6_final_$mode.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$mode.spef
}
kit_stage_time extraction $extract_start

report_stage_slack final-$mode $corners
report_stage_area final
kit_report_cells
report_clock_skew -setup
report_clock_skew -hold

kit_stage_time final_timing_$mode $start
