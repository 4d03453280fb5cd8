# ============================================================================
# flat_timing_bare_net.tcl  A loaded net without parasitics
# ============================================================================

# expect: CHECK FAIL: annotation
make_net case_bare_net
make_instance case_bare_driver [get_lib_cells */BUFx2_ASAP7_75t_L]
make_instance case_bare_load [get_lib_cells */BUFx2_ASAP7_75t_L]
connect_pin case_bare_net case_bare_driver/Y
connect_pin case_bare_net case_bare_load/A
