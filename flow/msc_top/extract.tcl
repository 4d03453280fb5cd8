# ============================================================================
# extract.tcl  Parasitics of the routed top, for the ECO stage
# ============================================================================

# The ECO reads them from a session of its own, as in the partition, where
# extraction in the repairing session left wires that the detailed router
# then read as broken.

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set source_db $::env(STAGE_IN)
set spef      $::env(SPEF)
set start     [clock milliseconds]

read_db $source_db
set_thread_count $threads

define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
puts "spef $spef"
kit_stage_time extraction $start
