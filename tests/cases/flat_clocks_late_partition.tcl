# ============================================================================
# flat_clocks_late_partition.tcl  Partition 3 core clock 150 ps late
# ============================================================================

# part: flat-clocks-func
# expect: clock cclk u_port3 .* FAIL
foreach cell [get_cells -hierarchical *u_cclk_mux*] {
  if {[string match u_port3/* [get_full_name $cell]]} {
    set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 150
  }
}
