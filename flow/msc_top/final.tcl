# ============================================================================
# final.tcl  Top fill, final database, extracted timing
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl
source flow/msc_top/report.tcl

set start [clock milliseconds]

set corners {SS FF}
set extra [dict create]
foreach corner $corners {
  dict set extra $corner [concat $macro_libs [format $port_lib $corner]]
}
kit_read_libs $corners $extra
# The ECO stage's database, or the router's (ROUTED_DB, make TOP_ECO=0)
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_6_eco.odb"}]
set ::clock_tree_built 1
read_sdc $sdc_func
top_tied_gates_open
kit_set_rc
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decaps after routing could break spacing to
# the wires. A gap takes the filler of its neighbours' threshold implant,
# so every flavour is offered.
set fillers {}
foreach cell {FILLER FILLERxp5} {
  foreach flavour $kit_vt_tags {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
kit_connect_supplies

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Synthesis names a constant net after an output port that the RTL ties
# low (the scan outputs), and the scan stage then moves the port onto its
# chain's net. The constant net keeps the port's name, which the written
# Verilog would join to the port: in run top_route_32ef391 the tie-low net
# called scan_out[32] (1,152 loads) did so, and sign-off's equivalence
# check found 1,152 registers changed. Such a net is renamed here.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    set new_name "${name}_internal"
    regsub -all {[][]} $new_name _ new_name
    $net rename $new_name
    puts "net $name renamed $new_name: port $name is on net [[$bterm getNet] getName]"
    incr renamed
  }
}
puts "net names: $renamed nets renamed"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "checkpoint $build/6_final.odb"

kit_stage_time final $start
