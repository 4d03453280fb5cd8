# ============================================================================
# msc_port_shift.sdc  Port partition constraints, scan shift
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 40 [get_clocks tclk]
set_clock_uncertainty -hold  10 [get_clocks tclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: both clock multiplexers pass tclk into the hclk and cclk trees.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI while shifting. The case is set on the scan flops'
# SE pins, not on scan_en, because OpenSTA passes no rising edge through an
# ICG whose SE is held at 1, which would leave every flop behind a clock
# gate untimed. The gates' SE pins stay on scan_en and are timed from it.
set scan_flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                         -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
  set_case_analysis 1 $scan_flop_enables
}
# The functional clocks reach only the clock multiplexers, which select
# tclk here, so they are held low.
set_case_analysis 0 [get_ports {hclk cclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs  [get_ports -filter "direction == input" {h_* c_* scan_in* scan_en}]
set data_outputs [get_ports -filter "direction == output" {h_* c_* scan_out*}]

# Timing views for the top are written with ::port_view set, without
# drivers, because write_timing_model would add the clock driver to every arc.
if {![info exists ::port_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
    [concat $data_inputs [get_ports {tclk rst_h_n rst_c_n}]]
}
set_load 4 $data_outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# tclk: every port
# ----------------------------------------------------------------------------

# In shift the top's registers run on tclk too, so each data port is timed
# against tclk with the head ports' budget.
set shift_clock [at_mean_arrival tclk]
set_input_delay  {*}$shift_clock -max 400 $data_inputs
# The flow's shift ECO sets ::port_hold_margin_ps: there the port inputs'
# hold read 26 ps better than in sign-off (c_rsp_tag[10], run
# port_final_f5edf11), since the mean-arrival register that each session
# picks differs. Unset, as in sign-off, the minimum stays 0.
set port_hold_margin [expr {[info exists ::port_hold_margin_ps] ? $::port_hold_margin_ps : 0}]
set_input_delay  {*}$shift_clock -min [expr {0 - $port_hold_margin}] $data_inputs
set_output_delay {*}$shift_clock -max 400 $data_outputs
set_output_delay {*}$shift_clock -min 0   $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$shift_clock 0 [get_ports {rst_h_n rst_c_n}]

# The raw resets are asynchronous and reach only the first stages of the
# reset synchronizers in both trees, so they are bounded, not timed
# against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_h_n rst_c_n}]
# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_h_n rst_c_n}]
