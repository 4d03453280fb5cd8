# ============================================================================
# repair.tcl  Timing repair after the trees, one mode
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/msc_port/settings.tcl
source flow/msc_port/hold_report.tcl

set mode      $::env(MODE)
set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set sdc       [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set start     [clock milliseconds]

kit_read_lefs
kit_read_libs $repair_corners
read_db $source_db
set ::clock_tree_built 1
read_sdc $sdc
kit_set_rc
kit_dont_use
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Shift clock alignment
# ----------------------------------------------------------------------------

# Register clock pins below a net, through clock buffers, inverters and
# clock gates
proc tree_clock_pins {root_net} {
  set pins {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DLL* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
      } elseif {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# The multiplexer's output net is the one that leaves its instance group.
proc mux_root_net {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![string match $prefix/* [[$load getInst] getName]]} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "no output net leaves $prefix"
}

# Late SS arrival of the rising edge at each pin: mean, earliest, latest
proc arrival_spread {pins} {
  set sum 0.0
  set low 1e30
  set high -1e30
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high]
}

proc report_shift_window {trees} {
  set all {}
  foreach {tree pins} $trees {
    lassign [arrival_spread $pins] mean low high
    puts [format "shift sinks %-4s %5d  mean %7.1f ps  from %7.1f to %7.1f ps" $tree [llength $pins] $mean $low $high]
    lappend all {*}$pins
  }
  lassign [arrival_spread $all] mean low high
  puts [format "shift window %.1f ps (%.1f to %.1f ps)" [expr {$high - $low}] $low $high]
  return [list $mean $low $high]
}

# In shift both trees hang from the tclk pin through their multiplexers.
# The tree with the shorter insertion gets delay buffers on its tclk branch
# ahead of the multiplexer, until the two means lie within half a buffer.
# Plain buffers are used, because the HB cells are kept for hold repair.
# A second shift pass finds the branch delay in place and only reports.
set aligned 0
foreach inst [$block getInsts] {
  if {[string match *tclk_*_delay* [$inst getName]]} {
    incr aligned
  }
}
if {$mode eq "shift"} {
  set trees {}
  set tclk_loads {}
  foreach tree {hclk cclk} {
    set prefix u_${tree}_mux
    dict set trees $tree [tree_clock_pins [mux_root_net $prefix]]
    set tclk_net [[$block findBTerm tclk] getNet]
    foreach iterm [$tclk_net getITerms] {
      if {[string match $prefix/* [[$iterm getInst] getName]]} {
        dict set tclk_loads $tree $iterm
      }
    }
  }
  report_shift_window $trees

  set added 0
  while {!$aligned && $added < 80} {
    set means {}
    foreach tree {hclk cclk} {
      dict set means $tree [lindex [arrival_spread [dict get $trees $tree]] 0]
    }
    set gap [expr {[dict get $means hclk] - [dict get $means cclk]}]
    set early [expr {$gap > 0 ? "cclk" : "hclk"}]
    set load [dict get $tclk_loads $early]
    set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    if {$added && abs($gap) < $stage_delay / 2.0} {
      break
    }
    lassign [$load getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $shift_delay_cell -net [get_nets [[$load getNet] getName]] \
      -load_pins [get_pins $pin_name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name tclk_${early}_delay$added -net_name tclk_${early}_delay
    # Timing repair in the functional mode, where tclk is held low, would
    # otherwise take the buffer out again.
    [[scan_net_driver [$load getNet]] getInst] setDoNotTouch 1
    estimate_parasitics -placement
    set stage_delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $before}]
    incr added
  }
  puts [format "shift alignment: %d delay buffers added, %d in place" $added $aligned]
  detailed_placement
  kit_connect_supplies
  estimate_parasitics -placement
  lassign [report_shift_window $trees] mean low high
  if {$high - $low > $shift_window_ps} {
    puts [format "shift window %.1f ps exceeds %s ps" [expr {$high - $low}] $shift_window_ps]
  }
  kit_stage_time shift_alignment $start
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first with the HB delay cells barred, then hold with them free.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  kit_stage_time setup_repair $start
}
kit_dont_use 1
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -allow_setup_violations
kit_stage_time hold_repair $start

detailed_placement
check_placement -verbose
kit_connect_supplies

# ----------------------------------------------------------------------------
# Scan chain rules
# ----------------------------------------------------------------------------

# Four chains, two in each tree, none crossing trees (so no lockup latch),
# falling-edge flops first, no chain ending on a synchronizer's first stage,
# and every scan flop on a chain
set tree_of {}
foreach tree {hclk cclk} {
  foreach pin [tree_clock_pins [mux_root_net u_${tree}_mux]] {
    dict set tree_of [regsub {/CLK$} $pin {}] $tree
  }
}
set chain_faults {}
set chained 0
set chains_in {hclk 0 cclk 0}
for {set k 0} {$k < 4} {incr k} {
  lassign [scan_trace_chain "scan_in\[$k\]" "scan_out\[$k\]"] head flops tail
  incr chained [llength $flops]
  set trees {}
  set rising 0
  foreach inst $flops {
    set name [$inst getName]
    dict set trees [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "none"}] 1
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      if {$rising} {
        lappend chain_faults "chain $k: falling-edge $name after a rising-edge flop"
      }
    } else {
      set rising 1
    }
  }
  if {[dict size $trees] != 1 || [dict exists $trees none]} {
    lappend chain_faults "chain $k spans [dict keys $trees]"
  } else {
    dict incr chains_in [dict keys $trees]
  }
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $k ends on [[lindex $flops end] getName]"
  }
  puts [format "scan chain %d: %5d flops, tree %s, last %s" $k [llength $flops] [join [dict keys $trees] ,] \
    [[lindex $flops end] getName]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "chains hold $chained of $scan_flops scan flops"
}
if {[dict get $chains_in hclk] != 2 || [dict get $chains_in cclk] != 2} {
  lappend chain_faults "chains per tree: $chains_in"
}
if {[llength $chain_faults]} {
  error "scan chain rules: [join $chain_faults {; }]"
}
puts "scan chains: 4, two in each tree, $chained flops, rules met"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
kit_report_cells
report_hold_share

kit_write_checkpoint $target_db
kit_stage_time repair_$mode $start
