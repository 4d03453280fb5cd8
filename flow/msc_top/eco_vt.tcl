# ============================================================================
# eco_vt.tcl  Threshold-voltage ECO on the routed top (setup in func at SS)
# ============================================================================

# After the ECO route, sign-off of run top_eco_30e4af9 read setup func SS
# -513.9 ps at 5,052 endpoints. Its worst path (the tag pipe's bank select
# through the read OR, a way decoder and the correction into r3_corr) ran
# through LVT and RVT cells for about half of its cell delay. Every ASAP7
# cell has the same layout, pins and size in LVT, RVT and SLVT, so a swap
# needs no placement and no routing, only a new GDS: this stage keeps every
# wire of the routed database.
#
# Cells on the failing setup paths are scored by the slack of the paths
# that run through them, worst paths counting most, and the best scored are
# swapped to SLVT, a share of the budget in each pass, timing updated in
# between. The budget keeps SLVT at most ECO_VT_SHARE of the standard cells
# (the specification allows 28%). A cell is swapped only if its worst hold
# slack in every guard file (eco_vt_guard.tcl: func and shift, SS and FF)
# is above ECO_VT_HOLD_MARGIN ps, a margin for the later hold swaps and
# for the cells that share a path.
#
# On the fixed ECO database of run top_eco_fix_a7e5137 (4 threads, 248 s
# after 100 s of extraction and four guard sessions of 130 to 180 s), six
# passes swapped 3,913 cells, registers among them (SLVT 22.0% to 24.6% of
# the cells), and took cclk at SS from -513.9 to -435.9 ps (TNS -676.3 to
# -502.5 ns, 4,368 to 2,916 failing register pins). An earlier version of
# this stage, which found no register by name, swapped 3,494 cells for
# -435.9 ps and -514.2 ns, and sign-off read the same (-435.9 ps at SS,
# 3,821 endpoints against 5,052) with shift hold unchanged. From the second
# pass on, the worst path had no cell left to swap: a half-cycle path from
# r3_update into a tag bank's falling-edge write registers, all SLVT, with
# 347 ps in one long wire.

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set source_db $::env(STAGE_IN)
set target_db $::env(STAGE_OUT)
set spef      $::env(SPEF)
set guards    $::env(GUARD_FILES)
set share     $::env(ECO_VT_SHARE)
set margin    $::env(ECO_VT_HOLD_MARGIN)
set passes    $::env(ECO_VT_PASSES)
set npaths    $::env(ECO_VT_PATHS)
set start     [clock milliseconds]
file mkdir $build/reports

kit_read_libs SS [dict create SS [concat $macro_libs [format $port_lib SS]]]
read_db $source_db
kit_set_rc
set_thread_count $threads
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
top_tied_gates_open

# Head ports are left to flat timing, as in the func repair stages: their
# registers lie inside the partitions, where no top cell helps.
for {set head 0} {$head < 8} {incr head} {
  set ports [get_ports h${head}_*]
  foreach chain [list [expr {4 * $head}] [expr {4 * $head + 1}]] {
    lappend ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
  }
  unset_input_delay  -clock hclk$head [get_ports -filter "direction == input"  $ports]
  unset_output_delay -clock hclk$head [get_ports -filter "direction == output" $ports]
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Candidates and budget
# ----------------------------------------------------------------------------

# A cell is allowed if it is LVT or RVT with an SLVT twin, is no hold
# buffer or delay cell, and every guard file lists it with hold slack above
# the margin or on no hold path. A guard file that lists no cell or a line
# that does not parse stops the stage.
set allowed [dict create]
set first 1
foreach file $guards {
  set handle [open $file r]
  set listed [dict create]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (L|R|SL) (none|-?[0-9.]+) (none|-?[0-9.]+)$} $line -> name flavour slack setup]} {
      error "guard file $file: unparsed line '$line'"
    }
    dict set listed $name [expr {$slack eq "none" || $slack > $margin}]
  }
  close $handle
  if {![dict size $listed]} {
    error "guard file $file lists no cell"
  }
  if {$first} {
    set allowed $listed
    set first 0
  } else {
    foreach name [dict keys $allowed] {
      if {![dict exists $listed $name] || ![dict get $listed $name]} {
        dict set allowed $name 0
      }
    }
  }
}
foreach name [dict keys $allowed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "guard files name $name, which the database does not hold"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem flavour]
      || [string match HB* $master] || [string match hold* $name]
      || [$db findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} {
    dict set allowed $name 0
  }
}
set free 0
dict for {name ok} $allowed {
  incr free $ok
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set budget [expr {int(floor($share * $cells)) - $slvt}]
puts [format "eco_vt: %d cells, %d SLVT (%.2f%%), budget %d swaps to %.1f%%; %d of %d candidates clear of hold by %s ps" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $budget [expr {100 * $share}] $free [dict size $allowed] $margin]
if {$budget <= 0} {
  error "no SLVT budget left ($slvt of $cells cells are SLVT, against $share)"
}

report_stage_slack eco-vt-before SS

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swaps {}
set used 0
for {set pass 0} {$pass < $passes && $used < $budget} {incr pass} {
  set pass_start [clock milliseconds]
  set ends [find_timing_paths -path_delay max -group_path_count $npaths -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  if {![llength $ends]} {
    puts "eco_vt: pass $pass finds no failing setup path"
    break
  }
  set worst [get_property [lindex $ends 0] slack]
  set score [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    # Paths within 10% of the worst count about ten times those near zero.
    set weight [expr {-$slack / double(-$worst) + 0.1}]
    set seen [dict create]
    foreach point [get_property $end points] {
      set inst [top_pin_inst [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set inst_name [$inst getName]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      if {[dict exists $allowed $inst_name] && [dict get $allowed $inst_name]} {
        set total $weight
        if {[dict exists $score $inst_name]} {
          set total [expr {[dict get $score $inst_name] + $weight}]
        }
        dict set score $inst_name $total
      }
    }
  }
  set left [expr {$budget - $used}]
  set take [expr {max(1, int(ceil(double($left) / ($passes - $pass))))}]
  set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $score]]
  set done 0
  foreach {inst_name weight} $ranked {
    if {$done >= $take} {
      break
    }
    set inst [$block findInst $inst_name]
    regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem flavour
    set old [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_SL]
    dict set allowed $inst_name 0
    lappend swaps [list $inst_name $old]
    incr done
  }
  incr used $done
  puts [format "eco_vt: pass %d, %d failing paths read (worst %.1f ps), %d cells scored, %d swapped (%d of %d used), %.1f s" \
    $pass [llength $ends] $worst [expr {[dict size $score]}] $done $used $budget \
    [expr {([clock milliseconds] - $pass_start) / 1000.0}]]
  if {!$done} {
    break
  }
  report_stage_slack eco-vt-pass$pass SS
}

set handle [open $build/reports/5_8_eco_vt_swaps.txt w]
foreach item $swaps {
  puts $handle [join $item " "]
}
close $handle
puts "eco_vt: [llength $swaps] cells to SLVT, listed in $build/reports/5_8_eco_vt_swaps.txt"
kit_report_cells
report_stage_slack eco-vt-after SS
kit_write_checkpoint $target_db
kit_stage_time eco_vt $start
