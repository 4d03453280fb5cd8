# ============================================================================
# groute.tcl  Top global route and antenna check
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]
file mkdir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
# The input is the func stage's database, or the repaired placement of a
# first session (GROUTE_INPUT); GROUTE_OUTPUT names what this one writes.
set groute_input  [expr {[info exists ::env(GROUTE_INPUT)] ? $::env(GROUTE_INPUT) : "$build/5_3_func.odb"}]
set groute_output [expr {[info exists ::env(GROUTE_OUTPUT)] ? $::env(GROUTE_OUTPUT) : "$build/5_4_groute.odb"}]
read_db $groute_input
set ::clock_tree_built 1
read_sdc $sdc_func
top_tied_gates_open
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clocks stay on M4 and up, where the tree's estimate was made. A
# placement that still overflows after the capped rounds is written out
# all the same, so the map and the overflow can be read. The router
# weighs each layer's resistance (-resistance_aware), so that long nets
# climb to M6 and M7: in run top_grid_d95a6bc the worst cclk path at
# sign-off ran 0.84 ns through one 93 fF net of 15 kOhm, about 28 Ohm/um,
# which is M2 and M3. On the func database of run top_edge_919a288, cclk
# read -354.6 ps at global route with it and -576.0 ps without.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -allow_congestion -verbose -resistance_aware \
  -congestion_iterations $::env(ROUTE_ROUNDS) \
  -congestion_report_file $build/reports/congestion.rpt
kit_stage_time global_route $start

estimate_parasitics -global_routing
report_stage_slack global_route SS
report_unit_paths cclk 12 $build/reports/cclk_units_groute.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this finds nothing
# there. It runs so that a changed LEF would be noticed.
set violations [check_antennas -report_file $build/reports/antenna_groute.rpt]
puts "antenna: $violations nets over the ratio after global route"
if {$violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  kit_connect_supplies
}

# ----------------------------------------------------------------------------
# Setup repair on the global route's wires
# ----------------------------------------------------------------------------

# Setup is repaired at placement on estimated wires, and after the tree
# only hold is repaired by default (TOP_SETUP_PASSES), so the step from
# the placement estimate to routed wires went unrepaired until the ECO on
# the routed database: cclk read -123.2 ps after the func stage and
# -529.5 ps at global route in run top_shift_gated_trial. With
# GROUTE_SETUP_PASSES above 0 the global route's parasitics are repaired
# here, capped in passes and in the share of failing endpoints
# (GROUTE_SETUP_TNS_PCT), and the placement is routed again. Head ports
# are left out as in the func stage (see repair.tcl).
set groute_passes [expr {[info exists ::env(GROUTE_SETUP_PASSES)] ? $::env(GROUTE_SETUP_PASSES) : 0}]
if {$groute_passes > 0} {
  set repair_start [clock milliseconds]
  kit_dont_use
  for {set head 0} {$head < 8} {incr head} {
    set ports [get_ports h${head}_*]
    foreach chain [list [expr {4 * $head}] [expr {4 * $head + 1}]] {
      lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    unset_input_delay  -clock hclk$head [get_ports -filter "direction == input"  $ports]
    unset_output_delay -clock hclk$head [get_ports -filter "direction == output" $ports]
  }
  # The resizer re-routes every net that it changes when its parasitics
  # come from the global route, one net at a time (updateDirtyRoutes):
  # repair_design had made no visible progress after 30 minutes on the
  # func database of run top_trees_a803705. The global route's parasitics
  # are therefore written out and read back as annotations, with the
  # placement estimate for the nets that the repair changes.
  estimate_parasitics -global_routing -spef_file $build/5_4_groute.spef
  estimate_parasitics -placement
  read_spef $build/5_4_groute.spef
  report_stage_slack global_route_ports_out SS
  flush stdout
  repair_design
  kit_stage_time groute_repair_design $repair_start
  flush stdout
  repair_timing -setup -setup_margin 0 -max_passes $groute_passes -repair_tns $::env(GROUTE_SETUP_TNS_PCT) \
    -skip_buffer_removal -skip_last_gasp -verbose
  kit_stage_time groute_repair_setup $repair_start
  flush stdout
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
  kit_connect_supplies
  # The repaired placement is routed again in a session of its own. A
  # second global_route in this session left the nets of moved cells with
  # routes that miss their pins (EST-0026), and a 29.6 fF net read 986 ps
  # (cclk -867.9 ps on run top_tied_358bc74); the incremental form
  # (-start_incremental before the repair) stopped with GRT-0232
  # (congestion) on the func database of run top_trees_a803705.
  report_stage_area global_route_repair
  kit_report_cells
  kit_write_checkpoint $groute_output
} else {
  kit_write_checkpoint $groute_output
}
kit_stage_time groute $start
