# ============================================================================
# check_floorplan_pin_side.tcl  Core pin moved to the head edge
# ============================================================================

# expect: pin side
place_pin -pin_name c_req_valid -layer M4 -location {0.096 37.02} \
  -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
