# ============================================================================
# floorplan.tcl  Partition outline, scan flops, pins and taps
# ============================================================================

source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/msc_port/settings.tcl

set start [clock milliseconds]

kit_read_lefs
kit_read_libs SS
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_func
kit_set_rc

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes first, so the outline is sized for the scan flops.
scan_swap_flops scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area_um2 [$inst getMaster]]}]
  incr cell_count
}

# Every data port gets a buffer at placement, and taps come every
# tap_distance_um along each row with an end cap at both ends.
set clock_ports {hclk cclk tclk}
set data_ports [expr {[llength [$block getBTerms]] - [llength $clock_ports]}]
set buffer_area [expr {$data_ports * [master_area_um2 [$db findMaster $port_buffer]]}]
set tap_area_each [master_area_um2 [$db findMaster $kit_tap_cell]]

set core_height [expr {floor(($die_height_um - 2 * $core_margin_y_um) / $row_height_um) * $row_height_um}]
set rows [expr {int(round($core_height / $row_height_um))}]
set core_width 50.0
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_area [expr {$rows * ($core_width / $tap_distance_um + 2) * $tap_area_each}]
  set needed [expr {($cell_area + $buffer_area + $tap_area) / $utilization}]
  set core_width [expr {ceil($needed / $core_height / $site_width_um) * $site_width_um}]
}
set die_width [expr {$core_width + 2 * $pin_band_um}]

puts [format "outline: cells %d, %.1f um2 with scan flops, port buffers %.1f um2, taps %.1f um2" \
  $cell_count $cell_area $buffer_area $tap_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows) at %.0f%%" \
  $die_width $die_height_um $core_width $core_height $rows [expr {100 * $utilization}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height_um] \
  -core_area [list $pin_band_um $core_margin_y_um \
                   [expr {$pin_band_um + $core_width}] [expr {$core_margin_y_um + $core_height}]] \
  -site $kit_site
source $kit_platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bytes of a data bus with their enables, so the top's byte logic sees each
# mask bit beside its eight data bits.
proc byte_interleave {data mask bytes} {
  set names {}
  for {set b 0} {$b < $bytes} {incr b} {
    for {set i 0} {$i < 8} {incr i} {
      lappend names "$data\[[expr {8 * $b + $i}]\]"
    }
    lappend names "$mask\[$b\]"
  }
  return $names
}

# Core edge (east), north to south: request headers out, write lines out,
# the clock and reset from the top, then credits, responses, snoops and
# configuration in.
set core_pins [concat \
  [pin_group {c_req_valid c_req_opcode* c_req_meta* c_req_tag* c_req_addr* c_req_error}] \
  [pin_group {c_rwd_valid c_rwd_opcode* c_rwd_meta* c_rwd_tag* c_rwd_addr* c_rwd_error c_rwd_partial c_rwd_slot*}] \
  [pin_group {c_wb_valid c_wb_meta* c_wb_tag* c_wb_addr* c_wb_partial}] \
  [pin_group {c_birsp_valid c_birsp_opcode* c_birsp_bitag* c_birsp_conflict c_birsp_error c_birsp_tag*}] \
  [pin_group {c_ndr_credit c_drs_credit c_bisnp_credit c_head_rst c_stat_timeout c_stat_unmatched}] \
  [byte_interleave c_rwd_data c_rwd_mask 64] \
  [pin_group {cclk rst_c_n tclk}] \
  [pin_group {c_req_credit c_rwd_credit c_wb_credit c_birsp_credit c_pull_valid c_pull_wb c_line_slot*}] \
  [pin_group {c_rsp_valid c_rsp_drs c_rsp_opcode* c_rsp_meta* c_rsp_tag* c_rsp_poison c_rsp_data*}] \
  [pin_group {c_bisnp_valid c_bisnp_opcode* c_bisnp_bitag* c_bisnp_addr*}] \
  [pin_group {c_cfg_valid c_cfg_index* c_cfg_data*}]]

