# ============================================================================
# eco.tcl  Top repair on extracted parasitics of the routed database (func)
# ============================================================================

# The repairs before routing work on placement parasitics. On the routed
# database of run top_edge_919a288, sign-off read 8,025 slew pins at SS
# (the median pin over the limit at 0.38 ns against 0.32 ns), setup func SS
# -475.8 ps, and left 76 router violations. This stage repairs slew,
# capacitance, setup and hold on the extracted wires, gives the wires of
# the router's violations back to it, and routes what changed.

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set spef      $::env(SPEF)
set drc_in    $::env(DRC_IN)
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
kit_dont_use
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
# M8 and M9 carry only supplies but have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Head ports are left to flat timing, as in the func repair stage, since
# their registers lie inside the partitions where no top buffer helps.
for {set head 0} {$head < 8} {incr head} {
  set ports [get_ports h${head}_*]
  foreach chain [list [expr {4 * $head}] [expr {4 * $head + 1}]] {
    lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
  }
  unset_input_delay  -clock hclk$head [get_ports -filter "direction == input"  $ports]
  unset_output_delay -clock hclk$head [get_ports -filter "direction == output" $ports]
}
report_stage_slack eco-before $corners

set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# test_mode and scan_en are constant in func, and repair_design leaves a
# constant net alone: test_mode reached its 27 loads across the die from
# the port alone (5.81 ns of slew at SS in run top_edge_919a288), and the
# test halves of the clock multiplexers drove 330 um unbuffered. With the
# case lifted both are buffered like any other net.
set repair_start [clock milliseconds]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
kit_stage_time eco_repair_design $repair_start

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup repair is capped in passes and in the share of failing endpoints
# (ECO_SETUP_PASSES, ECO_SETUP_TNS_PCT), since after the tree it had not
# ended within an hour uncapped. Buffers are not removed, so that the
# shift stage's hold buffers stay.
set repair_start [clock milliseconds]
if {$::env(ECO_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin 0 -max_passes $::env(ECO_SETUP_PASSES) \
    -repair_tns $::env(ECO_SETUP_TNS_PCT) -skip_buffer_removal -skip_last_gasp -verbose
}
kit_stage_time eco_repair_setup $repair_start

set repair_start [clock milliseconds]
kit_dont_use 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
kit_stage_time eco_repair_hold $repair_start
report_stage_slack eco-repaired $corners

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Only new and resized cells move. Every net that reaches one loses its
# wires and is routed again.
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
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

set touched {}
proc eco_reroute {net} {
  global touched
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    return
  }
  dict set touched [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    eco_reroute [$iterm getNet]
  }
}
set changed [dict size $touched]

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# Each signal net named in the detailed router's last report loses its
# wires, so that the router lays it again around what it touched. A name
# that the database does not hold stops the stage.
set handle [open $drc_in r]
set report [read $handle]
close $handle
set named 0
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
  if {$name in {VDD VSS}} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "router violation on net $name, which the database does not hold"
  }
  eco_reroute $net
  incr named
}
puts [format "eco: %d cells added or resized, %d nets on them and %d more from %d router violation names routed again" \
  [llength $added] $changed [expr {[dict size $touched] - $changed}] $named]
kit_connect_supplies

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The incremental route takes the global-route stage's settings: its
# rounds capped, layer resistance weighed, and the overflow that stage
# left allowed. Left at the default of 50 rounds without -allow_congestion
# on the ECO of run top_edge_919a288, it spent 40 minutes on one thread in
# its maze router, and would have stopped on the 400 overflows that the
# stage had left.
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_iterations $::env(ROUTE_ROUNDS) \
  -congestion_report_file $build/reports/congestion_eco.rpt
kit_stage_time eco_global_route $start

detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $build/reports/5_6_eco_drc.rpt \
  -verbose 1
kit_stage_time eco_detailed_route $start

set violations [check_antennas -report_file $build/reports/5_6_eco_antennas.rpt]
puts "antenna: $violations nets over the ratio after the ECO route"

report_stage_area eco
kit_write_checkpoint $target_db
kit_stage_time eco $start
