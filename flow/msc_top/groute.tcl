# ============================================================================
# groute.tcl  Top global route and antenna check
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]
file mkdir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/5_3_func.odb
set ::clock_tree_built 1
read_sdc $sdc_func
top_tied_gates_open
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clocks stay on M4 and up, where the tree's estimate was made. A
# placement that still overflows after the capped rounds is written out
# all the same, so the map and the overflow can be read. The router
# weighs each layer's resistance (-resistance_aware), so that long nets
# climb to M6 and M7: in run top_grid_d95a6bc the worst cclk path at
# sign-off ran 0.84 ns through one 93 fF net of 15 kOhm, about 28 Ohm/um,
# which is M2 and M3. On the func database of run top_edge_919a288, cclk
# read -354.6 ps at global route with it and -576.0 ps without.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -allow_congestion -verbose -resistance_aware \
  -congestion_iterations $::env(ROUTE_ROUNDS) \
  -congestion_report_file $build/reports/congestion.rpt
kit_stage_time global_route $start

estimate_parasitics -global_routing
report_stage_slack global_route SS
report_unit_paths cclk 12 $build/reports/cclk_units_groute.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this finds nothing
# there. It runs so that a changed LEF would be noticed.
set violations [check_antennas -report_file $build/reports/antenna_groute.rpt]
puts "antenna: $violations nets over the ratio after global route"
if {$violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  kit_connect_supplies
}

kit_write_checkpoint $build/5_4_groute.odb
kit_stage_time groute $start
