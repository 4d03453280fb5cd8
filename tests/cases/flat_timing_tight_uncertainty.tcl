# ============================================================================
# flat_timing_tight_uncertainty.tcl  cclk setup uncertainty of 1.5 ns
# ============================================================================

# expect: CHECK FAIL: setup: cclk
set_clock_uncertainty -setup 1500 [get_clocks cclk]
