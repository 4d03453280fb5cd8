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
# Placed cclk paths by unit
# ----------------------------------------------------------------------------

# The worst path of each pair of start and end units, from the placed
# database, for the RTL owners. A unit is the first two levels of the
# hierarchy. Depth counts the cells between the registers, and logic depth
# leaves out buffers and inverters.
proc path_unit {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return port
  }
  set name [get_full_name $cell]
  set parts [split [regsub {/[^/]+$} $name {}] /]
  if {[string first / $name] < 0} {
    return $name
  }
  return [join [lrange $parts 0 1] /]
}

estimate_parasitics -placement
set paths [find_timing_paths -path_group cclk -group_path_count 20000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set worst [dict create]
set counts [dict create]
foreach path $paths {
  set key "[path_unit [get_property $path startpoint]] [path_unit [get_property $path endpoint]]"
  if {![dict exists $worst $key]} {
    dict set worst $key $path
  }
  dict incr counts $key
}
set handle [open $build/reports/cclk_units.rpt w]
puts $handle [format "%-34s %-34s %6s %6s %10s %8s" start end depth logic slack_ps paths]
set rank 0
dict for {key path} $worst {
  set names {}
  set masters {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_full_name $cell] ni $names} {
      lappend names [get_full_name $cell]
      lappend masters [get_property $cell ref_name]
    }
  }
  set inner [lrange $masters 1 end-1]
  set logic 0
  foreach master $inner {
    if {![regexp {^(BUF|INV|HB)} $master]} {
      incr logic
    }
  }
  set line [format "%-34s %-34s %6d %6d %10.1f %8d" {*}$key [llength $inner] $logic \
    [get_property $path slack] [dict get $counts $key]]
  puts $handle $line
  puts "cclk group: $line"
  if {[incr rank] == 10} {
    break
  }
}
close $handle

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The overflow rounds are capped, so a congested placement ends with a
# verdict instead of running on.
set route_start [clock milliseconds]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
global_route -allow_congestion -verbose -congestion_iterations 3 \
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
