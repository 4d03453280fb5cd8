# ============================================================================
# abstract.tcl  LEF and Liberty of msc_port for the top
# ============================================================================

source flow/common/kit.tcl

set source_db $::env(PORT_DB)
set port_sdc  $::env(PORT_SDC)
set corner    $::env(CORNER)
set out_dir   $::env(ABSTRACT_DIR)
set start     [clock milliseconds]

# ----------------------------------------------------------------------------
# Partition database, one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow corner's clock-to-output.
kit_read_libs $corner
read_db $source_db

# ----------------------------------------------------------------------------
# Constraints without the driving cell
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# partition's set_driving_cell commands are left out here, continued lines
# included.
set handle [open $port_sdc r]
set text [regsub -all {\\\n\s*} [read $handle] " "]
close $handle
set lines {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
# A database with the partition's trees (clkbuf_* buffers) is timed with
# propagated clocks. PORT_CTS=0 or 1 overrides the guess.
set block [ord::get_db_block]
if {[info exists ::env(PORT_CTS)]} {
  set ::clock_tree_built [expr {$::env(PORT_CTS) ? 1 : 0}]
} else {
  set ::clock_tree_built 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set ::clock_tree_built 1
      break
    }
  }
}
eval [join $lines "\n"]

# ----------------------------------------------------------------------------
# Ideal clocks before the partition's tree
# ----------------------------------------------------------------------------

# Before its tree is built, each clock multiplexer of the partition drives
# about 4,000 sinks alone, which the view would carry as 3 ns of clock tree
# path. In this session only, the sinks are moved onto the clock port and
# the clock wires get no resistance, so the view's clocks are ideal like
# the top's until the partition has a tree.
if {!$::clock_tree_built} {
  set moved 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      set port_net [$bterm getNet]
      foreach iterm [$port_net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal]} {
              $sink disconnect
              $sink connect $port_net
              incr moved
            }
          }
        }
      }
    }
  }
  puts "abstract: $moved clock sinks moved onto their ports"
}

# A floorplan has no wires to estimate, a placed partition has, and a
# routed one is extracted with the platform's rules.
kit_set_rc
if {!$::clock_tree_built} {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  file mkdir $out_dir/$corner
  write_spef $out_dir/$corner/msc_port.spef
  read_spef $out_dir/$corner/msc_port.spef
  puts "abstract: parasitics extracted from the routed partition"
} else {
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      estimate_parasitics -placement
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $out_dir/$corner
write_timing_model -library_name msc_port_$corner -cell_name msc_port $out_dir/$corner/msc_port.lib
puts "liberty $out_dir/$corner/msc_port.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/msc_port.lef
  puts "lef $out_dir/msc_port.lef"
}

kit_stage_time abstract_$corner $start
