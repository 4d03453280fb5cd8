# ============================================================================
# eco_vt_hold.tcl  Hold by threshold voltage on the routed top, one mode at FF
# ============================================================================

# Hold misses on the routed top are mended here without new cells or wires:
# a cell on a failing hold path is swapped to RVT, which has the same
# layout as LVT and SLVT, so the path's delay grows and nothing moves.
# Sign-off of run top_eco_fix_a7e5137 read shift hold -12.9 ps at SS,
# -23.0 ps at TT and -26.8 ps at FF (38 endpoints), and func hold -9.6 ps
# at FF, on short paths between registers.
#
# The session times one mode at FF, where hold is worst, with the shift
# case on the scan flops' SE pins (top_shift_gates_open). In each pass,
# every endpoint whose hold slack is below ECO_VT_HOLD_TARGET ps gets one
# cell of its worst path swapped: the LVT or SLVT cell with the most setup
# slack, and only one whose setup slack at SS in every setup guard file
# (eco_vt_guard.tcl, func and shift) is above ECO_VT_SETUP_MARGIN ps, so
# that a few swaps on one setup path stay within it. Cells that the setup
# ECO swapped are left alone. Head ports are left to flat timing, as in the
# other func stages.
#
# On the speed-up ECO's database of run top_eco_fix_a7e5137 (4 threads),
# shift hold at FF went from -26.8 to -19.6 ps in eight passes (159 cells
# to RVT, 73 to 22 endpoints under 5 ps), and func hold at FF from -9.6 to
# +0.7 ps with it (the func pass then found no candidate: the cells left
# are RVT already). At FF a small cell gains only a few ps from RVT, so the
# short paths that are left need delay cells, which this stage does not add.

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set spef      $::env(SPEF)
set mode      $::env(MODE)
set guards    $::env(SETUP_GUARDS)
set margin    $::env(ECO_VT_SETUP_MARGIN)
set target    $::env(ECO_VT_HOLD_TARGET)
set passes    $::env(ECO_VT_HOLD_PASSES)
set swapped   $::env(SWAPS_IN)
set swaps_out $::env(SWAPS_OUT)
set start     [clock milliseconds]

kit_read_libs FF [dict create FF [concat $macro_libs [format $port_lib FF]]]
read_db $source_db
kit_set_rc
set_thread_count $threads
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $sdc_func
  top_tied_gates_open
  for {set head 0} {$head < 8} {incr head} {
    set ports [get_ports h${head}_*]
    foreach chain [list [expr {4 * $head}] [expr {4 * $head + 1}]] {
      lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    unset_input_delay  -clock hclk$head [get_ports -filter "direction == input"  $ports]
    unset_output_delay -clock hclk$head [get_ports -filter "direction == output" $ports]
  }
} else {
  read_sdc $sdc_shift
  top_tied_gates_open
  top_shift_gates_open
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Setup slack of each cell: the worst over the guard files.
set setup_slack [dict create]
foreach file $guards {
  set handle [open $file r]
  set lines 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (L|R|SL) (none|-?[0-9.]+) (none|-?[0-9.]+)$} $line -> name flavour hold setup]} {
      error "guard file $file: unparsed line '$line'"
    }
    incr lines
    if {$setup eq "none"} {
      set setup 1e9
    }
    if {![dict exists $setup_slack $name] || $setup < [dict get $setup_slack $name]} {
      dict set setup_slack $name $setup
    }
  }
  close $handle
  if {!$lines} {
    error "guard file $file lists no cell"
  }
}

# Cells that an earlier swap list names keep their flavour.
set frozen [dict create]
foreach file $swapped {
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name old]} {
      error "swap list $file: unparsed line '$line'"
    }
    dict set frozen $name 1
  }
  close $handle
}

proc hold_candidate {name} {
  global block db setup_slack frozen margin
  if {[dict exists $frozen $name] || ![dict exists $setup_slack $name]} {
    return ""
  }
  if {[dict get $setup_slack $name] <= $margin} {
    return ""
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return ""
  }
  set slower [$db findMaster ${stem}_ASAP7_75t_R]
  if {$slower eq "NULL"} {
    return ""
  }
  return [list $inst $slower]
}

report_stage_slack eco-vt-hold-$mode-before FF

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swaps {}
for {set pass 0} {$pass < $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  if {![llength $ends]} {
    puts "eco_vt_hold: pass $pass finds no hold slack below $target ps in $mode"
    break
  }
  set worst [get_property [lindex $ends 0] slack]
  set done 0
  set stuck 0
  foreach end $ends {
    set best ""
    set best_slack -1e30
    foreach point [get_property $end points] {
      set inst [top_pin_inst [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      set item [hold_candidate $name]
      if {$item ne "" && [dict get $setup_slack $name] > $best_slack} {
        set best $item
        set best_slack [dict get $setup_slack $name]
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign $best inst slower
    set name [$inst getName]
    lappend swaps [list $name [[$inst getMaster] getName]]
    $inst swapMaster $slower
    dict set frozen $name 1
    incr done
  }
  puts [format "eco_vt_hold: %s pass %d, %d endpoints below %s ps (worst %.1f ps), %d cells to RVT, %d paths without a candidate" \
    $mode $pass [llength $ends] $target $worst $done $stuck]
  if {!$done} {
    break
  }
}

set handle [open $swaps_out w]
foreach item $swaps {
  puts $handle [join $item " "]
}
close $handle
puts "eco_vt_hold: $mode [llength $swaps] cells to RVT, listed in $swaps_out"
kit_report_cells
report_stage_slack eco-vt-hold-$mode-after FF
kit_write_checkpoint $target_db
kit_stage_time eco_vt_hold_$mode $start
