# ============================================================================
# route.tcl  Top detailed route
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]
file mkdir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/5_4_groute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count $threads

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The guides are the global route's, kept in the database.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $build/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
kit_stage_time detailed_route $start

set violations [check_antennas -report_file $build/reports/5_route_antennas.rpt]
puts "antenna: $violations nets over the ratio after detailed route"

kit_write_checkpoint $build/5_5_route.odb
kit_stage_time route $start
