# ============================================================================
# flat_timing_tied_gate_hold.tcl  5 ns of hold uncertainty at a register
#                                 behind a clock gate with a tied-high enable
# ============================================================================

# The don't-care on the tied-high ENA pins (scripts/flat_load.tcl) is what
# lets cclk through those gates; without it their registers are untimed
# and this case would leave the worst hold as it was.
# expect: CHECK FAIL: hold: cclk -4[0-9]\{3\}\.[0-9] ps in func
set case_pin ""
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $enable] -filter "direction == output"]
  if {![llength $driver] || ![string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  foreach load [get_pins -quiet -of_objects $gated -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set case_pin $load
      break
    }
  }
  if {$case_pin ne ""} {
    break
  }
}
if {$case_pin eq ""} {
  fail case "no register behind a clock gate with a tied-high enable"
  finish
}
puts "case: 5 ns of hold uncertainty at [get_full_name $case_pin]"
set_clock_uncertainty -hold 5000 $case_pin
