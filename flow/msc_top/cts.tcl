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
# Clock multiplexers beside their ports
# ----------------------------------------------------------------------------

# The clock ports, tclk and test_mode enter on the south edge, but placement
# left the multiplexers' gates mid-die: the cclk multiplexer in the
# north-west, 320 um from its port, so the top tree started 140 ps down
# (run top_final_376d773), and the mclk one at 292 um up the die. Each
# moves next to its port, cclk's and mclk's to the west of theirs and
# pclk's to the east; the legalisation after the trees settles them.
set moved 0
foreach {mux port side} {u_cclk_mux cclk -1 u_mclk_mux mclk -1 u_pclk_mux pclk 1} {
  set port_box [[$block findBTerm $port] getBBox]
  set mux_x [expr {[$port_box xMin] + $side * 15 * $dbu}]
  set mux_y [expr {6 * $dbu}]
  foreach inst [$block getInsts] {
    if {[string match $mux/* [$inst getName]]} {
      $inst setLocation $mux_x $mux_y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "clock: %s cells moved to %.1f %.1f um" $mux \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
}

# Placement's repair buffered tclk as one chain up the west side to where
# the multiplexers then stood, so that in shift the cclk tree started
# 635 ps after the port at FF against 412 ps for mclk's, and hold repair
# put 14 delay cells (1.6 ns at SS) on the mclk-to-cclk fill-error input
# of the fill tracker, which then missed setup in func by 849.4 ps at
# global route (run top_rsp_headers). Each multiplexer's tclk input now
# takes the port net itself; the chain keeps the partitions' tclk pins.
set tclk_port_net [[$block findBTerm tclk] getNet]
set tclk_nets [dict create [$tclk_port_net getName] 1]
set queue [list $tclk_port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $tclk_nets [$next getName]]} {
        dict set tclk_nets [$next getName] 1
        lappend queue $next
      }
    }
  }
}
set rejoined 0
foreach inst [$block getInsts] {
  if {![regexp {^u_[cmp]clk_mux/} [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $net eq $tclk_port_net} {
      continue
    }
    if {[dict exists $tclk_nets [$net getName]]} {
      $iterm disconnect
      $iterm connect $tclk_port_net
      incr rejoined
      puts "clock: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to the tclk port net"
    }
  }
}
puts "clock: $rejoined multiplexer tclk inputs on the tclk port net"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' own latency is left out of the balance, because the plan
# clocks their sinks 245 ps after the top's. The trim below adds it. Clock
# gates are copied first, one for each group of nearby registers, so that
# the gated registers sit one gate behind the main tree's leaves instead of
# a tree of their own (clocks.tcl). The tree builder's -balance_levels is
# obsolete in this OpenROAD (CTS-0132) and is not given.
clock_gate_clone $gate_max_sinks $gate_max_span_um $gate_master

# Each gate copy drives at most gate_max_sinks registers within
# gate_max_span_um, which the gate drives alone. The tree builder gave
# each copy's net a tree of two buffers in series (path depth 2 on every
# one of them in run top_edge_919a288), about 45 ps at SS that every gated
# register then trailed the free ones by. The builder is therefore given
# the clock ports' nets and the multiplexers' outputs only, and builds no
# tree behind a gate.
set tree_nets {}
foreach name {cclk cclk_root mclk mclk_root pclk pclk_root} {
  if {[$block findNet $name] eq "NULL"} {
    error "clock net $name not found"
  }
  lappend tree_nets $name
}
set gated_nets 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gated_nets
  }
}
puts "clock: trees on [join $tree_nets {, }]; $gated_nets clock gates drive their registers alone"

# The tree builder moved each multiplexer's output gate to its tree's
# root, 230 to 390 um from the port where the gate's other two cells stay
# (run top_edge_919a288: u_cclk_mux/_4_ at 289.5 195.5 um), so the test
# clock crossed the die unbuffered from the AND gate, at up to 5.8 ns of
# slew. The multiplexers' cells are held in place while the trees are
# built.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_[cmp]clk_mux/} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend mux_cells $inst
  }
}

set tree_start [clock milliseconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set clock_buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_vt}]
# The builder picks its own leaf clusters (10 sinks within 50 um for cclk
# in run top_trees_a803705) unless TOP_CTS_CLUSTER_SIZE and
# TOP_CTS_CLUSTER_DIAMETER (um) are set for a trial: clusters of 30 within
# 60 um cut the buffers to 912 but widened cclk's skew to 170.1 ps (trial
# b). The trunk's buffer spacing is clock_buffer_distance (settings.tcl).
set tree_options {}
foreach {variable option} {TOP_CTS_CLUSTER_SIZE -sink_clustering_size TOP_CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend tree_options $option $::env($variable)
  }
}
if {$clock_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
puts "clock: tree builder options [list $tree_options], buffers $clock_buffers"
clock_tree_synthesis \
  -root_buf [lindex $clock_buffers end] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  {*}$tree_options \
  -apply_ndr none \
  -no_insertion_delay \
  -clk_nets $tree_nets \
  -repair_clock_nets
kit_stage_time clock_tree $tree_start
clock_check_sinks
foreach inst $mux_cells {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  puts [format "clock: %-20s at %.1f %.1f um after the trees" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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
# Clock port buffers
# ----------------------------------------------------------------------------

# Each clock port is driven by the SDC's BUFx4 cell, which took 137 ps
# (rising) to 207 ps (falling) into the 58 fF of the cclk port net, with
# a slew of 239 ps, so that the launch and capture edges of the paths
# between the partitions and the port columns differed by 35 to 70 ps at
# the port alone (run top_memwords, placement parasitics). A strong buffer
# at each port with a tree behind it takes the net's load.
foreach clock {cclk mclk pclk tclk} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [$net getName]] -location $location \
    -buffer_name ${clock}_port_buffer
  puts "clock: $clock port buffer at $location"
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

# Top sinks of every functional tree sit at 350 ps, or at the latest of the
# three trees' own means where one is later, so the three trees also meet
# in shift, where tclk enters each through its multiplexer. Partition pins
# get the rest of 595 ps after the latency that their view gives.
set top_target_ps 350.0
set port_target_ps 595.0
set delay_cell BUFx4_ASAP7_75t_L
set top_mean_ps [dict create]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# free_delay_cell (settings.tcl) delays each leaf's free registers
# (clock_delay_free); empty leaves them on the leaf.
if {$free_delay_cell ne ""} {
  foreach clock {cclk mclk} {
    clock_delay_free $clock $free_delay_cell
  }
  foreach clock {cclk mclk} {
    clock_report_gated $clock
  }
}

set tree_target_ps $top_target_ps
foreach clock {cclk mclk pclk} {
  set mean [clock_mean [clock_arrivals [lrange [clock_top_sinks $clock] 0 1999]]]
  set tree_target_ps [expr {max($tree_target_ps, $mean)}]
}
puts [format "clock: top trees' target %.1f ps" $tree_target_ps]
foreach clock {cclk mclk pclk} {
  dict set top_mean_ps $clock [clock_delay_root $clock $tree_target_ps $delay_cell]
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
clock_delay_tclk $delay_cell

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {2000 400}
check_placement -verbose
kit_connect_supplies

estimate_parasitics -placement
clock_report_latency
foreach clock {cclk mclk} {
  clock_report_gated $clock
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts "clock: $buffers tree buffers"

kit_write_checkpoint $build/5_1_cts.odb
kit_stage_time cts $start
