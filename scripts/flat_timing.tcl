# ============================================================================
# flat_timing.tcl  Flat setup and hold across top and partitions
# ============================================================================

set check_name "FLAT TIMING"
source scripts/flat_load.tcl

# A case from tests/cases/ spoils the design or the constraints here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Every net with a load must carry parasitics, or the slack below is that
# of a wireless netlist.
set unannotated {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+([0-9]+)\s+unannotated drivers} $annotation -> listed]} {
  fail annotation "report_parasitic_annotation gave no count"
}

# A driver whose net has no load (a tree's dummy load, an unread input
# port) has no wire in the SPEF and is left out.
set names {}
set section 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found } $line]} {
    set section [regexp {unannotated drivers} $line]
    if {[regexp {partially} $line]} {
      set section 0
    }
  } elseif {$section && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $listed} {
  fail annotation "[llength $names] names read for $listed unannotated drivers"
}
set unloaded 0
foreach name $names {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail annotation "unannotated driver $name not found"
    continue
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "parasitics: [llength $unannotated] unannotated drivers with loads, $unloaded without"
if {[llength $unannotated]} {
  fail annotation "[llength $unannotated] drivers with loads and without parasitics"
  puts [join [lrange $unannotated 0 20] "\n"]
}

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

proc worst_path_slack {clock delay} {
  set worst ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

progress "annotation checked"

puts [format "%-8s %12s %12s" clock "setup ps" "hold ps"]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fail clocks "no clock in $sdc"
}
foreach clock $clocks {
  set setup [worst_path_slack $clock max]
  set hold  [worst_path_slack $clock min]
  set row [format "%-8s" $clock]
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack eq ""} {
      append row [format " %12s" "-"]
    } else {
      append row [format " %12.1f" $slack]
      if {$slack < 0} {
        fail $kind [format "%s %.1f ps in %s at %s" $clock $slack $mode $corner]
      }
    }
  }
  puts $row
}
progress "slack per clock"

# Any path that no capture clock owns (an output with only a max delay)
set setup_all [worst_slack -max]
set hold_all  [worst_slack -min]
puts [format "all paths: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" \
  $setup_all $hold_all [total_negative_slack -max]]
if {$setup_all < 0} {
  fail setup [format "worst path %.1f ps" $setup_all]
}
if {$hold_all < 0} {
  fail hold [format "worst path %.1f ps" $hold_all]
}

if {$setup_all < 0} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {fanout cap slew}
}
if {$hold_all < 0} {
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay min
}

finish
