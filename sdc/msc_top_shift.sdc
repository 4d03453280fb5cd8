# ============================================================================
# msc_top_shift.sdc  Scan shift mode of the top, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 40 [get_clocks tclk]
set_clock_uncertainty -hold  10 [get_clocks tclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every clock multiplexer selects tclk, the SRAM enables are held
# off and the scan flops take their scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the tester shifts, so the
# partitions' hclk and cclk pins are held low.
set_case_analysis 0 [get_ports {hclk* cclk mclk pclk}]

# The partition carries a 5-bit BITag (table entry and generation) and ties
# bits 11 to 5 of its head BITag output low. Its timing view has no arc for
# a tied pin, so the zero is declared on the top's ports.
for {set head 0} {$head < 8} {incr head} {
  for {set bit 5} {$bit < 12} {incr bit} {
    set_case_analysis 0 [get_ports "h${head}_bisnp_bitag\[$bit\]"]
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAMs have a typical view only, so they get twice the margin.
set sram_cells [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports on tclk
# ----------------------------------------------------------------------------

# The tester drives and samples every data port on tclk in shift. A fifth of
# the period is left outside.
set outside  [at_mean_arrival tclk]
set data_in  [get_ports -filter "direction == input" {scan_in* h*_* axi_* ft_in*}]
set data_out [get_ports -filter "direction == output" {scan_out* h*_* axi_* ft_out* fatal_error}]
set_input_delay  {*}$outside -max 2000 $data_in
set_input_delay  {*}$outside -min 0    $data_in
set_output_delay {*}$outside -max 2000 $data_out
set_output_delay {*}$outside -min 0    $data_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports stay asynchronous in shift and enter the same
# synchronizers. They are bounded by a tenth of the tclk period.
set reset_ports [get_ports {rst_c_n rst_m_n rst_h*_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
