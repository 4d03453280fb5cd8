# ============================================================================
# unhold_list.tcl  Hold buffers on failing functional setup paths
# ============================================================================

# The shift repair buffers hold paths without seeing functional setup, and
# its buffers on a core input can then cost a path into a clock gate its
# setup (run port_memwords_c30bbad: c_rsp_drs through two hold buffers into
# u_rsp_fifo/u_drs/_8961_/ENA, -17.3 ps at SS in sign-off, -1.5 ps left by
# the functional ECO, whose repair keeps every buffer). This session lists
# the hold and port buffers on paths below the margin with their functional
# hold slack; unhold.tcl judges them in shift, takes off the hold buffers
# and moves the port buffers to their pins where hold in both modes can
# spare it.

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
# Failing paths, their hold buffers and their port buffers
# ----------------------------------------------------------------------------

# A port buffer counts when the path enters at a port: placement puts it
# beside its loads, so the port's own wire can cross the block (c_rsp_valid
# from the east edge to a buffer 100 um away, 77 ps at SS, into the same
# clock gate).
set paths [find_timing_paths -path_delay max -slack_max $unhold_setup_margin_ps \
  -group_path_count 1000 -endpoint_path_count 4 -sort_by_slack]
set block [ord::get_db_block]
set found [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> name]} {
      set kind hold
    } elseif {[regexp {^(input[0-9]+)/Y$} $pin_name -> name]} {
      set kind port
    } else {
      continue
    }
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$kind eq "port" && ![llength [[[$inst findITerm A] getNet] getBTerms]]} {
      continue
    }
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
      dict set found $name [list $kind $slack]
    }
  }
}

set handle [open $out.tmp w]
dict for {name entry} $found {
  lassign $entry kind slack
  set hold [get_property [get_pins $name/Y] slack_min]
  puts $handle [format "%s %s %.2f %.2f" $kind $name $slack $hold]
}
close $handle
file rename -force $out.tmp $out
puts [format "unhold list: %d paths below %d ps, %d hold or port buffers on them" \
  [llength $paths] $unhold_setup_margin_ps [dict size $found]]
kit_stage_time unhold_list $start
