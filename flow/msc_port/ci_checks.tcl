# ============================================================================
# ci_checks.tcl  Constraints, supplies and macros of the placed partition
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set mode $::env(MODE)
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set failures 0

proc fail {what detail} {
  global failures
  puts "CHECK FAIL: $what: $detail"
  incr failures
}

kit_read_lefs
kit_read_libs SS
read_db $build/4_place.odb
read_sdc $sdc
kit_set_rc

# A case from tests/cases/ spoils the design or its constraints here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# check_setup prints its findings as warnings. They are counted from the
# session's own log file, which the Makefile also searches for names that
# matched nothing while the SDC was read.
set log $build/logs/check_setup_$mode.txt
file delete $log
sta::redirect_file_begin $log
check_setup -verbose
report_disabled_edges
sta::redirect_file_end
set handle [open $log]
set findings [regexp -all -inline -line {^Warning: .*$} [read $handle]]
close $handle
if {[llength $findings]} {
  foreach finding $findings {
    fail "constraints $mode" $finding
  }
} else {
  puts "check constraints $mode: check_setup clean"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    fail supplies "$floating supply pins of cells on no net"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail supplies "no net $net_name"
      continue
    }
    if {![llength [$net getBTerms]]} {
      fail supplies "$net_name has no block pin"
    }
    if {[catch {check_power_grid -net $net_name} message]} {
      fail supplies "$net_name: $message"
    }
  }
  if {!$floating} {
    puts "check supplies: every cell on VDD and VSS, grid connected"
  }

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------

  set core [$block getCoreArea]
  set macros 0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macros "[$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail macros "[$inst getName] has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail macros "[$inst getName] is not fixed"
    }
  }
  if {$unplaced} {
    fail placement "$unplaced instances unplaced"
  }
  puts "check macros: $macros in the partition"
}

if {$failures} {
  puts "CHECK FAIL: $failures findings in mode $mode"
  exit 1
}
puts "check ci $mode: clean"
