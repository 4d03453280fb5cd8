# ============================================================================
# picture.tcl  Cell boxes of the placed partition for its picture
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

kit_read_lefs
read_db $build/4_place.odb

# OpenROAD's save_image writes nothing in a headless session here
# (GUI-0078), so the boxes go to a text file that KLayout draws.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Gated nets
# ----------------------------------------------------------------------------

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gated_nets [[[$inst findITerm GCLK] getNet] getName] 1
  }
}

# ----------------------------------------------------------------------------
# Boxes by kind
# ----------------------------------------------------------------------------

set path [file join $build picture boxes.txt]
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle [box_line die [$block getDieArea]]
puts $handle [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    ICG*     { set kind gate }
    TAPCELL* { set kind tap }
    BUF* -
    HB*      { set kind buffer }
    SDF* {
      set clock_net [[$inst findITerm CLK] getNet]
      set kind [expr {[dict exists $gated_nets [$clock_net getName]] ? "gated_flop" : "flop"}]
    }
    default  { set kind logic }
  }
  puts $handle [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $handle [box_line pin [$bpin getBBox]]
  }
}
close $handle
puts "picture boxes $path"
