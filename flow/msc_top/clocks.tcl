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
