# ============================================================================
# ci_checks_lost_clock.tcl  Core clock definition lost
# ============================================================================

# expect: unclocked
delete_clock [get_clocks cclk]
