# ============================================================================
# flat_clocks.tcl  Clock insertion and skew per domain, flat
# ============================================================================

set check_name "FLAT CLOCKS"
source scripts/flat_load.tcl

# A case from tests/cases/ spoils the design or the constraints here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Insertion is the nominal clock arrival at each sink, so the OCV derates
# of the constraints are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins and SRAM clock pins, each at its active edge. Clock
# gates are part of the tree, not sinks.
proc sink_arrivals {clock} {
  set arrivals {}
  set missing 0
  # A falling-edge sink's arrival counts from the clock's rising edge at
  # the source, so the falling edge's own time in the waveform (half a
  # period) is taken off: insertion is the latency alone.
  set waveform [lmap edge [[get_clocks $clock] waveform] {sta::time_sta_ui $edge}]
  if {[llength $waveform] != 2} {
    fail clocks "$clock has a waveform of [llength $waveform] edges"
    finish
  }
  set edge_time [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set edge [expr {[regexp {^(SDFL|DFFL|DLL)} $cell] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr missing
      continue
    }
    set arrival [expr {$arrival - [dict get $edge_time $edge]}]
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {$missing} {
    puts "clock $clock: $missing register clock pins without an arrival at their active edge, left out"
  }
  return $arrivals
}

proc select {arrivals pattern {exclude ""}} {
  set chosen {}
  foreach item $arrivals {
    set name [lindex $item 0]
    if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
      lappend chosen $item
    }
  }
  return $chosen
}

# A group meets its target when every sink lies in the window centred on
# the target. Without a target only the spread is judged.
proc judge_group {label arrivals window target} {
  global failures
  if {![llength $arrivals]} {
    fail $label "no sinks found"
    return
  }
  set values [lsort -real [lmap item $arrivals {lindex $item 1}]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  if {$target eq ""} {
    set limit [format "skew %.0f" $window]
    set verdict [expr {$skew <= $window}]
  } else {
    set limit [format "%.0f to %.0f" [expr {$target - $window / 2.0}] [expr {$target + $window / 2.0}]]
    set verdict [expr {$low >= $target - $window / 2.0 && $high <= $target + $window / 2.0}]
  }
  puts [format "clock %-16s %6d sinks  insertion %6.1f to %6.1f (mean %6.1f)  skew %6.1f  limit %-12s %s" \
    $label [llength $values] $low $high $mean $skew $limit [expr {$verdict ? "PASS" : "FAIL"}]]
  if {!$verdict} {
    incr failures
  }
}

progress "timing updated"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set domain_window    80.0
set hierarchy_window 100.0

if {$mode eq "func"} {

  # cclk: top flops and SRAMs, each partition, all partitions together
  set core [sink_arrivals cclk]
  judge_group "cclk top" [select $core * u_port*] $domain_window 350.0
  set partitions {}
  for {set head 0} {$head < 8} {incr head} {
    set sinks [select $core u_port$head/*]
    judge_group "cclk u_port$head" $sinks $domain_window 595.0
    lappend partitions {*}$sinks
  }
  judge_group "cclk partitions" $partitions $hierarchy_window 595.0

  # Head clocks: each partition, then all eight against each other
  set heads {}
  for {set head 0} {$head < 8} {incr head} {
    set sinks [select [sink_arrivals hclk$head] u_port$head/*]
    judge_group "hclk$head u_port$head" $sinks $domain_window 595.0
    lappend heads {*}$sinks
  }
  judge_group "hclk all heads" $heads $hierarchy_window 595.0

  # Clocks without an insertion target
  foreach clock {mclk pclk} {
    judge_group "$clock top" [sink_arrivals $clock] $domain_window ""
  }

} else {

  # Shift: every sink of one level in one window, and the partitions
  # against each other
  set shift [sink_arrivals tclk]
  judge_group "tclk top" [select $shift * u_port*] $domain_window ""
  set partitions {}
  for {set head 0} {$head < 8} {incr head} {
    set sinks [select $shift u_port$head/*]
    judge_group "tclk u_port$head" $sinks $domain_window ""
    lappend partitions {*}$sinks
  }
  judge_group "tclk partitions" $partitions $hierarchy_window ""
}

finish
