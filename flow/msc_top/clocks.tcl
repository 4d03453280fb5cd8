# ============================================================================
# clocks.tcl  Clock latency figures and insertion delay trim
# ============================================================================

# ----------------------------------------------------------------------------
# Partition view latency
# ----------------------------------------------------------------------------

# The partition's own insertion delay is the middle of the min and max
# clock tree path arcs of each clock pin in its slow view (rising edge),
# so that its sinks are centred on the target.
proc clock_view_latency {pin_name} {
  global abstract_dir
  set handle [open $abstract_dir/SS/msc_port.lib r]
  set text [read $handle]
  close $handle
  set at [string first "pin($pin_name)" $text]
  if {$at < 0} {
    set at [string first "pin(\"$pin_name\")" $text]
  }
  if {$at < 0} {
    return 0.0
  }
  set next [string first "pin(" $text [expr {$at + 4}]]
  set body [string range $text $at [expr {$next < 0 ? "end" : $next}]]
  set pattern {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  set arcs {}
  foreach kind {min max} {
    if {[regexp [string map [list KIND $kind] $pattern] $body -> value]} {
      lappend arcs $value
    }
  }
  if {![llength $arcs]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$arcs] / double([llength $arcs])}]
}

# ----------------------------------------------------------------------------
# Sinks and arrivals
# ----------------------------------------------------------------------------

# Rising-edge clock pins of the top's own registers and SRAMs on a clock,
# the partitions left out.
proc clock_top_sinks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "msc_port"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e10 && $arrival < 1e10} {
      lappend values $arrival
    }
  }
  return $values
}

proc clock_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Partition clock pins of a clock: {pin view_ps}
proc clock_partition_pins {clock} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == msc_port" *]] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {cclk hclk}} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} {
      continue
    }
    lappend found [list $pin [clock_view_latency $name]]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

proc clock_root_net {clock} {
  set block [ord::get_db_block]
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set net [[$block findBTerm $source] getNet]
  # Through the port buffer, if there is one (cts.tcl): a port net whose
  # only load is a buffer
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  # Through the port net to the clock multiplexer of the top's own tree
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *clk_mux* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc clock_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return ""
}

