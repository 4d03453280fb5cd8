# ============================================================================
# congestion.tcl  Trial global route and congestion map of the top
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/4_place.odb
read_sdc $sdc_func
kit_set_rc

# ----------------------------------------------------------------------------
# Placed outlines
# ----------------------------------------------------------------------------

# Every instance's box goes to a text file for the pictures, tagged as
# partition, SRAM, feed-through or standard cell.
set block [ord::get_db_block]
set handle [open $picture_dir/msc_top_boxes.txt w]
set box [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] \
  [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "msc_port"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[string match u_feedthrough/* [$inst getName]]} {
    set kind feedthrough
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $handle

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The layers and adjustments are those of the flow's global route. The
# overflow rounds are capped, so a congested placement ends with a verdict
# instead of running on.
set route_start [clock milliseconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_ROUNDS) \
  -congestion_report_file $build/reports/congestion.rpt
kit_stage_time global_route $route_start

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# The heat map is the GUI's own, so this script runs under openroad -gui.
gui::dump_heatmap Routing $picture_dir/msc_top_congestion.csv

# ----------------------------------------------------------------------------
# Timing after global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "clock %-6s wns %8s ps after global route" $name $wns]
}

kit_stage_time congestion $start
exit
