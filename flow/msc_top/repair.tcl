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
# Shift runs first, so it does the electrical repair, and func repeats it
# for what shift's hold buffers changed.
set repair_start [clock milliseconds]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
kit_stage_time repair_design $repair_start

# ----------------------------------------------------------------------------
# Head ports
# ----------------------------------------------------------------------------

# A head port's registers are inside its partition, where the top's port
# reference cannot see them, so in func its paths carry the partition's
# whole hclk latency (about 600 ps) as a miss. No top buffer can mend
# that, and hold repair would spend its whole budget there, so these
# paths are left out of this stage's repair only.
if {$mode eq "func"} {
  set head_scan {}
  for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain % 4 < 2} {
      lappend head_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set head_ports [concat [get_ports {h?_*}] [get_ports $head_scan]]
  set_false_path -from $head_ports
  set_false_path -to $head_ports
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A margin of 10 ps covers the step from placement parasitics to
# extraction. The buffers stay within the top's hold-buffer share. Hold
# comes before the setup repair: after it, func hold repair had not
# finished in 37 minutes (run top_remove_buffers), and alone it took
# 400 s (trial top_hold_only).
set repair_start [clock milliseconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
kit_stage_time repair_hold $repair_start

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
# buffers, which func does not see as needed.
if {$mode eq "func" && $::env(SETUP_PASSES) > 0} {
  set repair_start [clock milliseconds]
  repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_PASSES) -repair_tns $::env(SETUP_TNS_PCT) \
    -skip_buffer_removal
  kit_stage_time repair_setup $repair_start
}

if {$mode eq "func"} {
  unset_path_exceptions -from $head_ports
  unset_path_exceptions -to $head_ports
}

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
