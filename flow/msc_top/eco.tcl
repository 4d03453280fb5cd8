# ============================================================================
# eco.tcl  Top repair on extracted parasitics of the routed database (func)
# ============================================================================

# The repairs before routing work on placement parasitics. On the routed
# database of run top_edge_919a288, sign-off read 8,025 slew pins at SS
# (the median pin over the limit at 0.38 ns against 0.32 ns), setup func SS
# -475.8 ps, and left 76 router violations. This stage repairs slew,
# capacitance, setup and hold in func on the extracted wires and places
# the new and resized cells; eco_route.tcl repairs shift hold on the same
# wires and routes the whole top again.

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
top_tied_gates_open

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

# Only new and resized cells move; their wires and every other net's are
# laid again by eco_route.tcl.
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
kit_connect_supplies
puts [format "eco: %d cells added or resized in func" [llength $added]]

report_stage_area eco_func
kit_write_checkpoint $target_db
kit_stage_time eco_func $start
