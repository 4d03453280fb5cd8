# ============================================================================
# place.tcl  Port buffers, timing-driven placement, scan chains
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/msc_port/settings.tcl

set start [clock milliseconds]

kit_read_lefs
kit_read_libs SS
read_db $build/3_pdn.odb
read_sdc $sdc_func
kit_set_rc
kit_dont_use
set_thread_count $threads

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves inputs under case analysis alone (test_mode, scan_en),
# so those get their buffer by insert_buffer.
set block [ord::get_db_block]
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name ${name}_buffer
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# One site of padding each side. The density target stays above what the
# padded cells need, or the placer cannot converge.
set free_area 0.0
set padded_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad [expr {2 * $site_width_um * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set padded_area [expr {$padded_area + ([$master getWidth] + $pad) * double([$master getHeight])}]
  }
}
set density [expr {max($place_density, $padded_area / $free_area + 0.10)}]
puts [format "placement density %.3f (padded cells fill %.3f of the rows)" $density [expr {$padded_area / $free_area}]]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
kit_stage_time global_placement $start
kit_write_checkpoint $build/4_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 and 1 hold the hclk tree's flops, 2 and 3 the cclk tree's, each
# tree split into a north and a south half. No chain crosses a tree, so
# none needs a lockup latch.
set chains {}
set chain_index 0
foreach clock {hclk cclk} {
  set flops {}
  foreach inst [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $inst]
    if {[string match SDF* [[$flop getMaster] getName]]} {
      lappend flops $flop
    }
  }
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted $half end] [lrange $sorted 0 [expr {$half - 1}]]] {
    lappend chains [list "scan_in\[$chain_index\]" "scan_out\[$chain_index\]" \
      [scan_chain_order $part $scan_strip_um]]
    incr chain_index
  }
}

set chained 0
foreach chain $chains {
  incr chained [llength [lindex $chain 2]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "scan chains hold $chained of $scan_flops scan flops"
}
scan_stitch $chains $port_buffer
kit_stage_time scan_chains $start

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# scan_en is constant in functional mode, so repair_design would leave its
# 8,800 scan flop and clock gate loads on one port buffer. The case is lifted
# while the net is buffered, because shift timing reaches the gates' SE pins
# through it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
kit_connect_supplies
kit_stage_time repair $start

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

estimate_parasitics -placement
kit_report_cells
kit_recover_vt $vt_recovery_margin_ps
kit_stage_time vt_recovery $start

estimate_parasitics -placement
report_design_area
kit_report_cells
report_worst_slack -max
report_tns

kit_write_checkpoint $build/4_place.odb
write_verilog $build/4_place.v
kit_stage_time place $start
