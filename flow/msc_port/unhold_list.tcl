# ============================================================================
# unhold_list.tcl  Hold buffers on failing functional setup paths
# ============================================================================

# The shift repair buffers hold paths without seeing functional setup, and
# its buffers on a core input can then cost a path into a clock gate its
# setup (run port_memwords_c30bbad: c_rsp_drs through two hold buffers into
# u_rsp_fifo/u_drs/_8961_/ENA, -17.3 ps at SS in sign-off, -1.5 ps left by
# the functional ECO, whose repair keeps every buffer). This session lists
# the hold buffers on paths below the margin with their functional hold
# slack; unhold.tcl judges them in shift and takes off those that hold in
# both modes can spare.

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set source_db $::env(STAGE_IN)
set out       $::env(UNHOLD_LIST)
set start     [clock milliseconds]

set unhold_setup_margin_ps 10

kit_read_lefs
kit_read_libs $repair_corners
read_db $source_db
kit_set_rc
set_thread_count $threads
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Failing paths and their hold buffers
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -slack_max $unhold_setup_margin_ps \
  -group_path_count 1000 -endpoint_path_count 4 -sort_by_slack]
set block [ord::get_db_block]
set found [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {![regexp {^(hold[0-9]+)/Y$} $pin_name -> name]} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
}

set handle [open $out.tmp w]
dict for {name slack} $found {
  set hold [get_property [get_pins $name/Y] slack_min]
  puts $handle [format "%s %.2f %.2f" $name $slack $hold]
}
close $handle
file rename -force $out.tmp $out
puts [format "unhold list: %d paths below %d ps, %d hold buffers on them" \
  [llength $paths] $unhold_setup_margin_ps [dict size $found]]
kit_stage_time unhold_list $start
