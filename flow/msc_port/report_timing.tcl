# ============================================================================
# report_timing.tcl  Placed timing at SS by clock, one mode
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set mode   $::env(MODE)
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set reports $build/reports
file mkdir $reports
set suffix [expr {$stage eq "4_place" ? $mode : "${stage}_${mode}_$corner"}]

kit_read_lefs
kit_read_libs $corner
read_db $build/$stage.odb

# After the trees, clocks are propagated. A routed database is extracted
# with the platform's rules, anything earlier is estimated from placement.
# The SDC takes the mean clock arrival for the port budgets when it is read,
# so extracted wires are read ahead of it.
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
kit_set_rc
set parasitics placement
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
}
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $reports/$suffix.spef
  read_spef $reports/$suffix.spef
  read_sdc $sdc
} else {
  read_sdc $sdc
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------

# Logic depth counts cell arcs between the launching register (or port) and
# the endpoint, buffers and inverters included.
proc path_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [expr {max($depth - 1, 0)}]
}

puts [format "mode %s: %s, %s, %s parasitics, %s clocks, 5%% OCV" $mode $stage $corner $parasitics \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
set ranked {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  # Path ends are freed by the next search, so the worst ones are written
  # out before the hold search.
  set lines {}
  foreach item [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 19] {
    set path [lindex $item 1]
    lappend lines [format "%-5s slack %7.1f  depth %2d  %s -> %s" $name [lindex $item 0] [path_depth $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set ranked $name $lines
  set hold_paths [find_timing_paths -path_delay min -to $clock -group_path_count 1]
  set hold [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "none"}]
  if {$worst eq ""} {
    puts [format "clock %-5s no endpoints" $name]
    continue
  }
  puts [format "clock %-5s period %6.0f ps  WNS %7.1f ps  TNS %9.1f ps  failing %5d of %6d endpoints  hold WNS %s ps" \
    $name [get_property $clock period] $worst $total $failing [llength $paths] $hold]
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The ICG's enable check is a setup and hold check at ENA and SE against the
# gate's own clock pin. With ideal clocks it ignores the branch below the
# gate, whose insertion delay the tree will take from the setup slack.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                 -filter "lib_pin_name == ENA || lib_pin_name == SE"]
if {[llength $gate_pins]} {
  set figures {}
  foreach delay {max min} {
    # One path comes back for each path group, the worst of them first
    # only by chance.
    set slacks [lmap path [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count 1] {
      get_property $path slack
    }]
    lappend figures [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  }
  puts [format "clock gates %d enable pins  setup WNS %s ps  hold WNS %s ps" [llength $gate_pins] {*}$figures]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at register clock pins, clock gates left
# out. The spread is the skew that the specification limits to 80 ps.
if {$::clock_tree_built} {
  foreach clock [get_clocks *] {
    set arrivals [lmap pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      get_property $pin arrival_max_rise
    }]
    set arrivals [lsearch -all -inline -not $arrivals {}]
    if {![llength $arrivals]} {
      continue
    }
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "insertion %-5s %5d registers  mean %6.1f ps  from %6.1f to %6.1f ps  spread %5.1f ps" \
      [get_name $clock] [llength $arrivals] $mean $low $high [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set handle [open $reports/timing_$suffix.txt w]
dict for {name lines} $ranked {
  puts $handle [join $lines \n]
}
close $handle
puts "worst paths by clock in $reports/timing_$suffix.txt"

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/paths_$suffix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$suffix.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
