# ============================================================================
# targets.tcl  Hold buffers, SLVT, utilization and channels per level
# ============================================================================

set failures 0

proc fail {what detail} {
  global failures
  puts "CHECK FAIL: $what: $detail"
  incr failures
}

proc judge {what measured limit verdict} {
  global failures
  if {$verdict} {
    puts [format "target %-22s %-28s limit %-22s PASS" $what $measured $limit]
  } else {
    puts [format "target %-22s %-28s limit %-22s FAIL" $what $measured $limit]
    incr failures
  }
}

proc finish {} {
  global failures level
  if {$failures} {
    puts "TARGETS FAIL: $level, $failures failure(s)"
    exit 1
  }
  puts "TARGETS PASS: $level"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail settings "$name is not set"
    finish
  }
  return $::env($name)
}

set level       [setting TARGET_LEVEL]
set final_db    [setting FINAL_DB]
set placed_db   [setting PLACED_DB]
set hold_report [setting HOLD_REPORT]

# Limits by level: hold-buffer share of standard-cell area, SLVT share of
# cells, utilization after global placement, and the floorplan checker's
# band around it
set limits {
  msc_port {hold 0.08 slvt 0.28 utilization 0.58}
  msc_top  {hold 0.10 slvt 0.28 utilization 0.53}
}
set utilization_band 0.03
set channel_limit_um 12.0

# The flow's hold repair (repair_timing -hold) names every buffer it
# inserts hold<N>, under the instance path of its load.
set hold_pattern {(^|/)hold[0-9]+$}

if {![dict exists $limits $level]} {
  fail settings "unknown level $level"
  finish
}
foreach path [list $final_db $placed_db] {
  if {![file readable $path]} {
    fail input "$path does not exist"
  }
}
if {$failures} {
  finish
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc area_um2 {block master} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells, macros and partition footprints over the core area, as
# the plan defines it. Fill and decap cells do not count.
proc utilization {block} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [area_um2 $block $master]}]
  }
  return [expr {$used / $core_area}]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The placed database is read beside the routed one, into a database of
# its own.
read_db $final_db
set block [ord::get_db_block]
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_db
set placed_block [[$placed getChip] getBlock]

# A case from tests/cases/ spoils either database here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set placed_utilization [utilization $placed_block]
set target [dict get $limits $level utilization]
judge "utilization placed" [format "%.1f%% (%s)" [expr {100 * $placed_utilization}] [file tail $placed_db]] \
  [format "%.0f%% +-%.0f points" [expr {100 * $target}] [expr {100 * $utilization_band}]] \
  [expr {abs($placed_utilization - $target) <= $utilization_band}]
puts [format "routed utilization %.1f%% (%s), for information" [expr {100 * [utilization $block]}] \
  [file tail $final_db]]

set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  set area [area_um2 $block $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells [$master getName]
  }
}
if {$cells == 0} {
  fail input "no standard cells in $final_db"
  finish
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set hold_share [expr {$hold_area / $cell_area}]
set hold_count 0
dict for {master count} $hold_cells {
  incr hold_count $count
}
file mkdir [file dirname $hold_report]
set handle [open $hold_report w]
puts $handle "Hold buffers of $level in [file tail $final_db]"
puts $handle ""
puts $handle [format "%-26s %8s %12s" "Cell" "Count" "Area um2"]
foreach master [lsort [dict keys $hold_cells]] {
  set count [dict get $hold_cells $master]
  set area [expr {$count * [area_um2 $block [[ord::get_db] findMaster $master]]}]
  puts $handle [format "%-26s %8d %12.2f" $master $count $area]
}
puts $handle [format "%-26s %8d %12.2f" "Total" $hold_count $hold_area]
puts $handle ""
puts $handle [format "Standard-cell area %.2f um2 in %d cells, hold buffers %.2f%%, limit %.0f%%" \
  $cell_area $cells [expr {100 * $hold_share}] [expr {100 * [dict get $limits $level hold]}]]
close $handle
judge "hold buffers" [format "%.2f%% (%d cells, %.1f um2)" [expr {100 * $hold_share}] $hold_count $hold_area] \
  [format "under %.0f%%" [expr {100 * [dict get $limits $level hold]}]] \
  [expr {$hold_share < [dict get $limits $level hold]}]
puts "hold-buffer report: $hold_report"

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set slvt_share [expr {double($slvt) / $cells}]
judge "SLVT cells" [format "%.1f%% (%d of %d)" [expr {100 * $slvt_share}] $slvt $cells] \
  [format "at most %.0f%%" [expr {100 * [dict get $limits $level slvt]}]] \
  [expr {$slvt_share <= [dict get $limits $level slvt]}]

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# Partitions stand in a west and an east stack, so each channel is the gap
# between two neighbours of one stack.
if {$level eq "msc_top"} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "msc_port"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 8} {
    fail channels "[llength $boxes] partitions placed, 8 expected"
  } else {
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set widest 0.0
    set widest_pair ""
    foreach side {west east} {
      set stack {}
      foreach box $boxes {
        set west [expr {([lindex $box 1] + [lindex $box 3]) / 2 < $die_middle}]
        if {($side eq "west") == $west} {
          lappend stack $box
        }
      }
      set stack [lsort -integer -index 2 $stack]
      for {set i 1} {$i < [llength $stack]} {incr i} {
        set lower [lindex $stack [expr {$i - 1}]]
        set upper [lindex $stack $i]
        set gap [expr {([lindex $upper 2] - [lindex $lower 4]) / double($dbu)}]
        puts [format "channel %s: %s to %s %.2f um" $side [lindex $lower 0] [lindex $upper 0] $gap]
        if {$gap > $widest || $widest_pair eq ""} {
          set widest $gap
          set widest_pair "[lindex $lower 0]-[lindex $upper 0]"
        }
        if {$gap < 0} {
          fail channels "[lindex $lower 0] and [lindex $upper 0] overlap"
        }
      }
    }
    judge "channel" [format "%.2f um (%s)" $widest $widest_pair] [format "at most %.0f um" $channel_limit_um] \
      [expr {$widest <= $channel_limit_um}]
  }
}

finish
