# ============================================================================
# flat_timing_shift_gated_hold.tcl  5 ns of hold uncertainty at a register
#                                   behind a clock gate, in shift
# ============================================================================

# The shift case on the scan flops' SE pins (scripts/flat_load.tcl) is what
# lets tclk through the clock gates; without it every register behind a
# gate is untimed in shift and this case would leave the worst hold as it
# was. The register is the first scan flop found behind a gate whose
# enable is a signal, not a tie cell.
# mode: shift
# expect: CHECK FAIL: hold: tclk -4[0-9]\{3\}\.[0-9] ps in shift
set case_pin ""
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $enable] -filter "direction == output"]
  if {![llength $driver] || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  foreach load [get_pins -quiet -of_objects $gated -filter "direction == input"] {
    if {[string match SDF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set case_pin $load
      break
    }
  }
  if {$case_pin ne ""} {
    break
  }
}
if {$case_pin eq ""} {
  fail case "no scan flop behind a clock gate with a signal enable"
  finish
}
puts "case: 5 ns of hold uncertainty at [get_full_name $case_pin]"
set_clock_uncertainty -hold 5000 $case_pin
