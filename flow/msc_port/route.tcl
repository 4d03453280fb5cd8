# ============================================================================
# route.tcl  Partition global route, antennas and detailed route
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set start [clock milliseconds]

kit_read_lefs
kit_read_libs $repair_corners
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
kit_stage_time global_route $start

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Routed wires are longer than the placement's estimate. Repaired cells
# are legalized and their nets routed again incrementally.
kit_dont_use
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
kit_dont_use 1
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
kit_connect_supplies
kit_stage_time groute_repair $start

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
kit_write_checkpoint $build/6_1_groute.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so this is expected to
# find nothing. It runs so that a changed LEF would be noticed.
check_antennas -report_file $build/reports/antenna_groute.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
kit_stage_time detailed_route $start

check_antennas -report_file $build/reports/antenna_route.rpt
kit_write_checkpoint $build/6_2_droute.odb
kit_stage_time route $start
