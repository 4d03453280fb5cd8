# ============================================================================
# unhold.tcl  Hold and port buffers on failing setup paths
# ============================================================================

# Takes the buffers that unhold_list.tcl found on failing functional setup
# paths. A hold buffer is removed where its hold slack in shift and in func
# covers twice its own minimum delay, all removals together within the
# worst slack among them. Twice the delay bounds the slow corner, where a
# buffer is about twice as slow as at the fast one that sets the minimum
# arrival. A port buffer moves to its pin where the shift hold slack that
# the move leaves, measured as the change on estimated wires added to the
# extracted slack, stays above the margin; its functional hold slack must
# exceed the port wire's slow-corner delay, bounded at 100 ps. The nets
# that change are routed again.

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set start     [clock milliseconds]

set unhold_port_hold_ps 100

kit_read_lefs
kit_read_libs $repair_corners
read_db $source_db
kit_set_rc
kit_dont_use
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)
}

# The shift ECO's 30 ps margin on the port inputs is left out: on run
# port_memwords_c30bbad this session read 52.3 ps of shift hold at FF
# through the listed buffers without it, as a session on sign-off's own
# extraction did.
set ::clock_tree_built 1
read_sdc $sdc_shift

set block [ord::get_db_block]
set candidates {}
set handle [open $::env(UNHOLD_LIST)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] == 4} {
    lappend candidates $line
  }
}
close $handle
set candidates [lsort -real -index 2 $candidates]

proc unhold_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  return [expr {min($rise, $fall)}]
}

# ----------------------------------------------------------------------------
# Hold buffers judged in shift
# ----------------------------------------------------------------------------

set removed {}
set spent 0.0
set budget 1e30
foreach candidate $candidates {
  lassign $candidate kind name setup func_hold
  if {$kind ne "hold"} {
    continue
  }
  set output [get_pins $name/Y]
  set slack  [get_property $output slack_min]
  set cost   [expr {2.0 * ([unhold_arrival $output] - [unhold_arrival [get_pins $name/A]])}]
  set limit  [expr {min($budget, $slack - $hold_margin_ps, $func_hold - $hold_margin_ps)}]
  set verdict kept
  if {$spent + $cost <= $limit} {
    lappend removed $name
    set spent  [expr {$spent + $cost}]
    set budget $limit
    set verdict off
  }
  puts [format "unhold: %s %s (setup %.1f ps, hold shift %.1f ps, func %.1f ps, cost %.1f ps)" \
    $name $verdict $setup $slack $func_hold $cost]
}

# ----------------------------------------------------------------------------
# Port buffers moved to their pins
# ----------------------------------------------------------------------------

set ports {}
foreach candidate $candidates {
  lassign $candidate kind name setup func_hold
  if {$kind eq "port" && $func_hold >= $unhold_port_hold_ps + $hold_margin_ps} {
    lappend ports [list $name $setup [get_property [get_pins $name/Y] slack_min]]
  } elseif {$kind eq "port"} {
    puts [format "unhold: %s stays (func hold %.1f ps)" $name $func_hold]
  }
}

global_route -start_incremental

set moved {}
if {[llength $ports]} {
  estimate_parasitics -placement
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach port $ports {
    lassign $port name setup extracted
    set inst   [$block findInst $name]
    set before [get_property [get_pins $name/Y] slack_min]
    lassign [$inst getLocation] old_x old_y
    set pin    [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
    set box    [$pin getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set width  [[$inst getMaster] getWidth]
    if {$pin_x > [$core xMax]} {
      set x [expr {[$core xMax] - $width}]
    } else {
      set x [$core xMin]
    }
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]

    set locked {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set after [get_property [get_pins $name/Y] slack_min]
    set left  [expr {$extracted + $after - $before}]
    if {$left >= $hold_margin_ps} {
      lappend moved $name
      puts [format "unhold: %s to its pin (setup %.1f ps, hold shift %.1f ps, %.1f ps left)" \
        $name $setup $extracted $left]
    } else {
      $inst setLocation $old_x $old_y
      puts [format "unhold: %s stays (setup %.1f ps, hold shift %.1f ps, %.1f ps left)" \
        $name $setup $extracted $left]
    }
  }
}

# ----------------------------------------------------------------------------
# Database edits and new route of the changed nets
# ----------------------------------------------------------------------------

# Each hold buffer's loads move to its input net in the database, since the
# resizer's remove_buffers stops the incremental global route with GRT-0703.
set changed {}
foreach name $removed {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "unhold: $name drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend changed [$input getName]
}
foreach name $moved {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend changed [[[$inst findITerm $pin] getNet] getName]
  }
}

set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

if {$rerouted} {
  kit_connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc_unhold.rpt -droute_end_iter $route_end_iteration -verbose 1
} else {
  global_route -end_incremental
}
puts [format "unhold: %d hold buffers removed, %d port buffers moved, %d nets routed again" \
  [llength $removed] [llength $moved] $rerouted]

kit_write_checkpoint $target_db
kit_stage_time unhold $start
