# ============================================================================
# flat_load.tcl  Final netlists and parasitics of both levels, flat
# ============================================================================

# Sourced by the flat checks in sta. Each sets check_name before sourcing.

set failures 0

proc fail {what detail} {
  global failures
  puts "CHECK FAIL: $what: $detail"
  incr failures
}

proc finish {} {
  global failures mode corner check_name
  if {$failures} {
    puts "$check_name FAIL: $mode $corner, $failures failure(s)"
    exit 1
  }
  puts "$check_name PASS: $mode $corner"
  exit 0
}

set started [clock seconds]

proc progress {step} {
  global started
  puts [format "%-32s %5d s" $step [expr {[clock seconds] - $started}]]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail settings "$name is not set"
    finish
  }
  return $::env($name)
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set inputs [dict create]
foreach name {TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF} {
  set path [setting $name]
  if {![file readable $path]} {
    fail input "$name $path does not exist"
  }
  dict set inputs $name $path
}
set sdc sdc/msc_top_${mode}.sdc
if {![file readable $sdc]} {
  fail input "no constraints for mode $mode ($sdc)"
}
if {$failures} {
  finish
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, at both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libs build/kit/lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
  }
}
foreach sram {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
  lappend libs $platform/lib/NLDM/$sram.lib
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail input "missing Liberty $lib (make kit-libs)"
    finish
  }
}
foreach lib $libs {
  read_liberty $lib
}
progress "Liberty read"

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog [dict get $inputs PORT_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
if {[catch {link_design msc_top} message]} {
  fail link $message
  finish
}

set partitions [get_cells -filter "ref_name == msc_port" *]
if {[llength $partitions] != 8} {
  fail link "[llength $partitions] msc_port instances at the top, 8 expected"
  finish
}

progress "netlists linked"

read_spef [dict get $inputs TOP_SPEF]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] [dict get $inputs PORT_SPEF]
}
progress "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The final netlists hold built trees, so the top's constraints propagate
# every clock.
set ::clock_tree_built 1
read_sdc $sdc
progress "constraints read"

# OpenSTA passes no edge through an ICG whose ENA is held at 1 either, and
# synthesis tied 32 of the miss table's gates high (their enable is always
# true), which left their 256 registers untimed. A don't-care on each such
# ENA pin lets the timer through, as the gate lets the clock through.
set tied_gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set net [get_nets -quiet -of_objects $enable]
  if {![llength $net]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set_logic_dc $enable
      incr tied_gates
      break
    }
  }
}
progress "$tied_gates clock gates with a tied-high enable timed through"

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# the top's shift constraints hold scan_en at 1 on its port, so every
# register behind a clock gate, at the top and in the partitions, would be
# untimed in shift. As in the partition's own shift constraints, the case
# goes on the scan flops' SE pins instead, and the gates' SE pins are timed
# from the scan_en port. No scan flop found is a failure.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -hierarchical -filter "lib_pin_name == SE" *]
  set flop_enables {}
  foreach pin $enables {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_enables $pin
    }
  }
  if {![llength $flop_enables]} {
    fail constraints "no scan flop SE pin found for the shift case"
    finish
  }
  set_case_analysis 1 $flop_enables
  progress "shift case on [llength $flop_enables] scan flop SE pins"
}

# The partition's own crossings between its head clock and cclk are
# constrained in its own SDC, which the top reads only through the timing
# view. They are restated here for each copy's head clock.
if {$mode eq "func"} {
  for {set head 0} {$head < 8} {incr head} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk$head] -to [get_clocks cclk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk$head]
    set_false_path -hold -from [get_clocks hclk$head] -to [get_clocks cclk]
    set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk$head]
  }
}
