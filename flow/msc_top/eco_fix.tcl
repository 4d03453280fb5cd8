# ============================================================================
# eco_fix.tcl  The router's last violations laid again on the routed top
# ============================================================================

# The ECO's new route of the whole top ended with 15 violations after
# iteration 10 (4 shorts, 8 spacing, 3 end-of-line keep-outs; run
# top_eco_30e4af9), where the route before it had ended clean. Each
# signal net in the router's report loses its wires, and the router runs
# again on the kept guides with every other net's wires in place. A net
# name that the database does not hold stops the stage. On run
# top_eco_30e4af9 it took the 15 to 1 in 2,723 s (6 threads).

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set drc_in    $::env(DRC_IN)
set start     [clock milliseconds]
file mkdir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $source_db
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set handle [open $drc_in r]
set report [read $handle]
close $handle
set names [dict create]
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
  if {$name ni {VDD VSS}} {
    dict set names $name 1
  }
}
set destroyed 0
foreach name [dict keys $names] {
  # The report escapes brackets; the database's names may or may not.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "router violation on net $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_fix: [dict size $names] nets named in the router's report, wires of $destroyed taken off"
if {![dict size $names]} {
  puts "eco_fix: nothing to route"
}

# The router can stop with DRT-1231 at a pin beside a net that lost its
# wires (u_core/u_cfg/base_high[7][10] on the route of run
# top_repair_2de6d40, after 25 minutes). The cell goes on the release list,
# and the stage runs again from its input with that cell's nets taken off
# too, as in the partition's ECO.
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
  set handle [open $::env(ECO_RELEASE)]
  set released [split [string trim [read $handle]] "\n"]
  close $handle
  set freed 0
  foreach name $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_fix: no instance $name on the release list"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "eco_fix: [llength $released] cells on the release list, wires of $freed more nets taken off"
}

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $build/reports/5_7_eco_fix_drc.rpt \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[info exists ::env(ECO_RELEASE)] && [llength $blocked]} {
    set handle [open $::env(ECO_RELEASE) a]
    foreach {line pin} $blocked {
      puts $handle [string range $pin 0 [expr {[string last / $pin] - 1}]]
      puts "eco_fix: route stopped at $pin"
    }
    close $handle
  }
  error $message
}
kit_stage_time eco_fix_detailed_route $start

set violations [check_antennas -report_file $build/reports/5_7_eco_fix_antennas.rpt]
puts "antenna: $violations nets over the ratio after the fix route"
kit_write_checkpoint $target_db
kit_stage_time eco_fix $start
