# ============================================================================
# eco_vt_guard.tcl  Hold and setup slack of each standard cell, one mode and corner
# ============================================================================

# The threshold-voltage ECO swaps cells between flavours on the routed top:
# eco_vt.tcl speeds cells up on failing setup paths, which shortens every
# hold path through them, and eco_vt_hold.tcl slows cells down on failing
# hold paths, which lengthens every setup path through them. Each cell's
# worst slack is read first, in a session of its own for each mode and
# corner (several corners in one session mix clock latencies at generated
# clocks). A cell's slack is the worst slack_min and slack_max over all its
# pins, so that a register's own checks count as well as the paths that it
# launches; a cell on no such path is written with "none". Cells that
# drive a clock net are left out: the ECO touches no clock tree.
#
# Line format: instance flavour hold_ps setup_ps

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set source_db $::env(STAGE_IN)
set spef      $::env(SPEF)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set out       $::env(GUARD_OUT)
set start     [clock milliseconds]

kit_read_libs $corner [dict create $corner [concat $macro_libs [format $port_lib $corner]]]
read_db $source_db
kit_set_rc
set_thread_count $threads
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $sdc_func
  top_tied_gates_open
} else {
  read_sdc $sdc_shift
  top_tied_gates_open
  top_shift_gates_open
}

set block [ord::get_db_block]

proc guard_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc guard_format {slack} {
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}

set handle [open $out.tmp w]
set count 0
set timed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> stem flavour] || [string match TAPCELL* $name]} {
    continue
  }
  if {[guard_drives_clock $inst]} {
    continue
  }
  set inst_name [$inst getName]
  set hold ""
  set setup ""
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
      set setup $slack
    }
  }
  incr count
  set hold [guard_format $hold]
  if {$hold ne "none"} {
    incr timed
  }
  puts $handle "$inst_name $flavour $hold [guard_format $setup]"
}
close $handle
if {!$count} {
  error "no standard cell found"
}
file rename -force $out.tmp $out
puts [format "vt_guard %s %s: %d cells, %d on hold paths -> %s" $mode $corner $count $timed $out]
kit_stage_time vt_guard_${mode}_$corner $start
