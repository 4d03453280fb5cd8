# ============================================================================
# check_floorplan.tcl  Placed partition against floorplan and scan targets
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set failures 0
set limits_file signoff/msc_port.limits.toml
set target_utilization 0.58
set target_height_um 74.0
set utilization_band 0.03

proc fail {what detail} {
  global failures
  puts "CHECK FAIL: $what: $detail"
  incr failures
}

proc pass {what detail} {
  puts "check $what: $detail"
}

kit_read_lefs
kit_read_libs SS
read_db $build/4_place.odb
read_sdc $sdc_func

# A case from tests/cases/ spoils the design or the settings here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# ----------------------------------------------------------------------------
# Settings against targets
# ----------------------------------------------------------------------------

set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits -> limit_top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> limit_supply_layer]} {
  fail settings "no routing layers in $limits_file"
  set limit_top_layer M1
  set limit_supply_layer M1
}

if {abs($utilization - $target_utilization) > 1e-6} {
  fail "utilization setting" "flow sizes the core for $utilization, target $target_utilization"
}
if {abs($die_height_um - $target_height_um) > 1e-6} {
  fail "outline setting" "die height $die_height_um um, plan $target_height_um um"
}
foreach {name layer} [list max_routing_layer $max_routing_layer grid_top_layer $grid_top_layer \
                           overflow_layer $overflow_layer edge_layer [lindex $edge_layers end]] {
  if {[layer_number $layer] > [layer_number $limit_top_layer]} {
    fail "routing layers" "$name is $layer, above the limit's $limit_top_layer"
  }
}
if {$grid_top_layer ne $limit_supply_layer} {
  fail "routing layers" "grid ends on $grid_top_layer, supply pins belong on $limit_supply_layer"
}
pass settings "utilization $utilization, height $die_height_um um, routing $min_routing_layer-$max_routing_layer, grid to $grid_top_layer (limit $limit_top_layer)"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set measured [expr {$cell_area / $core_area}]
if {abs($measured - $target_utilization) > $utilization_band} {
  fail utilization [format "%.1f%% placed, target %.0f%% within %.0f points" \
    [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
} else {
  pass utilization [format "%.1f%% (cells and taps %.1f um2 over core %.1f um2)" \
    [expr {100 * $measured}] $cell_area $core_area]
}
if {abs([um [$die dy]] - $die_height_um) > 0.001} {
  fail outline [format "die height %.3f um, setting %.3f um" [um [$die dy]] $die_height_um]
} else {
  pass outline [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set band [expr {round($pin_band_um * $dbu)}]
if {$outside} {
  fail "keep-out" "$outside cells outside the core rows, in the pin band or margins"
}
if {[$core xMin] - [$die xMin] < $band || [$die xMax] - [$core xMax] < $band} {
  fail "keep-out" "core reaches into the west or east pin band"
}
set strap_intrusions 0
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $grid_top_layer]} {
        incr high_wires
      }
      if {$layer eq "M6" && ([$wire xMin] < [$die xMin] + $band || [$wire xMax] > [$die xMax] - $band)} {
        incr strap_intrusions
      }
    }
  }
}
if {$strap_intrusions} {
  fail "keep-out" "$strap_intrusions M6 supply shapes in the pin band"
}
if {$high_wires} {
  fail "routing layers" "$high_wires supply shapes above $grid_top_layer"
}
if {!$outside && !$strap_intrusions} {
  pass "keep-out" "no cell or M6 strap within $pin_band_um um of the west and east edges"
}

# ----------------------------------------------------------------------------
# Pins: sides, layers and slots
# ----------------------------------------------------------------------------

proc pin_side {name} {
  if {[regexp {^(h_|hclk$|rst_h_n$|test_mode$|scan_)} $name]} {
    return west
  }
  if {[regexp {^(c_|cclk$|rst_c_n$|tclk$)} $name]} {
    return east
  }
  if {$name in {VDD VSS}} {
    return supply
  }
  return unknown
}

set track_positions {}
foreach layer_name [concat $edge_layers $overflow_layer] {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  dict set track_positions $layer_name,y [$grid getGridY]
  dict set track_positions $layer_name,x [$grid getGridX]
}

set reach [expr {round($overflow_reach_um * $dbu)}]
set used_slots {}
set counts {}
set wrong_side 0
set off_track 0
set shared 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [pin_side $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$side eq "supply"} {
        if {$layer ne $limit_supply_layer} {
          fail "supply pins" "$name has a pin on $layer"
        } else {
          incr supply_pins
        }
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge none
      }

      set allowed 0
      if {$side eq "west" && $edge eq "west" && $layer in $edge_layers} {
        set allowed 1
      }
      if {$side eq "east" && $edge eq "east" && $layer in $edge_layers} {
        set allowed 1
      }
      if {$side eq "east" && $edge in {north south} && $layer eq $overflow_layer && $cx >= [$die xMax] - $reach} {
        set allowed 1
      }
      if {!$allowed} {
        incr wrong_side
        if {$wrong_side <= 5} {
          fail "pin side" "$name ($side) on the $edge edge on $layer"
        }
        continue
      }

      set along [expr {$edge in {east west} ? $cy : $cx}]
      set axis [expr {$edge in {east west} ? "y" : "x"}]
      if {$along ni [dict get $track_positions $layer,$axis]} {
        incr off_track
        continue
      }
      set key $edge,$layer,$along
      if {[dict exists $used_slots $key]} {
        incr shared
      }
      dict set used_slots $key $name
      dict incr counts $edge,$layer
    }
  }
}
if {$wrong_side > 5} {
  fail "pin side" "$wrong_side pins in all on a wrong edge or layer"
}
if {$off_track} {
  fail "pin slots" "$off_track pins off their layer's tracks"
}
if {$shared} {
  fail "pin slots" "$shared tracks carry two pins"
}
if {!$supply_pins} {
  fail "supply pins" "no supply pin on $limit_supply_layer"
}

