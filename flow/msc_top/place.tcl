# ============================================================================
# place.tcl  Top port buffers, global and detailed placement
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/3_pdn.odb
read_sdc $sdc_func
kit_set_rc
kit_dont_use

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_start [clock milliseconds]
global_placement -density $place_density -pad_left 1 -pad_right 1
kit_stage_time global_placement $place_start

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

set place_start [clock milliseconds]
estimate_parasitics -placement
repair_design
kit_stage_time repair_design $place_start

# ----------------------------------------------------------------------------
# Feed-through fence
# ----------------------------------------------------------------------------

# The feed-through cells join the strip only now, because the global placer
# diverges on a region this narrow (GPL-0305). Global placement already
# draws them to the strip between their pins, and legalization moves them in.
set block [ord::get_db_block]
set region [$block findRegion ft_strip]
# The first register behind ft_in[0], past its port buffer, names the
# feed-through's hierarchy.
set net [[$block findBTerm {ft_in[0]}] getNet]
set ft_prefix ""
for {set hop 0} {$hop < 4 && $ft_prefix eq ""} {incr hop} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string first / [$inst getName]] > 0} {
      set ft_prefix [regsub {/[^/]+$} [$inst getName] {}]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
    break
  }
  if {$next ne "NULL"} {
    set net $next
  }
}
if {$region eq "NULL" || $ft_prefix eq ""} {
  error "no feed-through strip or no feed-through registers behind ft_in"
}
set group [odb::dbGroup_create $region ft_strip]
set fenced 0
foreach inst [$block getInsts] {
  if {[string first "$ft_prefix/" [$inst getName]] == 0} {
    $group addInst $inst
    incr fenced
  }
}
puts "placement: $fenced cells of $ft_prefix fenced into the feed-through strip"

# Global placement bunches the two stages at the south and north pins.
# In their global order, the southern half of the cells is spread over the
# strip's south end and the northern half over its north end, four abreast,
# so the port paths stay short and the full cycle between the stages
# crosses the die.
set box [lindex [$region getBoundaries] 0]
set strip_x0 [$box xMin]
set strip_y0 [$box yMin]
set strip_h [expr {[$box yMax] - $strip_y0}]
set lane [expr {([$box xMax] - $strip_x0) / 4}]
set order {}
foreach inst [$group getInsts] {
  lappend order [list [lindex [$inst getLocation] 1] $inst]
}
set count [llength $order]
set half [expr {$count / 2}]
set end_span [expr {round($strip_end_um * [$block getDbUnitsPerMicron])}]
set rank 0
foreach pair [lsort -integer -index 0 $order] {
  set inst [lindex $pair 1]
  if {$rank < $half} {
    set y [expr {$strip_y0 + int(double($rank) / $half * $end_span)}]
  } else {
    set y [expr {$strip_y0 + $strip_h - $end_span + int(double($rank - $half) / $half * ($end_span - 1000))}]
  }
  $inst setLocation [expr {$strip_x0 + ($rank % 4) * $lane}] $y
  incr rank
}

# Repair buffers that land between partitions need more than the default
# reach to find a row.
set place_start [clock milliseconds]
detailed_placement -max_displacement {2000 400}
check_placement -verbose
kit_stage_time detailed_placement $place_start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
puts [format "placement: %d cells, %.1f um2" $cells $cell_area]

# Worst and total negative slack of each clock at SS, ideal clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "clock %-6s wns %8s ps  tns %10.1f ps  failing endpoints %d" $name $wns $tns [llength $paths]]
}
report_checks -path_delay max -group_path_count 3 -format end

kit_write_checkpoint $build/4_place.odb
kit_stage_time place $start