# Delay cells are added right behind the tree's root (the multiplexer's
# output) until the mean arrival at the top's sinks reaches the target.
# One cell is measured first, then the rest is added in one step.
proc clock_delay_root {clock target_ps cell} {
  set sinks [clock_top_sinks $clock]
  set sample [lrange $sinks 0 1999]
  set before [clock_mean [clock_arrivals $sample]]
  set net [clock_root_net $clock]
  set added 0
  set mean $before
  for {set round 0} {$round < 10 && $target_ps - $mean > 10.0} {incr round} {
    if {$added == 0} {
      set count 1
    } else {
      set step [expr {max(5.0, ($mean - $before) / $added)}]
      set count [expr {max(1, min(6, int(floor(0.8 * ($target_ps - $mean) / $step))))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      set location [clock_driver_location $net]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
        -buffer_name ${clock}_delay_$added
      incr added
    }
    estimate_parasitics -placement
    set mean [clock_mean [clock_arrivals $sample]]
  }
  puts [format "clock: %-5s top sinks %d, mean arrival %.1f ps, %d delay cells at the root, now %.1f ps" \
    $clock [llength $sinks] $before $added $mean]
  return $mean
}

# Delay cells go right in front of each partition clock pin until the pin's
# arrival plus the view's own latency reaches the target.
proc clock_delay_partitions {clock target_ps cell} {
  foreach item [clock_partition_pins $clock] {
    lassign $item pin view_ps
    clock_delay_pin $clock $pin $view_ps $target_ps $cell
  }
}

proc clock_delay_pin {clock pin view_ps target_ps cell} {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set before [expr {$arrival + $view_ps}]
  set total $before
  set added 0
  for {set round 0} {$round < 10 && $target_ps - $total > 10.0} {incr round} {
    # One cell is measured first; then each round adds four fifths of
    # what the mean step so far calls for, at most six cells. The first
    # cell shortens the slew at the pin and reads next to nothing, so a
    # step taken from it alone overshot by 335 ps.
    if {$added == 0} {
      set count 1
    } else {
      set step [expr {max(5.0, ($total - $before) / $added)}]
      set count [expr {max(1, min(6, int(floor(0.8 * ($target_ps - $total) / $step))))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      set db_pin [sta::sta_to_db_pin $pin]
      set net [$db_pin getNet]
      set box [$db_pin getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [list $name] \
        -location $location -buffer_name [string map {/ _} $name]_delay_$added
      incr added
    }
    estimate_parasitics -placement
    set total [expr {[get_property $pin arrival_max_rise] + $view_ps}]
  }
  puts [format "clock: %-5s %-14s view %6.1f ps, arrival %6.1f ps, %2d delay cells, total %6.1f ps" \
    $clock $name $view_ps $before $added $total]
}

# tclk reaches the partitions' tclk pins through the chain that placement's
# repair built from the south port, so the near partitions were clocked up
# to 587 ps before the far ones in shift (run top_edge_919a288, extracted
# at SS). The func constraints have no tclk, so a clock of its own is put
# on the port for the trim and taken away after it. The partition's view
# has no tclk arcs, and its tclk latency is the same in every copy, so
# the pins are matched to the latest.
proc clock_delay_tclk {cell} {
  create_clock -name tclk_trim -period 10000 [get_ports tclk]
  set_propagated_clock [get_clocks tclk_trim]
  estimate_parasitics -placement
  set pins [get_pins -quiet u_port*/tclk]
  if {[llength $pins] != 8} {
    error "tclk trim: [llength $pins] partition tclk pins, 8 expected"
  }
  # Each cell takes load off the chain, so the pins trimmed first arrive
  # earlier once the rest are done (a first round left 561 to 648 ps out
  # of 173 to 643 ps): a second round matches them again.
  foreach round {1 2} {
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "clock: tclk  partition pins' target %.1f ps (round %d)" $latest $round]
    foreach pin $pins {
      clock_delay_pin tclk $pin 0.0 $latest $cell
    }
  }
  delete_clock [get_clocks tclk_trim]
}

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------

# Sinks of one clock gate, split in halves across their longer side until
# each group has at most max_sinks registers within max_span_um of width
# plus height. Each item is {x y iterm}.
proc clock_gate_groups {items max_sinks max_span_dbu} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_sinks && $width + $height <= $max_span_dbu} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span_dbu] \
    [clock_gate_groups [lrange $sorted $half end] $max_sinks $max_span_dbu]]
}

