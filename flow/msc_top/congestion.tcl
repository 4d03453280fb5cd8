# ============================================================================
# congestion.tcl  Trial global route of the placed top
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/4_place.odb
read_sdc $sdc_func
kit_set_rc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
file mkdir $build/reports
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "clock %-6s wns %8s ps after global route" $name $wns]
}

kit_stage_time congestion $start
