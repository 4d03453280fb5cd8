# ============================================================================
# pins.tcl  Pin slots on routing tracks along die edges
# ============================================================================

# Ports that match the patterns, in pattern order and bit order.
proc pin_group {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    foreach name $matched {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Every track of the layers along one edge, between lo and hi (um along the
# edge), as {position layer} sorted by position. East and west edges take
# horizontal layers, north and south edges vertical ones.
proc pin_edge_slots {edge layers lo_um hi_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set lo [expr {round($lo_um * $dbu)}]
  set hi [expr {round($hi_um * $dbu)}]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    foreach position $positions {
      if {$position >= $lo && $position <= $hi} {
        lappend slots [list $position $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Pins spread evenly over the slots in order: from north to south on east
# and west edges, from the given end on north and south edges.
proc pin_place_edge {edge pins slots length_um {reverse 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_count [llength $pins]
  set slot_count [llength $slots]
  if {$pin_count > $slot_count} {
    error "$edge edge: $pin_count pins for $slot_count slots"
  }
  if {$edge in {east west} || $reverse} {
    set slots [lreverse $slots]
  }
  set used {}
  for {set i 0} {$i < $pin_count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * $slot_count / $pin_count)}]]
    lassign $slot position layer_name
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [expr {$position / double($dbu)}]
    switch $edge {
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length_um / 2}] $along]
              set size [list $length_um $width] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length_um / 2}] $along]
              set size [list $length_um $width] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $length_um / 2}]]
              set size [list $width $length_um] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $length_um / 2}]]
              set size [list $width $length_um] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    dict incr used $layer_name
  }
  return $used
}

# One log line per edge: pins against slots, by layer.
proc pin_report_edge {edge pins slots used} {
  set by_layer {}
  foreach slot $slots {
    dict incr by_layer [lindex $slot 1]
  }
  set detail {}
  dict for {layer count} $by_layer {
    set taken [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
    lappend detail "$layer $taken/$count"
  }
  set share [expr {[llength $slots] ? 100.0 * [llength $pins] / [llength $slots] : 0}]
  puts [format "pin slots %-5s %5d pins on %5d tracks (%4.1f%%): %s" \
    $edge [llength $pins] [llength $slots] $share [join $detail {, }]]
}
