# ============================================================================
# place.tcl  Top port buffers, global and detailed placement
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $build/3_pdn.odb
read_sdc $sdc_func
top_tied_gates_open
kit_set_rc
kit_dont_use

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# ABC limits fanout with a chain of buffers, each driving nine loads and the
# next buffer. The tag pipeline's bank select (u_tag_pipe/bank_read) ran
# through seven of them in series, about 400 ps of its path after the tree (run
# top_tclk_muxes). They are removed here, and repair_design and the setup
# repair below build each net's buffer tree from its placement. The
# arbiter keeps its own, since its paths among themselves are left out of
# the setup repair (below): with them removed too, those paths missed by
# 107.4 ps after placement (run top_remove_buffers).
set buffers_before [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
set synthesis_buffers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  if {![string match u_core/u_arbiter/* [get_full_name $cell]]} {
    lappend synthesis_buffers $cell
  }
}
if {$synthesis_buffers eq ""} {
  error "no synthesis buffers found outside the arbiter"
}
remove_buffers {*}$synthesis_buffers
set buffers_after [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
puts "placement: [expr {$buffers_before - $buffers_after}] synthesis buffers removed, $buffers_after kept in the arbiter"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_start [clock milliseconds]
global_placement {*}$place_modes -density $place_density -pad_left 1 -pad_right 1
kit_stage_time global_placement $place_start

# ----------------------------------------------------------------------------
# Feed-through fence
# ----------------------------------------------------------------------------

# The feed-through cells join the strip only now, because the global placer
# diverges on a region this narrow (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion ft_strip]
# The first register behind ft_in[0], past its port buffer, names the
# feed-through's hierarchy.
set net [[$block findBTerm {ft_in[0]}] getNet]
set ft_prefix ""
for {set hop 0} {$hop < 4 && $ft_prefix eq ""} {incr hop} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string first / [$inst getName]] > 0} {
      set ft_prefix [regsub {/[^/]+$} [$inst getName] {}]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
    break
  }
  if {$next ne "NULL"} {
    set net $next
  }
}
if {$region eq "NULL" || $ft_prefix eq ""} {
  error "no feed-through strip or no feed-through registers behind ft_in"
}
set group [odb::dbGroup_create $region ft_strip]
set fenced 0
foreach inst [$block getInsts] {
  if {[string first "$ft_prefix/" [$inst getName]] == 0} {
    $group addInst $inst
    incr fenced
  }
}

# The second stage is found by walking back from each ft_out port through
# its buffer and inverter to the register. Those cells go to the strip's
# north end, beside ft_out, and the rest (the first stage and its
# inverters) to the south end, beside ft_in. The full pclk cycle between
# the stages then crosses the die, and each port path keeps its 350 ps.
set north [dict create]
foreach bterm [$block getBTerms] {
  if {![string match {ft_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set hop 0} {$hop < 6 && $net ne "NULL"} {incr hop} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string first "$ft_prefix/" [$driver getName]] == 0} {
      dict set north [$driver getName] 1
    }
    if {[string match {*DF*} [[$driver getMaster] getName]]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Each end takes its cells in their global order, four abreast over
# strip_end_um of the strip.
set box [lindex [$region getBoundaries] 0]
set strip_x0 [$box xMin]
set strip_y0 [$box yMin]
set strip_y1 [$box yMax]
set lane [expr {([$box xMax] - $strip_x0) / 4}]
set end_span [expr {round($strip_end_um * $dbu)}]
set south_order {}
set north_order {}
foreach inst [$group getInsts] {
  set entry [list [lindex [$inst getLocation] 1] $inst]
  if {[dict exists $north [$inst getName]]} {
    lappend north_order $entry
  } else {
    lappend south_order $entry
  }
}
foreach order [list $south_order $north_order] base [list $strip_y0 [expr {$strip_y1 - $end_span}]] {
  set count [llength $order]
  set rank 0
  foreach pair [lsort -integer -index 0 $order] {
    set y [expr {$base + int(double($rank) / $count * ($end_span - 1000))}]
    [lindex $pair 1] setLocation [expr {$strip_x0 + ($rank % 4) * $lane}] $y
    incr rank
  }
}
puts "placement: $fenced cells of $ft_prefix fenced into the feed-through strip,\
  [llength $south_order] at the ft_in end and [llength $north_order] at the ft_out end"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches about 25,000 scan flops and clock gates. repair_design
# rebuilds the Steiner tree of a net that size after each buffer and had
# not finished it after 25 minutes, so the tree is built here by location.
# Loads are taken in strips, south to north and back, and each run of
# group loads gets a buffer at its centre.
proc buffer_by_location {net_name group strip_um cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_um * $dbu)}]
  set keyed {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $y $pin]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set buffers {}
  for {set first 0} {$first < [llength $sorted]} {incr first $group} {
    set members [lrange $sorted $first [expr {$first + $group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 2]
      incr sum_y [lindex $item 3]
    }
    set count [llength $members]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    set name ${prefix}_[llength $buffers]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] \
      -load_pins [lmap item $members {lindex $item 4}] -location $location -buffer_name $name
    lappend buffers $name
  }
  return $buffers
}

set scan_start [clock milliseconds]
set leaves [buffer_by_location scan_en 32 20.0 BUFx4_ASAP7_75t_L scan_en_leaf]
set branches [buffer_by_location scan_en 16 80.0 BUFx8_ASAP7_75t_L scan_en_branch]
set root [buffer_by_location scan_en 64 1000.0 BUFx12_ASAP7_75t_L scan_en_root]
puts "placement: scan_en tree of [llength $root] root, [llength $branches] branch and [llength $leaves] leaf buffers"
kit_stage_time scan_enable $scan_start

# ----------------------------------------------------------------------------
# Launch registers of the partition inputs
# ----------------------------------------------------------------------------

# A register between a source in the core and partition pins at the die's
# edge has the same wirelength wherever it stands on the way, so the placer
# leaves it where the density spreading puts it. The side's response tag
# registers stood 280 um east of the partitions they drive (x = 404 um
# against pins at x = 125 um) and missed by up to 70.6 ps, while their
# inputs had 438 ps to spare (run top_place_two_rounds). Each register
# whose outputs reach, through buffers and inverters only, nothing but
# partition pins, whose input comes from another register through buffers
# and inverters only, and whose input has launch_slack_ps of slack or
# more, is therefore moved to the centre of those pins, with the buffers
# and inverters behind it at the centres of their own pins. Registers with
# logic before them stay: moved too, the response header registers (a
# select before each) and the snoop engine's output registers missed at
# their inputs after placement (run top_remove_buffers).
proc place_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc place_is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc place_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Partition pins behind inst's output, or {} if anything else is reached.
# Repeaters on the way are collected in the array named by repeaters_var.
proc place_partition_leaves {inst repeaters_var} {
  upvar 1 $repeaters_var repeaters
  set net [place_output_net $inst]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    return {}
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      lappend leaves $iterm
    } elseif {[place_is_repeater $load]} {
      set below [place_partition_leaves $load repeaters]
      if {$below eq ""} {
        return {}
      }
      set repeaters($load) $below
      lappend leaves {*}$below
    } else {
      return {}
    }
  }
  return $leaves
}

# The instance that drives inst's input pin_name, past buffers and
# inverters, or NULL.
proc place_input_source {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  set net [$iterm getNet]
  for {set hop 0} {$hop < 6 && $net ne "NULL"} {incr hop} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![place_is_repeater $driver]} {
      return $driver
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return "NULL"
}

proc place_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_launch_registers {launch_slack_ps} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock] || [[$part getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      for {set hop 0} {$hop < 6 && $net ne "NULL"} {incr hop} {
        set driver "NULL"
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        if {[place_is_flop $driver]} {
          dict set flops [$driver getName] $driver
          break
        }
        if {![place_is_repeater $driver]} {
          break
        }
        set net "NULL"
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  set moved 0
  set cells 0
  dict for {name flop} $flops {
    set d_pin [get_pins -quiet [get_full_name [sta::find_instance $name]]/D]
    if {$d_pin eq ""} {
      continue
    }
    set slack [get_property $d_pin slack_max]
    if {$slack eq "" || $slack < $launch_slack_ps} {
      continue
    }
    set source [place_input_source $flop D]
    if {$source eq "NULL" || ![place_is_flop $source]} {
      continue
    }
    array unset repeaters
    set leaves [place_partition_leaves $flop repeaters]
    if {$leaves eq ""} {
      continue
    }
    $flop setLocation {*}[place_centre $leaves]
    incr moved
    foreach repeater [array names repeaters] {
      $repeater setLocation {*}[place_centre $repeaters($repeater)]
      incr cells
    }
  }
  puts "placement: $moved launch registers and $cells repeaters moved to their partition pins"
}

set move_start [clock milliseconds]
estimate_parasitics -placement
place_launch_registers $launch_slack_ps
kit_stage_time launch_registers $move_start

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Repair comes after the feed-through cells have moved, so the long nets
# between the stages are buffered where they now run.
set place_start [clock milliseconds]
# Synthesis maps each constant to one shared tie cell (hilomap -singleton),
# and in run top_grid_d95a6bc one tie-low cell drove 1,154 AO21 inputs in
# the port columns at 35 ns of slew. Each load now gets a tie cell of its
# own beside it.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set ties_before [llength [get_cells -quiet -hierarchical -filter "ref_name == [lindex [split $tie_pin /] 0]"]]
  repair_tie_fanout -separation 0.5 $tie_pin
  set ties_after [llength [get_cells -quiet -hierarchical -filter "ref_name == [lindex [split $tie_pin /] 0]"]]
  puts "tie fanout: $tie_pin $ties_before cells before, $ties_after after"
}
estimate_parasitics -placement
repair_design
kit_stage_time repair_design $place_start

# Repair buffers that land between partitions need more than the default
# reach to find a row.
set place_start [clock milliseconds]
detailed_placement -max_displacement {2000 400}
kit_stage_time detailed_placement $place_start

# ----------------------------------------------------------------------------
# Port path repair
# ----------------------------------------------------------------------------

# Setup repair serves the port budgets and the long cclk wires: the
# configuration bus and the response broadcast out to the far partitions,
# and the partition outputs into the port columns. Paths from the arbiter
# back to itself are excluded for this pass only, because they miss by
# logic depth, which buffering cannot close, and would hold the repair for
# hours. They are reported below under the full constraints. Buffer
# removal is left out: with it, the repair took the buffers off nets such
# as the response broadcast to the four partitions of a side (an INVx3
# into 59.6 fF, 730 ps of slew) and ended at -113.3 ps with 1,898 failing
# endpoints; repaired again without it, the same placement reached
# -105.0 ps with 35 (runs top_place_memwords and top_place_rerepair).
# One round ends with about 1,850 endpoints failing (-94.4 ps, run
# top_rsp_headers); a second round on the legalised result took the same
# placement to -70.3 ps and -1,897.6 ps in all (run top_place_rerepair2),
# so the repair runs twice.
set place_start [clock milliseconds]
estimate_parasitics -placement
set arbiter {}
foreach cell [all_registers -cells] {
  if {[string match u_core/u_arbiter/* [get_full_name $cell]]} {
    lappend arbiter $cell
  }
}
set_false_path -from $arbiter -to $arbiter
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -skip_buffer_removal
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -skip_buffer_removal
unset_path_exceptions -from $arbiter -to $arbiter
puts "placement: setup repair in two rounds with [llength $arbiter] arbiter registers excluded among themselves"
detailed_placement -max_displacement {2000 400}
check_placement -verbose
kit_stage_time port_repair $place_start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
puts [format "placement: %d cells, %.1f um2" $cells $cell_area]

# Worst and total negative slack of each clock at SS, ideal clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "clock %-6s wns %8s ps  tns %10.1f ps  failing endpoints %d" $name $wns $tns [llength $paths]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_unit_paths cclk 12 $build/reports/cclk_units.rpt

kit_write_checkpoint $build/4_place.odb
kit_stage_time place $start