# Each clock gate drives a group of nearby registers. Synthesis gives one
# gate to each enable, however many registers it has, and the tree builder
# hangs the gate at a leaf of the main tree with a tree of its own behind
# it, two to four levels deep: the 12,480 gated registers were clocked
# about 180 ps after the 5,214 free ones (run top_memwords). A gate whose
# registers are many or spread is copied, one copy for each group of
# nearby registers, placed at the group's centre and sharing the gate's
# clock, enable and test enable, so that a gate's own net needs no tree.
# Every gate becomes master_name, since a gate's own delay is then what
# its registers stand behind the free ones.
proc clock_gate_clone {max_sinks max_span_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock gate master $master_name not found"
  }
  set gates 0
  set copies 0
  set nudged 0
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    incr gates
    set gated [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {![llength $items]} {
      continue
    }
    set groups [clock_gate_groups $items $max_sinks [expr {int($max_span_um * $dbu)}]]
    set inputs {}
    foreach pin {CLK ENA SE} {
      lappend inputs $pin [[$inst findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        foreach {pin input} $inputs {
          [$gate findITerm $pin] connect $input
        }
        [$gate findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      # Two gates whose groups have one centre would share a location, and
      # the tree builder then leaves one of their clock pins unconnected
      # (run top_replay_c46b3bb: g_column[1].u_column/_5814_ beside _5812_,
      # eight registers without a clock). A gate whose place is taken moves
      # along the row by its own width.
      set gate_x [expr {$x - [$master getWidth] / 2}]
      set gate_y [expr {$y - [$master getHeight] / 2}]
      if {[dict exists $taken "$gate_x $gate_y"]} {
        incr nudged
      }
      while {[dict exists $taken "$gate_x $gate_y"]} {
        incr gate_x [$master getWidth]
      }
      dict set taken "$gate_x $gate_y" 1
      $gate setLocation $gate_x $gate_y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts [format "clock: %d clock gates, %d copies for groups of at most %d registers within %.0f um, all %s; %d moved off a taken place" \
    $gates $copies $max_sinks $max_span_um $master_name $nudged]
}

# Every clock gate and register has a net on its clock pin. The tree
# builder drops a sink without a warning when another sink's clock pin
# has the same location.
proc clock_check_sinks {} {
  set block [ord::get_db_block]
  set missing {}
  set checked 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICG|SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    incr checked
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend missing [$inst getName]
    }
  }
  if {$checked == 0} {
    error "clock_check_sinks: no clock gate or register found"
  }
  if {[llength $missing]} {
    error "clock_check_sinks: [llength $missing] of $checked clock gates and registers without a clock net, first [lrange $missing 0 3]"
  }
  puts "clock: $checked clock gates and registers, each with a clock net"
}

# Mean clock arrival at registers behind a clock gate and at the others.
proc clock_report_gated {clock} {
  set block [ord::get_db_block]
  set gated_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} {
          lappend queue [[$sink findITerm Y] getNet]
        } else {
          dict set gated_pins "[$sink getName]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
  set gated {}
  set free {}
  foreach pin [clock_top_sinks $clock] {
    set arrival [clock_arrivals [list $pin]]
    if {![llength $arrival]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[dict exists $gated_pins "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  puts [format "latency %-6s gated %6d mean %7.1f ps, free %6d mean %7.1f ps" \
    $clock [llength $gated] [clock_mean $gated] [llength $free] [clock_mean $free]]
}

# The tree builder balances the clock gates' copies as sinks, so every
# gated register trails the free ones by the gate's own delay: 37 to 39 ps
# at SS after the tree in the trials of the tree builder's options
# (cclk gated 535.1 ps mean, free 495.7 ps). Each leaf net's free registers
# get one buffer of their own, placed at their centre, so that they sit one
# cell behind the leaf as the gated registers do. Returns the count.
proc clock_delay_free {clock cell} {
  set block [ord::get_db_block]
  set root [$block findNet ${clock}_root]
  if {$root eq "NULL"} {
    error "clock_delay_free: net ${clock}_root not found"
  }
  # Walk the tree through its buffers; a register clock pin on one of its
  # nets is free, one behind a clock gate is not reached.
  set groups [dict create]
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  set added 0
  dict for {net_name pins} $groups {
    set sum_x 0
    set sum_y 0
    set names {}
    foreach iterm $pins {
      set box [$iterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
    set wanted [dict create]
    foreach name $names {
      dict set wanted $name 1
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && $db_pin ne "" &&
          [dict exists $wanted "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != [llength $names]} {
      error "clock_delay_free: [llength $loads] of [llength $names] register pins found on $net_name"
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $loads \
      -location $location -buffer_name ${clock}_free_$added -net_name ${clock}_free_net_$added
    incr added
  }
  estimate_parasitics -placement
  puts [format "clock: %-5s %d free register groups behind a %s" $clock $added $cell]
  return $added
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc clock_report_latency {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values [clock_arrivals [clock_top_sinks $name]]
    if {[llength $values]} {
      set sorted [lsort -real $values]
      puts [format "latency %-6s top sinks %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
        $name [llength $values] [lindex $sorted 0] [clock_mean $values] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    set totals {}
    foreach item [clock_partition_pins $name] {
      lassign $item pin view_ps
      lappend totals [expr {[get_property $pin arrival_max_rise] + $view_ps}]
    }
    if {[llength $totals]} {
      set sorted [lsort -real $totals]
      puts [format "latency %-6s partitions %3d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps (view included)" \
        $name [llength $totals] [lindex $sorted 0] [clock_mean $totals] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
}
