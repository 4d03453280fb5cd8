# ============================================================================
# report.tcl  Stage figures of the top: slack, hold buffers, area
# ============================================================================

# A session with one corner reads it plainly, without a corner name.
proc report_corner_args {corners corner} {
  return [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
}

# Worst setup slack of each clock at the slow corner, its total over the
# clock's register endpoints (each pin's worst slack), and worst hold slack
# at every loaded corner. Pin slack is read instead of enumerating paths,
# which takes minutes at this size.
proc report_stage_slack {label corners} {
  set slow [lindex $corners 0]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set tns 0.0
    set failing 0
    foreach pin [all_registers -clock $name -data_pins] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set worst [find_timing_paths -path_group $name -path_delay max {*}[report_corner_args $corners $slow] \
      -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set holds {}
    foreach corner $corners {
      set worst [find_timing_paths -path_group $name -path_delay min {*}[report_corner_args $corners $corner] \
        -group_path_count 1]
      lappend holds $corner [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    }
    puts [format "slack %-12s %-6s setup wns %9s ps  tns %12.1f ps  failing pins %6d  hold %s" \
      $label $name $wns $tns $failing $holds]
  }
}

# Hold buffers are the cells that repair_timing -hold names hold*, and
# their share is taken of the standard-cell area.
proc report_stage_area {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold_area 0.0
  set cells 0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr holds
    }
  }
  puts [format "area %-10s cells %d  %.1f um2  hold buffers %d  %.1f um2 (%.2f%%)" \
    $label $cells $area $holds $hold_area [expr {$area > 0 ? 100.0 * $hold_area / $area : 0}]]
}

# The worst path of each pair of start and end units on a clock, worst
# first. A unit is the first two levels of the hierarchy. Depth counts the
# cells between the registers, and logic depth leaves out buffers and
# inverters.
proc report_unit_paths_unit {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return port
  }
  set name [get_full_name $cell]
  if {[string first / $name] < 0} {
    return $name
  }
  return [join [lrange [split [regsub {/[^/]+$} $name {}] /] 0 1] /]
}

proc report_unit_paths {clock rows file} {
  set paths [find_timing_paths -path_group $clock -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set worst [dict create]
  set counts [dict create]
  foreach path $paths {
    set key "[report_unit_paths_unit [get_property $path startpoint]] [report_unit_paths_unit [get_property $path endpoint]]"
    if {![dict exists $worst $key]} {
      dict set worst $key $path
    }
    dict incr counts $key
  }
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle [format "%-34s %-34s %6s %6s %10s %8s" start end depth logic slack_ps paths]
  set rank 0
  dict for {key path} $worst {
    set names {}
    set masters {}
    foreach point [get_property $path points] {
      # A port on the path has no cell (and get_cells may stop on it).
      if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell]} {
        set cell {}
      }
      if {[llength $cell] && [get_full_name $cell] ni $names} {
        lappend names [get_full_name $cell]
        lappend masters [get_property $cell ref_name]
      }
    }
    set inner [lrange $masters 1 end-1]
    set logic 0
    foreach master $inner {
      if {![regexp {^(BUF|INV|HB)} $master]} {
        incr logic
      }
    }
    set line [format "%-34s %-34s %6d %6d %10.1f %8d" {*}$key [llength $inner] $logic \
      [get_property $path slack] [dict get $counts $key]]
    puts $handle $line
    if {[incr rank] <= $rows} {
      puts "$clock group: $line"
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Shift mode in flow sessions
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# with the shift constraints as written (scan_en held at 1 on its port)
# every register behind a clock gate is untimed in a flow session, while
# sign-off times them: on run top_eco_fix_a7e5137 it read shift hold
# -12.9 ps at SS from u_membuf/u_fill_track/fill_addr_n[8][15] (behind a
# gate copy) to u_membuf/u_axi_master/araddr_n[15], a path that a flow
# session on sign-off's own SPEF did not find at all. As in the
# partition's shift constraints, the case goes on the scan flops' SE pins
# instead, and the gates' SE pins are timed from the scan_en port. Call
# after read_sdc of the shift constraints.
proc top_shift_gates_open {} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                 -filter "lib_pin_name == SE"]
  if {![llength $enables]} {
    error "no scan flop SE pin found for the shift case"
  }
  set_case_analysis 1 $enables
  puts "shift: case 1 on [llength $enables] scan flop SE pins, scan_en port free"
}

# ----------------------------------------------------------------------------
# Clock gates with a tied-high enable
# ----------------------------------------------------------------------------

# OpenSTA passes no edge through an ICG whose ENA is held at 1, whether by
# a case or by a tie cell. Synthesis left 32 gates in the miss table whose
# enable it found always true (snoop_out is written every cycle) with ENA
# on a tie-high cell, so their 256 registers (entry_snoop_pending and
# snoop_out) were untimed in every flow session, in both modes, while
# sign-off times them: it read -367.1 ps of setup into
# entry_snoop_pending and -10.2 ps of shift hold at snoop_out[9][2]/SI on
# run top_vt_0938571, paths that a flow session on sign-off's own SPEF did
# not report. A don't-care on each such ENA pin lets the timer through,
# as the gate lets the clock through in the circuit. Call after read_sdc.
proc top_tied_gates_open {} {
  set opened 0
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set net [get_nets -quiet -of_objects $enable]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set_logic_dc $enable
        incr opened
        break
      }
    }
  }
  puts "clock gates: $opened with a tied-high enable timed through"
  return $opened
}

# The database instance of a pin named by the timer, or NULL for a port.
# Database names keep the netlist's escaped brackets (fill_addr_n\[6\]...),
# which the timer may print with or without the escapes.
proc top_pin_inst {pin_name} {
  set divider [string last / $pin_name]
  if {$divider < 0} {
    return NULL
  }
  set block [ord::get_db_block]
  set raw [string range $pin_name 0 [expr {$divider - 1}]]
  set plain [string map {\\ {}} $raw]
  foreach name [list $raw $plain [regsub -all {([][])} $plain {\\\1}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}
