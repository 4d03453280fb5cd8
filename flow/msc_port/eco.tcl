# ============================================================================
# eco.tcl  Timing repair on routed parasitics, one mode
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl
source flow/msc_port/hold_report.tcl

set mode      $::env(MODE)
set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set sdc       [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set start     [clock milliseconds]

# Sign-off's extraction read the core inputs 15 ps slower than the flow's
# on the first routed run, so the functional repair keeps this much.
set eco_setup_margin_ps 20

kit_read_lefs
kit_read_libs $repair_corners
read_db $source_db
kit_set_rc
kit_dont_use
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Routed wires cost up to 17 ps of hold against the placement estimate that
# the repair after the trees used, so timing is repaired again here on the
# extracted wires, at both corners. The SPEF comes from a session of its
# own, because extraction in this one left wires that the detailed router
# then read as broken (977,092 violations on the first ECO run).
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)
}

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read ahead of the wires, it chose a register 17 ps early
# on cclk, and the core inputs then had that much more slack than in
# sign-off.
set ::clock_tree_built 1
# In shift, port inputs read 26 ps more hold here than in sign-off
# (c_rsp_tag[10]: +24.7 ps here, -1.1 ps in run port_final_f5edf11, also
# with FF alone loaded), because each session takes another register as
# the mean arrival. The shift SDC lowers their minimum input delay by this
# margin for the repair.
if {$mode eq "shift"} {
  set ::port_hold_margin_ps 30
}
read_sdc $sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock gates are barred from repair, and a gate high in its tree sees a
# core input late against its own clock pin. A gate whose enable misses
# setup takes a faster flavour of the same footprint, so no wire moves.
set flavours {R L SL}
set gates_swapped 0
if {$mode eq "func"} {
  foreach inst [$block getInsts] {
    if {![regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
      continue
    }
    set pin [get_pins [$inst getName]/ENA]
    foreach faster [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
      set paths [find_timing_paths -path_delay max -to $pin]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $eco_setup_margin_ps} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $stem$faster]
      incr gates_swapped
    }
  }
}
puts "eco $mode: $gates_swapped clock gate flavour swaps"

# The last flop of a chain can lie 100 um from its scan_out pin, and its
# wire reached 339 ps of slew at SS against Liberty's 320 ps. Buffering it
# here left a neighbouring flop pin without router access (DRT-1231), so
# the flop takes the SLVT flavour of its footprint instead.
set chain_ends 0
if {$mode eq "func"} {
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        set flop [$source getInst]
        if {[$source isOutputSignal] && [regexp {^(SDF\w+_ASAP7_75t_)(L|R)$} [[$flop getMaster] getName] -> stem]} {
          $flop swapMaster [[ord::get_db] findMaster ${stem}SL]
          incr chain_ends
        }
      }
    }
  }
}
puts "eco $mode: $chain_ends chain end flops to SLVT"

# Routed wires take some nets of the response FIFOs past Liberty's 320 ps
# slew limit, which the placement estimate did not show, so slew and
# capacitance are repaired on the extracted wires first.
if {$mode eq "func"} {
  if {[catch {repair_design -slew_margin 5} message]} {
    puts "eco func: slew repair stopped: $message"
  }
}

# A net that the shift ECO routed again can lack the global route that setup
# repair rebuilds its tree from (RSZ-0074). The repair is then given up with a
# line in the log, since setup is already positive and sign-off judges it.
# Buffers are not removed, so that the shift stage's hold buffers stay.
if {$mode eq "func"} {
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffering -skip_buffer_removal} message]} {
    puts "eco func: setup repair stopped: $message"
  }
}
kit_dont_use 1
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0

# Only new and resized cells move. Every net that reaches one loses its
# wires and is routed again.
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
  set release [open $::env(ECO_RELEASE)]
  set released [split [string trim [read $release]] "\n"]
  close $release
  foreach name $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco $mode: no instance $name on the release list"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco $mode: [llength $released] cells on the release list"
}
puts [format "eco %s: %d cells added or resized, %d nets routed again" $mode [llength $added] [dict size $touched]]
kit_connect_supplies

# Without a change the routed database is written as it came.
if {[llength $added]} {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$mode.rpt
  kit_stage_time eco_repair $start

  # The router can stop with DRT-1231 on a pin of a cell beside a moved one,
  # on a net that the ECO did not touch. The cell is then written to the
  # release list, and the stage runs again from its input with that cell's
  # nets routed again too.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/reports/route_drc_eco_$mode.rpt -droute_end_iter $route_end_iteration -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[info exists ::env(ECO_RELEASE)] && [llength $blocked]} {
      set release [open $::env(ECO_RELEASE) a]
      foreach {line pin} $blocked {
        puts $release [string range $pin 0 [expr {[string last / $pin] - 1}]]
        puts "eco $mode: route stopped at $pin"
      }
      close $release
    }
    error $message
  }
  kit_stage_time eco_detailed_route $start
} else {
  global_route -end_incremental
}

check_antennas -report_file $build/reports/antenna_eco_$mode.rpt
report_hold_share
kit_write_checkpoint $target_db
kit_stage_time eco_$mode $start
