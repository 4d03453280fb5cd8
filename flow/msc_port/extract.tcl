# ============================================================================
# extract.tcl  Parasitics of a routed partition database
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set source_db $::env(STAGE_IN)
set spef      $::env(SPEF)
set start     [clock milliseconds]

kit_read_lefs
read_db $source_db
set_thread_count $threads

define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
puts "spef $spef"
kit_stage_time extraction $start