# Head edge (west), north to south: M2S streams in, the head clock, reset
# and scan, then S2M streams out.
set head_pins [concat \
  [pin_group {h_req_valid h_req_ready h_req_opcode* h_req_meta* h_req_tag* h_req_addr*}] \
  [pin_group {h_rwd_valid h_rwd_ready h_rwd_opcode* h_rwd_meta* h_rwd_tag* h_rwd_addr*}] \
  [byte_interleave h_rwd_data h_rwd_be 32] \
  [pin_group {h_birsp_valid h_birsp_ready h_birsp_opcode* h_birsp_bitag*}] \
  [pin_group {hclk rst_h_n test_mode scan_en scan_in* scan_out*}] \
  [pin_group {h_ndr_valid h_ndr_ready h_ndr_opcode* h_ndr_meta* h_ndr_tag*}] \
  [pin_group {h_drs_valid h_drs_ready h_drs_meta* h_drs_tag* h_drs_poison h_drs_data*}] \
  [pin_group {h_bisnp_valid h_bisnp_ready h_bisnp_opcode* h_bisnp_bitag* h_bisnp_addr*}]]

set all_ports {}
foreach bterm [$block getBTerms] {
  lappend all_ports [$bterm getName]
}
set missing {}
foreach name $all_ports {
  if {$name ni $core_pins && $name ni $head_pins} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports without an edge: [join $missing { }]"
}

set lo [expr {max($corner_keepout_um, $route_floor_um + $pin_band_clear_um)}]
set hi [expr {min($die_height_um - $corner_keepout_um, $route_ceiling_um - $pin_band_clear_um)}]
set east_slots [pin_edge_slots east $edge_layers $lo $hi]
set west_slots [pin_edge_slots west $edge_layers $lo $hi]

# Core pins beyond the east slots go to the inner (east) ends of the north
# and south edges on M5, alternately.
set overflow [expr {[llength $core_pins] - [llength $east_slots]}]
if {$overflow > 0} {
  set east_pins [lrange $core_pins 0 [expr {[llength $east_slots] - 1}]]
  set extra [lrange $core_pins [llength $east_slots] end]
  set reach_lo [expr {$die_width - $overflow_reach_um}]
  set reach_hi [expr {$die_width - $corner_keepout_um}]
  set north_slots [pin_edge_slots north $overflow_layer $reach_lo $reach_hi]
  set south_slots [pin_edge_slots south $overflow_layer $reach_lo $reach_hi]
  set north_pins {}
  set south_pins {}
  foreach name $extra {
    if {[llength $north_pins] <= [llength $south_pins]} {
      lappend north_pins $name
    } else {
      lappend south_pins $name
    }
  }
  pin_report_edge north $north_pins $north_slots [pin_place_edge north $north_pins $north_slots $pin_length_um 1]
  pin_report_edge south $south_pins $south_slots [pin_place_edge south $south_pins $south_slots $pin_length_um 1]
} else {
  set east_pins $core_pins
  puts "pin slots north/south: no overflow"
}
pin_report_edge east $east_pins $east_slots [pin_place_edge east $east_pins $east_slots $pin_length_um]
pin_report_edge west $head_pins $west_slots [pin_place_edge west $head_pins $west_slots $pin_length_um]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance_um \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell

# ----------------------------------------------------------------------------
# Routing keep-out at the north and south margins
# ----------------------------------------------------------------------------

set die_width_dbu [expr {round($die_width * $dbu)}]
set bands [list \
  [list 0 [expr {round($route_floor_um * $dbu)}]] \
  [list [expr {round($route_ceiling_um * $dbu)}] [expr {round($die_height_um * $dbu)}]]]
foreach name $route_band_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach band $bands {
    odb::dbObstruction_create $block $layer 0 [lindex $band 0] $die_width_dbu [lindex $band 1]
  }
}
puts "route bands: [llength [$block getObstructions]] keep-outs below $route_floor_um um and above $route_ceiling_um um"

kit_write_checkpoint $build/2_floorplan.odb
write_verilog $build/2_floorplan.v
kit_stage_time floorplan $start
