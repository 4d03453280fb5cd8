# ============================================================================
# ci_checks_unmatched_name.tcl  Constraint on a port that does not exist
# ============================================================================

# expect: not found
set_input_delay -clock hclk 100 [get_ports h_req_valid_typo]
