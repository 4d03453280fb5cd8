# ============================================================================
# unhold.tcl  Hold buffers taken off where shift hold can spare them
# ============================================================================

# Takes the hold buffers that unhold_list.tcl found on failing functional
# setup paths and removes those whose hold slack in shift and in func
# covers twice their own minimum delay, all removals together within the
# worst slack among them. Twice the delay bounds the slow corner, where a
# buffer is about twice as slow as at the fast one that sets the minimum
# arrival. The nets that lose a buffer are routed again.

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set start     [clock milliseconds]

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

# ----------------------------------------------------------------------------
# Candidates judged in shift
# ----------------------------------------------------------------------------

set candidates {}
set handle [open $::env(UNHOLD_LIST)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] == 3} {
    lappend candidates $line
  }
}
close $handle
set candidates [lsort -real -index 1 $candidates]

proc unhold_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  return [expr {min($rise, $fall)}]
}

set accepted {}
set spent 0.0
set budget 1e30
foreach candidate $candidates {
  lassign $candidate name setup func_hold
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set slack  [get_property $output slack_min]
  set cost   [expr {2.0 * ([unhold_arrival $output] - [unhold_arrival $input])}]
  set limit  [expr {min($budget, $slack - $hold_margin_ps, $func_hold - $hold_margin_ps)}]
  set verdict kept
  if {$spent + $cost <= $limit} {
    lappend accepted $name
    set spent  [expr {$spent + $cost}]
    set budget $limit
    set verdict off
  }
  puts [format "unhold: %s %s (setup %.1f ps, hold shift %.1f ps, func %.1f ps, cost %.1f ps)" \
    $name $verdict $setup $slack $func_hold $cost]
}

# ----------------------------------------------------------------------------
# Removal and new route of the merged nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
if {[llength $accepted]} {
  # Each buffer's loads move to its input net in the database, since the
  # resizer's remove_buffers stops the incremental global route with
  # GRT-0703. The merged net loses its wires and is routed again.
  global_route -start_incremental
  set merged {}
  foreach name $accepted {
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
    lappend merged [$input getName]
  }
  set rerouted 0
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  kit_connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc_unhold.rpt -droute_end_iter $route_end_iteration -verbose 1
  puts "unhold: [llength $accepted] hold buffers removed, $rerouted nets routed again"
} else {
  puts "unhold: no hold buffer removed"
}

kit_write_checkpoint $target_db
kit_stage_time unhold $start
