# ============================================================================
# flat_clocks_falling_late.tcl  A pclk register made falling-edge, its clock
#                               150 ps late
# ============================================================================

# pclk's sinks are all rising-edge and within their window, so this case
# tests the falling-edge arithmetic of sink_arrivals: the sink's arrival
# at the falling edge less the edge's own time must read about 150 ps over
# its neighbours, give or take the tree's fall against rise delay (skew
# 100 to 399 ps). Without the half period taken off it would read over
# 700 ps, and the expected line would not be printed.
# part: flat-clocks-func
# expect: clock pclk top .*skew *[1-3][0-9][0-9]\.[0-9] .*FAIL
set case_pin ""
foreach pin [get_pins -quiet [all_registers -clock [get_clocks pclk] -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^SDFH(x[0-9]+_ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> tail]} {
    set case_pin $pin
    break
  }
}
if {$case_pin eq ""} {
  fail case "no rising-edge scan flop on pclk"
  finish
}
set falling [get_lib_cells */SDFL$tail]
if {![llength $falling]} {
  fail case "no SDFL$tail in the libraries"
  finish
}
replace_cell $cell $falling
set driver [get_pins -of_objects [get_nets -of_objects $case_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $case_pin 150
puts "case: [get_full_name $cell] made SDFL$tail, its clock wire 150 ps"
