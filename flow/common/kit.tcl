# ============================================================================
# kit.tcl  ASAP7 views, corners and parasitics for OpenROAD stages
# ============================================================================

set kit_platform   $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir    build/kit/lib
set kit_vt_tags    {L R SL}
set kit_tech_lef   $kit_platform/lef/asap7_tech_1x_201209.lef
set kit_site       asap7sc7p5t
set kit_tap_cell   TAPCELL_ASAP7_75t_L
set kit_tie_high   {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low    {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc kit_lib_files {corner} {
  global kit_lib_dir kit_vt_tags
  set files {}
  foreach vt $kit_vt_tags {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
      if {![file exists $file]} {
        error "missing Liberty $file (run make kit-libs)"
      }
      lappend files $file
    }
  }
  return $files
}

proc kit_read_lefs {{extra {}}} {
  global kit_platform kit_tech_lef kit_vt_tags
  read_lef $kit_tech_lef
  foreach vt $kit_vt_tags {
    read_lef $kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra {
    read_lef $lef
  }
}

# One corner is read plainly. Several get define_corners, so that
# report_checks -corner and read_spef -corner work in the same session.
proc kit_read_libs {corners {extra {}}} {
  global kit_platform
  source $kit_platform/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    set libs [kit_lib_files $corner]
    if {[dict exists $extra $corner]} {
      lappend libs {*}[dict get $extra $corner]
    }
    foreach lib $libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set libs [kit_lib_files $corner]
    if {[dict exists $extra $corner]} {
      lappend libs {*}[dict get $extra $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics and cell choice
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, which is M1-like. Trees are
# built on M5 here, so clock nets take M5's resistance.
proc kit_set_rc {} {
  global kit_platform
  source $kit_platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Flops without a scan twin, and resets without a scan flop, stay out.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DHLx*
  DLLx*
}

# The HB delay cells match *xp* and are freed only for hold repair.
proc kit_dont_use {{free_hold_cells 0}} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
  if {$free_hold_cells} {
    unset_dont_use [get_lib_cells HB*]
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Run after every step that adds cells (buffers, taps, scan repeaters).
proc kit_connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

proc kit_output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ABC maps for delay and takes SLVT wherever it is a little faster. Cells
# with more than margin_ps of setup slack go back to LVT, which has the same
# footprint. Cells that then end up under half the margin return to SLVT.
# Slack is read for every candidate before any swap, so timing is updated
# once a pass and not once a cell.
proc kit_recover_vt {margin_ps} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
      continue
    }
    set lvt [$db findMaster ${stem}_ASAP7_75t_L]
    if {$lvt ne "NULL" && [kit_output_slack $inst] > $margin_ps} {
      lappend candidates [list $inst [$inst getMaster] $lvt]
    }
  }
  foreach item $candidates {
    lassign $item inst slvt lvt
    $inst swapMaster $lvt
  }
  set restore {}
  foreach item $candidates {
    lassign $item inst slvt lvt
    if {[kit_output_slack $inst] < $margin_ps / 2.0} {
      lappend restore $item
    }
  }
  foreach item $restore {
    lassign $item inst slvt lvt
    $inst swapMaster $slvt
  }
  puts [format "vt recovery: %d SLVT cells with over %s ps of slack to LVT, %d of them back" \
    [llength $candidates] $margin_ps [llength $restore]]
}

# Standard cells by threshold flavour (taps and fill left out), against the
# specification's SLVT share of at most 28%.
proc kit_report_cells {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] || [string match TAPCELL* $name]} {
      continue
    }
    dict incr counts $flavour
    incr total
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
    }
  }
  set share {}
  foreach flavour {L R SL} {
    lappend share [format "%sVT %.1f%%" $flavour [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0}]]
  }
  puts [format "cells %d, flops %d: %s" $total $flops [join $share {, }]]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc kit_write_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "checkpoint $path"
}

proc kit_stage_time {label start} {
  puts [format "stage %-16s %6.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}
