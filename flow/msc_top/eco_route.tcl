# ============================================================================
# eco_route.tcl  Shift hold on extracted wires, and the top routed again
# ============================================================================

# Second half of the ECO on the routed database (eco.tcl is the first).
# Hold in shift is repaired on the same extracted wires: sign-off of run
# top_trees_a803705 read shift hold -45.6 ps at SS and -51.9 ps at FF
# (fill_addr_n to araddr_n), which the shift stage had repaired with a
# 10 ps margin on placement parasitics. Nets that the ECO made have no
# extracted wires and are timed on their pins' loads.
#
# The whole top is then routed again from a new global route. An
# incremental global route of the ECO's changes (9,250 nets) had not ended
# after 23 and 38 minutes on one thread in two trials (runs
# top_trees_a803705 and top_edge_919a288), while the global-route stage
# takes about 19 minutes for the whole top and the detailed router about
# 94 minutes from no wires (run top_trees_a803705, 8 threads).

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set spef      $::env(SPEF)
set start     [clock milliseconds]
file mkdir $build/reports

set corners {SS FF}
set extra [dict create]
foreach corner $corners {
  dict set extra $corner [concat $macro_libs [format $port_lib $corner]]
}
kit_read_libs $corners $extra
read_db $source_db
kit_set_rc
kit_dont_use 1
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_shift
top_tied_gates_open
top_shift_gates_open

# ----------------------------------------------------------------------------
# Hold in shift
# ----------------------------------------------------------------------------

report_stage_slack eco-shift-before $corners
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set repair_start [clock milliseconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
kit_stage_time eco_repair_shift_hold $repair_start
report_stage_slack eco-shift-repaired $corners

set added 0
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
kit_connect_supplies
puts "eco: $added cells added in shift"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every signal net loses its wires; the supplies keep theirs. The global
# route then takes the settings of the global-route stage.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed signal nets taken off"

set route_start [clock milliseconds]
global_route -allow_congestion -verbose -resistance_aware \
  -congestion_iterations $::env(ROUTE_ROUNDS) \
  -congestion_report_file $build/reports/congestion_eco.rpt
kit_stage_time eco_global_route $route_start

set violations [check_antennas -report_file $build/reports/antenna_eco_groute.rpt]
puts "antenna: $violations nets over the ratio after the ECO global route"
if {$violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  kit_connect_supplies
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_start [clock milliseconds]
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $build/reports/5_6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
kit_stage_time eco_detailed_route $route_start

set violations [check_antennas -report_file $build/reports/5_6_eco_antennas.rpt]
puts "antenna: $violations nets over the ratio after the ECO route"

report_stage_area eco
kit_write_checkpoint $target_db
kit_stage_time eco $start
