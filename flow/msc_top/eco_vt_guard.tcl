# ============================================================================
# eco_vt_guard.tcl  Hold slack of each swappable cell, one mode and corner
# ============================================================================

# The threshold-voltage ECO (eco_vt.tcl) speeds cells up on failing setup
# paths. A faster cell also shortens every hold path through it, so each
# candidate's worst hold slack is read first, in a session of its own for
# each mode and corner (several corners in one session mix clock latencies
# at generated clocks). A candidate is a standard cell in LVT or RVT with an
# SLVT twin, outside the clock trees, and not a hold buffer or delay cell.
# Its slack is the worst slack_min over its output pins; a cell on no hold
# path is written as "none".

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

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
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock-tree cells carry no data slack and never lie on a data path's
# points, which is all that eco_vt.tcl swaps; cells that drive a net of
# signal type CLOCK are left out here as well.
proc guard_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set handle [open $out.tmp w]
set count 0
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> stem flavour]} {
    continue
  }
  if {[string match HB* $name] || [string match hold* [$inst getName]] || [string match TAPCELL* $name]} {
    continue
  }
  if {[$db findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} {
    continue
  }
  set inst_name [$inst getName]
  set worst ""
  if {[guard_drives_clock $inst]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  incr count
  if {$worst eq "" || abs($worst) > 1e20} {
    puts $handle "$inst_name none"
  } else {
    puts $handle [format "%s %.2f" $inst_name $worst]
    incr timed
  }
}
close $handle
file rename -force $out.tmp $out
puts [format "vt_guard %s %s: %d candidate cells, %d on hold paths -> %s" $mode $corner $count $timed $out]
kit_stage_time vt_guard_${mode}_$corner $start
