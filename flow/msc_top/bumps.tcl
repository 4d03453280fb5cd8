# ============================================================================
# bumps.tcl  Bump feed points of the top grid
# ============================================================================

# The chip feeds the grid through flip-chip bumps on a 50 um array centred
# on the die, with VDD and VSS alternating along rows and columns (a
# checkerboard). Each 16 um pad lands on every M9 strap of its rail that
# lies under it, and is modelled as three points on each such strap, which
# sign-off takes as [power] sources. The array is centred so that no edge
# band of the die is left without bumps of either rail. With the rails in
# alternate columns, each rail's bumps stood 100 um apart across the die,
# and the membuf's register files lay between two VDD columns: an IR trial
# on the routed database of run top_grid_d95a6bc with the grid of
# 919a288 read 3.07% on VDD and 2.26% on VSS in columns, and 2.74% and
# 2.53% in the checkerboard.
#
# Sourced with the grid database loaded (flow/msc_top/power_sources.tcl).
set bump_pitch_um 50.0
set bump_pad_um   16.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

set columns [expr {int(floor(($die_w - $bump_pad_um) / $bump_pitch_um)) + 1}]
set rows    [expr {int(floor(($die_h - $bump_pad_um) / $bump_pitch_um)) + 1}]
set x0 [expr {($die_w - ($columns - 1) * $bump_pitch_um) / 2.0}]
set y0 [expr {($die_h - ($rows - 1) * $bump_pitch_um) / 2.0}]

set lines {}
foreach net {VDD VSS} first_column {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] == 0} {
    error "no M9 strap of $net"
  }

  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $bump_pitch_um}]
    set landed {}
    foreach strap $straps {
      if {abs($strap - $x) <= ($bump_pad_um - $m9_width_um) / 2.0} {
        lappend landed $strap
      }
    }
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $first_column} {
        continue
      }
      set y [expr {$y0 + $row * $bump_pitch_um}]
      if {[llength $landed] == 0} {
        error "the $net bump at x $x um lands on no M9 strap"
      }
      foreach strap $landed {
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set handle [open $build/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle
puts "grid: $columns by $rows bumps, feed points written to $build/power_sources.toml"
