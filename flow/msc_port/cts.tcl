# ============================================================================
# cts.tcl  Partition clock trees for hclk and cclk
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/msc_port/settings.tcl

set start [clock milliseconds]

kit_read_lefs
kit_read_libs $repair_corners
read_db $build/4_place.odb
read_sdc $sdc_func
kit_set_rc
kit_dont_use
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees are built in the functional mode, from the hclk and cclk ports
# through the clock multiplexers. tclk is held low here and only reaches
# the two multiplexers, whose branches get their delay in the shift repair.
# Root rules are left off, because repair_timing after the tree stopped on
# them (ODB-0445) elsewhere in this kit. Dummy loads are barred: the trees
# met the same skew without the 960 idle cells that they cost.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets
kit_stage_time clock_trees $start

detailed_placement
check_placement -verbose
kit_connect_supplies

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

scan_restitch_by_leaf 4 $scan_strip_um
kit_stage_time scan_order $start

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_cts
report_clock_skew
kit_report_cells
report_worst_slack -max
report_worst_slack -min

kit_write_checkpoint $build/5_1_cts.odb
kit_stage_time cts $start
