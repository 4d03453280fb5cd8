# ============================================================================
# cts.tcl  Top scan chains, clock trees and insertion targets
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/clocks.tcl

set start [clock milliseconds]

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/4_place.odb
read_sdc $sdc_func
kit_set_rc
kit_dont_use
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate straight from its port. It
# gets a port buffer here, and the tree below it comes from repair_design
# in the repair stage, with the case analysis lifted.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] > 1 || ![string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$enable_net getName]] -buffer_name scan_en_buffer
}

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

# Chains 32 to 39 are the top's own. Each clock tree gets chains in
# proportion to its flops, at least one, so no chain crosses a tree and
# none needs a lockup latch. A tree's flops are split into bands by height.
# They are stitched once the tree is built, so that flops on one clock leaf
# follow each other where the common scan script can order them so.
set scan_strip_um 10.0
set first_chain 32
set chain_count 8

set domains {}
set total 0
foreach clock {cclk mclk pclk} {
  set flops {}
  foreach inst [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $inst]
    if {[string match SDF* [[$flop getMaster] getName]]} {
      lappend flops $flop
    }
  }
  dict set domains $clock $flops
  incr total [llength $flops]
}

set shares {}
set left $chain_count
dict for {clock flops} $domains {
  dict set shares $clock 1
  incr left -1
}
while {$left > 0} {
  set best ""
  set best_length 0
  dict for {clock flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$length > $best_length} {
      set best $clock
      set best_length $length
    }
  }
  dict incr shares $best
  incr left -1
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocked
# them well before the flops. Their clock pins are taken off before the
# tree is built and joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $sram_clocks] SRAM clock pins taken off for the tree"

# ----------------------------------------------------------------------------
# cclk multiplexer beside its port
# ----------------------------------------------------------------------------

# The cclk port, tclk and test_mode enter on the south edge, but placement
# left the multiplexer's gates mid-die and in the north-west, 320 um from
# the ports, so the top tree started 140 ps down (run top_final_376d773).
# They move to the free corner west of the south macro row next to the
# port; the legalisation after the trees settles them.
set cclk_port_box [[$block findBTerm cclk] getBBox]
set mux_x [expr {[$cclk_port_box xMin] - 15 * $dbu}]
set mux_y [expr {6 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_cclk_mux/* [$inst getName]]} {
    $inst setLocation $mux_x $mux_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "clock: %d cclk multiplexer cells moved to %.1f %.1f um" $moved \
  [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' own latency is left out of the balance, because the plan
# clocks their sinks 245 ps after the top's. The trim below adds it. Each
# clock gate is a sink of the main tree with a tree of its own behind it,
# three levels deeper than the free registers, so the levels are balanced
# across the gates. That did not narrow the spread: cclk's top sinks had
# 260.1 ps of skew (run top_memwords), against 224.1 ps without it on the
# earlier netlist (run top_final_rtl_frozen).
set tree_start [clock milliseconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -no_insertion_delay \
  -repair_clock_nets
kit_stage_time clock_tree $tree_start

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net, reached from its old net through
# buffers only, whose driver is nearest. Gated leaves are never chosen.
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set leaves_of [dict create]
foreach item $sram_clocks {
  lassign $item iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets $root_name]
  }
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves_of $root_name] {
    set location [net_driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "clock: %-52s %-4s on %-28s %6.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# cclk multiplexer off the partitions' tree
# ----------------------------------------------------------------------------

# The cclk port feeds the eight partitions and the top's multiplexer, and
# the tree builder balanced all nine, so the top's own tree began behind
# the partitions' 140 ps. The plan clocks the partitions' sinks 245 ps
# after the top's, so the multiplexer takes the port net itself, and the
# partition pins get their delay in the trim below.
set port_net [[$block findBTerm cclk] getNet]
set tree_nets [dict create [$port_net getName] 1]
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $tree_nets [$next getName]]} {
        dict set tree_nets [$next getName] 1
        lappend queue $next
      }
    }
  }
}
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match u_cclk_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $net eq $port_net} {
      continue
    }
    if {[dict exists $tree_nets [$net getName]]} {
      $iterm disconnect
      $iterm connect $port_net
      incr rejoined
      puts "clock: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to the cclk port net"
    }
  }
}
if {$rejoined != 1} {
  error "cclk multiplexer: $rejoined inputs on the partitions' tree, one expected"
}

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

set chains {}
set chain_index $first_chain
dict for {clock flops} $domains {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set parts [dict get $shares $clock]
  set size [expr {int(ceil(double([llength $sorted]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength [info procs scan_order_by_leaf]]} {
      set ordered [scan_order_by_leaf $members $scan_strip_um]
    } else {
      set ordered [scan_chain_order $members $scan_strip_um]
    }
    lappend chains [list "scan_in\[$chain_index\]" "scan_out\[$chain_index\]" $ordered]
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
# Insertion targets
# ----------------------------------------------------------------------------

# Top sinks of every functional tree sit at 350 ps, so the three trees also
# meet in shift, where tclk enters each through its multiplexer. Partition
# pins get the rest of 595 ps after the latency that their view gives.
set top_target_ps 350.0
set port_target_ps 595.0
set delay_cell BUFx4_ASAP7_75t_L
set top_mean_ps [dict create]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

foreach clock {cclk mclk pclk} {
  dict set top_mean_ps $clock [clock_delay_root $clock $top_target_ps $delay_cell]
}

# The plan clocks the partitions' cclk sinks 245 ps after the top's. Where
# the top's tree is later than its target, the partitions follow it, so
# that the paths between the levels keep the split of the cycle that the
# partition's budgets assume.
set cclk_port_target_ps [expr {max($port_target_ps, [dict get $top_mean_ps cclk] + $port_target_ps - $top_target_ps)}]
puts [format "clock: cclk partition target %.1f ps" $cclk_port_target_ps]
clock_delay_partitions cclk $cclk_port_target_ps $delay_cell
foreach clock [lmap head {0 1 2 3 4 5 6 7} {format hclk%d $head}] {
  clock_delay_partitions $clock $port_target_ps $delay_cell
}

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {2000 400}
check_placement -verbose
kit_connect_supplies

estimate_parasitics -placement
clock_report_latency
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts "clock: $buffers tree buffers"

kit_write_checkpoint $build/5_1_cts.odb
kit_stage_time cts $start
