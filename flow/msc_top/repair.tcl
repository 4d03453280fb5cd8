# ============================================================================
# repair.tcl  Top timing repair after the tree, one mode a run
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]
set mode   $::env(MODE)
set input  $::env(STAGE_IN)
set output $::env(STAGE_OUT)

# Both corners in one session. The SRAM views are typical only and serve
# both, the partition has a view for each.
set corners {SS FF}
set extra [dict create]
foreach corner $corners {
  dict set extra $corner [concat $macro_libs [format $port_lib $corner]]
}
kit_read_libs $corners $extra
read_db $input
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
top_tied_gates_open
kit_set_rc
kit_dont_use 1
set_thread_count $threads

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en is constant in each mode, so its 28,000 loads are buffered with
# the case lifted, because the other mode's timing reaches them through it.
# test_mode likewise: left constant, its 27 loads across the die hung on
# the port alone (5.81 ns of slew at SS in run top_edge_919a288). Shift
# runs first, so it does the electrical repair, and func repeats it for
# what shift's hold buffers changed.
set repair_start [clock milliseconds]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
# With scan_en held at 1 the registers behind clock gates are untimed in
# shift (see top_shift_gates_open). Timing them here (TOP_SHIFT_GATED=1)
# was tried on the tree of the flow's defaults (run top_shift_gated_trial):
# the shift stage then placed 3,071 hold buffers against 1,751, and since
# its repair sees only the 10 ns shift period, some went onto func paths:
# cclk after the func stage read -226.2 ps against -123.2 ps (TNS -144.8
# against -38.4 ns), and -529.5 ps at global route (TNS -514.6 ns against
# -408.0 ns). So the stage leaves them to the ECO's shift hold and the
# threshold-voltage hold swaps, which time them, unless asked.
if {$mode eq "shift" && [info exists ::env(TOP_SHIFT_GATED)] && $::env(TOP_SHIFT_GATED)} {
  top_shift_gates_open
} else {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}
kit_stage_time repair_design $repair_start

# ----------------------------------------------------------------------------
# Head ports
# ----------------------------------------------------------------------------

# A head port's registers are inside its partition, where the top's port
# reference cannot see them, so in func its paths carry the partition's
# whole hclk latency (about 600 ps) as a miss. No top buffer can mend
# that, and hold repair would spend its whole budget there, so these
# ports' delays are taken off for this stage, so that neither repair
# sees their paths; flat timing judges them. The stage's slack report
# therefore has no head-port paths.
if {$mode eq "func"} {
  for {set head 0} {$head < 8} {incr head} {
    set ports [get_ports h${head}_*]
    foreach chain [list [expr {4 * $head}] [expr {4 * $head + 1}]] {
      lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    unset_input_delay  -clock hclk$head [get_ports -filter "direction == input"  $ports]
    unset_output_delay -clock hclk$head [get_ports -filter "direction == output" $ports]
  }
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup was repaired at placement, and after the tree it is repaired again
# in func, capped in passes and in the share of failing endpoints
# (SETUP_PASSES, SETUP_TNS_PCT). Func runs after shift, as in the
# partition, so that it sees the shift hold buffers: run top_tclk_muxes
# repaired func first, and a shift hold buffer (HB4xp67, 193 ps) then stood
# on a miss table clock-gate enable path that missed by 341 ps after the
# tree. Buffer removal is left out, since it would take shift's hold
# buffers, which func does not see as needed. On the shift database of
# run top_place_launch at 8 threads, 10 passes took func from -253.8 to
# -117.0 ps in the first 90 iterations (about 5 minutes), and then ran at
# about two iterations a minute (-103.3 ps at iteration 118, 18 minutes
# in); -max_iterations did not end it. With one pass an endpoint and no
# last-gasp round it took -253.8 to -131.7 ps (578 endpoints) in 1,183 s,
# but the hold repair after it had not ended after 45 minutes. The flow
# therefore runs it only when SETUP_PASSES is above 0 (TOP_SETUP_PASSES,
# 0 by default, as in run top_route_32ef391); -verbose prints every
# iteration, since without it the table shows only a few rows.
if {$mode eq "func" && $::env(SETUP_PASSES) > 0} {
  set repair_start [clock milliseconds]
  repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_PASSES) -repair_tns $::env(SETUP_TNS_PCT) \
    -skip_buffer_removal -skip_last_gasp -verbose
  kit_stage_time repair_setup $repair_start
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A margin of 10 ps covers the step from placement parasitics to
# extraction. The buffers stay within the top's hold-buffer share. In
# func, hold comes after the setup repair: on the shift database of run
# top_place_launch, the setup repair found 1,869 failing endpoints after
# a func hold repair (19 buffers, 9 cells resized) and 931 without it.
set repair_start [clock milliseconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
kit_stage_time repair_hold $repair_start

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {2000 400}
check_placement -verbose
kit_connect_supplies

estimate_parasitics -placement
report_stage_slack $mode $corners
report_stage_area $mode
kit_report_cells

kit_write_checkpoint $output
kit_stage_time repair_$mode $start
