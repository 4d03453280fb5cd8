# ============================================================================
# floorplan.tcl  Top outline, partitions, SRAM rows, pins and taps
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]

kit_read_lefs $macro_lefs
kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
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
# Objects by master
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc master_size {master} {
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc master_area_um2 {master} {
  lassign [master_size $master] width height
  return [expr {$width * $height}]
}

# Instances of one master, sorted by name
proc insts_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Instances grouped by their parent (the SRAM wrapper), groups in name order
proc wrapper_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    set parent [regsub {/[^/]+$} [$inst getName] {}]
    dict lappend groups $parent $inst
  }
  return [lmap key [lsort -dictionary [dict keys $groups]] {dict get $groups $key}]
}

set partitions {}
foreach inst [insts_of msc_port] {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "expected 8 msc_port instances, found [dict size $partitions]"
}
set data_pairs   [wrapper_groups [insts_of fakeram7_256x256]]
set tag_macros   [insts_of fakeram7_64x256]
set buffer_quads [wrapper_groups [insts_of fakeregfile_64x64]]
if {[llength $data_pairs] != 4 || [llength $tag_macros] != 4 || [llength $buffer_quads] != 2} {
  error "expected 4 data banks, 4 tag macros and 2 buffers of 4 regfiles"
}
puts "macros: [dict size $partitions] partitions, [llength [insts_of fakeram7_256x256]] data,\
  [llength $tag_macros] tag, [llength [insts_of fakeregfile_64x64]] regfile"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set port_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $master]
  if {[$master getName] eq "msc_port"} {
    set port_area [expr {$port_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Every switching port gets a buffer at placement.
set buffer_area [expr {[llength [$block getBTerms]] * [master_area_um2 [$db findMaster $port_buffer]]}]
set used [expr {$cell_area + $buffer_area + $macro_area + $port_area}]
set core_area [expr {$used / $utilization}]

lassign [master_size [[lindex [dict values $partitions] 0] getMaster]] port_w port_h
lassign [master_size [$db findMaster fakeram7_256x256]] data_w data_h
lassign [master_size [$db findMaster fakeram7_64x256]] tag_w tag_h
lassign [master_size [$db findMaster fakeregfile_64x64]] buf_w buf_h

# Port buffers stand in a strip of rows between the die edge and each stack.
set port_strip_um 4.32
set side_width [expr {$port_strip_um + $port_w + $column_halo_um + $column_width_um}]

# The north row holds two banks and both buffers. The feed-through strip
# runs beside its east end, on the west edge of the east column.
set bank_width   [expr {2 * $data_w + $bank_channel_um}]
set buffer_width [expr {2 * $buf_w + $buffer_channel_um}]
set row_needed [expr {2 * $bank_width + 2 * $buffer_width + 2 * $macro_gap_um}]

# When the north row does not fit between the columns, the port columns
# give way first, down to column_min_um, so the utilization holds. Only then
# is the outline widened.
set core_w [expr {sqrt($aspect * $core_area)}]
set core_h [expr {$core_w / $aspect}]
set stack_needed [expr {4 * $port_h}]
if {$core_w - 2 * $side_width < $row_needed} {
  set column_width_um [expr {($core_w - $row_needed) / 2 - ($side_width - $column_width_um)}]
  set column_width_um [expr {max($column_min_um, floor($column_width_um / 0.432) * 0.432)}]
  set side_width [expr {$port_strip_um + $port_w + $column_halo_um + $column_width_um}]
  puts [format "outline: port columns %.2f um wide for the north macro row" $column_width_um]
}
if {$core_w - 2 * $side_width < $row_needed} {
  set core_w [expr {$row_needed + 2 * $side_width}]
  set core_h [expr {$core_w / $aspect}]
  puts "outline: widened for the north macro row"
}
if {$core_h < $stack_needed} {
  error "core height [format %.1f $core_h] um is below four partitions ($stack_needed um)"
}

# Rows and sites snap the core, the margin keeps pins off the cells.
set core_w [expr {ceil($core_w / 0.432) * 0.432}]
set core_h [expr {ceil($core_h / 2.16) * 2.16}]
set die_w  [expr {$core_w + 2 * $die_margin_um}]
set die_h  [expr {$core_h + 2 * $die_margin_um}]
set x0 $die_margin_um
set y0 $die_margin_um
set x1 [expr {$x0 + $core_w}]
set y1 [expr {$y0 + $core_h}]

puts [format "outline: cells %d, %.1f um2 with scan flops, port buffers %.1f um2" \
  $cell_count $cell_area $buffer_area]
puts [format "outline: SRAMs %.1f um2, partitions %.1f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $macro_area $port_area $core_w $core_h $die_w $die_h]
puts [format "outline: utilization %.1f%% of the core" [expr {100.0 * $used / ($core_w * $core_h)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site $kit_site
source $kit_platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Four a side, head edge outwards, partition 0 and 4 at the north end. The
# plain channels between them carry wires, so global placement leaves them
# free. The blockage is soft because their rows keep their taps.
set channel [expr {min($stack_channel_um, ($core_h - $stack_needed) / 3.0)}]
set channel [expr {floor($channel / 2.16) * 2.16}]
set stack_h [expr {4 * $port_h + 3 * $channel}]
set stack_y0 [expr {$y0 + floor(($core_h - $stack_h) / 2 / 2.16) * 2.16}]
set west_x [expr {$x0 + $port_strip_um}]
set east_x [expr {$x1 - $port_strip_um - $port_w}]

dict for {index inst} $partitions {
  set slot [expr {3 - $index % 4}]
  set y [expr {$stack_y0 + $slot * ($port_h + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
  if {$slot > 0 && $index < 4} {
    set gap_y1 $y
    set gap_y0 [expr {$y - $channel}]
    foreach x [list $west_x $east_x] {
      create_blockage -region [list $x $gap_y0 [expr {$x + $port_w}] $gap_y1] -soft
    }
  }
}
puts [format "channels: %.2f um between stacked partitions, stack %.1f um of %.1f" \
  $channel $stack_h $core_h]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Place with the pins (all on the macro's west edge in R0) facing the
# channel: MY or R180 on the left of a channel, R0 or MX on its right.
proc place_facing_pair {left right x y channel_um left_orient right_orient} {
  set width [um [[$left getMaster] getWidth]]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation $left_orient
  place_macro -macro_name [$right getName] \
    -location [list [expr {$x + $width + $channel_um}] $y] -orientation $right_orient
  foreach inst [list $left $right] {
    $inst setPlacementStatus FIRM
  }
  return [expr {$x + 2 * $width + $channel_um}]
}

set row_x0 [expr {$x0 + $side_width}]
set row_x1 [expr {$x1 - $side_width}]
set strip_x0 [expr {$row_x1 + $macro_halo_um}]
set north_y [expr {$y1 - $data_h}]
set south_y $y0

# North row: banks 0 and 1, then the write-back and fill buffers, two
# regfiles high, at the foot of the row so their logic meets the AXI4 pins
# above them and the core below.
set x $row_x0
foreach pair [lrange $data_pairs 0 1] {
  set x [place_facing_pair {*}$pair $x $north_y $bank_channel_um MY R0]
  set x [expr {$x + $macro_gap_um}]
}
set axi_x0 $x
foreach quad $buffer_quads {
  place_facing_pair [lindex $quad 0] [lindex $quad 1] $x $north_y $buffer_channel_um MY R0
  set x [place_facing_pair [lindex $quad 2] [lindex $quad 3] $x [expr {$north_y + $buf_h}] \
    $buffer_channel_um MY R0]
  set x [expr {$x + $macro_gap_um}]
}
set axi_x1 $x

# South row: banks 2 and 3, mirrored so the pins face the same channels
set x $row_x0
foreach pair [lrange $data_pairs 2 3] {
  set x [place_facing_pair {*}$pair $x $south_y $bank_channel_um R180 MX]
  set x [expr {$x + $macro_gap_um}]
}

# Tag pairs in the middle band, one in each half
set band_y0 [expr {$y0 + $data_h}]
set band_y1 [expr {$y1 - $data_h}]
set tag_y [expr {floor(($band_y0 + $band_y1 - $tag_h) / 2 / 0.27) * 0.27}]
set tag_pair_w [expr {2 * $tag_w + $tag_channel_um}]
set middle_w [expr {$row_x1 - $row_x0}]
if {$tag_layout eq "row"} {
  foreach quarter {1 3} pair [list [lrange $tag_macros 0 1] [lrange $tag_macros 2 3]] {
    set x [expr {$row_x0 + $quarter * $middle_w / 4.0 - $tag_pair_w / 2}]
    place_facing_pair {*}$pair $x $tag_y $tag_channel_um MY R0
  }
} elseif {$tag_layout eq "stack"} {
  set x [expr {floor(($row_x0 + $middle_w / 2.0 - $tag_pair_w / 2) / 0.054) * 0.054}]
  set y_low [expr {floor((($band_y0 + $band_y1 - $tag_stack_gap_um) / 2 - $tag_h) / 0.27) * 0.27}]
  set y_high [expr {ceil(($y_low + $tag_h + $tag_stack_gap_um) / 0.27) * 0.27}]
  place_facing_pair {*}[lrange $tag_macros 0 1] $x $y_low $tag_channel_um MY R0
  place_facing_pair {*}[lrange $tag_macros 2 3] $x $y_high $tag_channel_um MY R0
} else {
  error "TOP_TAG_LAYOUT must be row or stack, not $tag_layout"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-48s %-18s %-5s at %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}

# ----------------------------------------------------------------------------
# Feed-through strip
# ----------------------------------------------------------------------------

# The feed-through registers are fenced into a strip east of both macro
# rows, between ft_in on the south edge and ft_out on the north edge. The
# region is drawn here and its cells join it after global placement.
set strip_x1 [expr {$strip_x0 + $strip_width_um}]
set region [odb::dbRegion_create $block ft_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($strip_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
puts [format "macros: feed-through strip %.2f to %.2f um" $strip_x0 $strip_x1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A top port wired straight to a partition pin on the partition's outer
# edge is placed opposite that pin, on its layer and track.
set aligned 0
set aligned_names {}
dict for {index inst} $partitions {
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    set on_outer [expr {$index < 4 ? [$pin_box xMin] == [$inst_box xMin] : [$pin_box xMax] == [$inst_box xMax]}]
    if {!$on_outer} {
      continue
    }
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
      }
    }
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set x [expr {$index < 4 ? 0.1 : $die_w - 0.1}]
    set name [[lindex $bterms 0] getName]
    set thickness [um [expr {[$pin_box yMax] - [$pin_box yMin]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.2 $thickness] \
      -force_to_die_boundary -placed_status
    lappend aligned_names $name
    incr aligned
  }
}
puts "pins: $aligned placed opposite their partition pins"

proc names_of {patterns} {
  global block aligned_names
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $aligned_names} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set ft_mid [expr {($strip_x0 + $strip_x1) / 2}]
set axi_names [names_of {axi_*}]
set ft_out_names [names_of {ft_out*}]
set ft_in_names [names_of {ft_in*}]
set south_names [names_of {*clk* rst_* test_mode scan_en scan_in* scan_out* fatal_error}]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $aligned_names && $name ni [concat $axi_names $ft_out_names $ft_in_names $south_names]} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "ports without an edge: [lrange $unplaced 0 20]"
}

set_io_pin_constraint -pin_names $axi_names -region [format "top:%.2f-%.2f" $axi_x0 $axi_x1]
set_io_pin_constraint -pin_names $ft_out_names -region [format "top:%.2f-%.2f" [expr {$ft_mid - 20}] [expr {$ft_mid + 20}]]
set_io_pin_constraint -pin_names $ft_in_names -region [format "bottom:%.2f-%.2f" [expr {$ft_mid - 20}] [expr {$ft_mid + 20}]]
set_io_pin_constraint -pin_names $south_names -region [format "bottom:%.2f-%.2f" $row_x0 [expr {$row_x0 + 120}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096 -corner_avoidance 5
puts "pins: [llength $axi_names] AXI4 north, [llength $ft_out_names] ft_out north,\
  [llength $ft_in_names] ft_in south, [llength $south_names] clock, reset, test and scan south"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
tapcell \
  -distance $tap_distance_um \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell

kit_write_checkpoint $build/2_floorplan.odb
kit_stage_time floorplan $start