# Pins against tracks, per edge and layer
set lo [expr {round($corner_keepout_um * $dbu)}]
foreach edge {west east north south} {
  set detail {}
  set total_pins 0
  set total_slots 0
  set layers [expr {$edge in {east west} ? $edge_layers : [list $overflow_layer]}]
  foreach layer $layers {
    set axis [expr {$edge in {east west} ? "y" : "x"}]
    set extent [expr {$edge in {east west} ? [$die yMax] : [$die xMax]}]
    set first [expr {$edge in {east west} ? $lo : [$die xMax] - $reach}]
    set slots 0
    foreach position [dict get $track_positions $layer,$axis] {
      if {$position >= $first && $position <= $extent - $lo} {
        incr slots
      }
    }
    set pins [expr {[dict exists $counts $edge,$layer] ? [dict get $counts $edge,$layer] : 0}]
    lappend detail "$layer $pins/$slots"
    incr total_pins $pins
    incr total_slots $slots
  }
  if {$total_pins > $total_slots} {
    fail "pin slots" "$edge edge holds $total_pins pins on $total_slots tracks"
  }
  pass "pin slots" [format "%-5s %5d pins on %5d tracks (%s)" $edge $total_pins $total_slots [join $detail {, }]]
}
if {!$wrong_side} {
  pass "pin side" "head pins west, core pins east, overflow only on $overflow_layer near the east end"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro orientation" "[$inst getName] is [$inst getOrient]"
    }
  }
}
pass macros "$macros in the partition, so no orientation applies"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# From a net through repeaters to the SI pins and ports that it reaches.
proc scan_reach {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set register_clock {}
foreach clock {hclk cclk} {
  foreach inst [all_registers -clock $clock -cells] {
    dict set register_clock [[sta::sta_to_db_inst $inst] getName] $clock
  }
}

set enable_net [[$block findBTerm scan_en] getNet]

# True if the pin's net comes from scan_en through repeaters only
proc from_scan_enable {iterm} {
  global enable_net
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $enable_net} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set scan_flops 0
set plain_flops {}
set loose_enables 0
set gates 0
set loose_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![from_scan_enable [$inst findITerm SE]]} {
      incr loose_enables
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {![from_scan_enable [$inst findITerm SE]]} {
      lappend loose_gates [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "scan flops" "[llength $plain_flops] registers without scan, first [lindex $plain_flops 0]"
}
if {$loose_enables} {
  fail "scan flops" "$loose_enables SE pins not driven from scan_en"
}

# A gate whose SE is not on scan_en stops the shift clock to its flops.
if {[llength $loose_gates]} {
  fail "clock gates" "[llength $loose_gates] of $gates ICG SE pins not driven from scan_en, first [lindex $loose_gates 0]"
} else {
  pass "clock gates" "$gates, every SE from scan_en"
}

set chained 0
for {set k 0} {$k < 4} {incr k} {
  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set reached [scan_reach $in_net]
  set length 0
  set clocks {}
  set rising_seen 0
  set order_faults 0
  set last ""
  set end ""
  while 1 {
    set flops [lsearch -all -inline -index 0 $reached flop]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $flops] + [llength $ports] != 1} {
      fail "scan chain" "chain $k branches or breaks after $length flops"
      break
    }
    if {[llength $ports]} {
      set end [lindex $ports 0 1]
      break
    }
    set inst [lindex $flops 0 1]
    incr length
    set name [$inst getName]
    dict set clocks [expr {[dict exists $register_clock $name] ? [dict get $register_clock $name] : "none"}] 1
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      if {$rising_seen} {
        incr order_faults
      }
    } else {
      set rising_seen 1
    }
    set last $name
    if {$length > 100000} {
      fail "scan chain" "chain $k loops"
      break
    }
    set reached [scan_reach [[$inst findITerm QN] getNet]]
  }
  incr chained $length
  if {$end ne "scan_out\[$k\]"} {
    fail "scan chain" "chain $k from scan_in\[$k\] ends at '$end'"
  }
  if {[dict size $clocks] != 1} {
    fail "scan chain" "chain $k crosses clock trees: [dict keys $clocks]"
  }
  if {$order_faults} {
    fail "scan chain" "chain $k has $order_faults falling-edge flops after a rising-edge one"
  }
  if {[string match *stage1* $last]} {
    fail "scan chain" "chain $k ends on synchronizer stage $last"
  }
  pass "scan chain" [format "%d: %5d flops on %s, ends at %s" $k $length [join [dict keys $clocks]] $end]
}
if {$chained != $scan_flops} {
  fail "scan chain" "chains hold $chained of $scan_flops scan flops"
} else {
  pass "scan flops" "$scan_flops, all in chains, every SE from scan_en"
}

if {$failures} {
  puts "CHECK FAIL: $failures findings"
  exit 1
}
puts "check floorplan: clean"
