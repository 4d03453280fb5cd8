# ============================================================================
# msc_top_func.sdc  Functional mode of the top, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name cclk -period 1250 [get_ports cclk]
create_clock -name mclk -period 1250 [get_ports mclk]
create_clock -name pclk -period 1000 [get_ports pclk]
for {set head 0} {$head < 8} {incr head} {
  create_clock -name hclk$head -period 1000 [get_ports hclk$head]
}

set_clock_uncertainty -setup 40 [get_clocks {cclk mclk}]
set_clock_uncertainty -setup 30 [get_clocks {hclk* pclk}]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock multiplexer selects its functional clock and
# the scan flops take their functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Head ports, one clock each
# ----------------------------------------------------------------------------

for {set head 0} {$head < 8} {incr head} {
  set outside [at_mean_arrival hclk$head]
  set head_in  [get_ports -filter "direction == input"  h${head}_*]
  set head_out [get_ports -filter "direction == output" h${head}_*]
  set_input_delay  {*}$outside -max 400 $head_in
  set_input_delay  {*}$outside -min 0   $head_in
  set_output_delay {*}$outside -max 400 $head_out
  set_output_delay {*}$outside -min 0   $head_out
}

# ----------------------------------------------------------------------------
# AXI4 master on mclk
# ----------------------------------------------------------------------------

set outside  [at_mean_arrival mclk]
set axi_in   [get_ports -filter "direction == input"  axi_*]
set axi_out  [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max 625 $axi_in
set_input_delay  {*}$outside -min 0   $axi_in
set_output_delay {*}$outside -max 625 $axi_out
set_output_delay {*}$outside -min 0   $axi_out

# ----------------------------------------------------------------------------
# Feed-through on pclk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 350 [get_ports ft_in*]
set_input_delay  {*}$outside -min 0   [get_ports ft_in*]
set_output_delay {*}$outside -max 350 [get_ports ft_out*]
set_output_delay {*}$outside -min 0   [get_ports ft_out*]

# ----------------------------------------------------------------------------
# Status and scan ports
# ----------------------------------------------------------------------------

# fatal_error goes to a status register elsewhere on the chip. It is given
# half a cclk period outside, like the AXI4 ports. The scan ports carry no
# data in this mode and get the same budget, so that no port is left free.
# Each port is timed on the clock tree of its chain: each partition's
# chains 0 and 1 (ports 4p and 4p+1) run on its head clock and the rest on
# cclk, and the top's chains 38 and 39 hold the mclk and pclk flops, one
# chain for each tree.
set outside [at_mean_arrival cclk]
set_output_delay {*}$outside -max 625 [get_ports fatal_error]
set_output_delay {*}$outside -min 0   [get_ports fatal_error]
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain < 32 && $chain % 4 < 2} {
    set clock hclk[expr {$chain / 4}]
  } elseif {$chain == 38} {
    set clock mclk
  } elseif {$chain == 39} {
    set clock pclk
  } else {
    set clock cclk
  }
  if {![info exists reference($clock)]} {
    set reference($clock) [at_mean_arrival $clock]
  }
  set outside $reference($clock)
  set_input_delay  {*}$outside -max 625 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 625 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0   [get_ports "scan_out\[$chain\]"]
}

# Each of the top's own chains starts on a falling-edge flop, whose SI pin
# is unused here because scan_en is held at 0 above. Setup from these
# scan_in ports is therefore false in this mode and is checked in shift.
# Their hold check stays. The chains are stitched after placement, so on
# the synthesized netlist the ports reach nothing and no exception is set.
set top_scan_in [lmap chain {32 33 34 35 36 37 38 39} {format "scan_in\[%d\]" $chain}]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet $top_scan_in]]]} {
  set_false_path -setup -from [get_ports $top_scan_in]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous and enter two-stage synchronizers, at the
# top for rst_c_n and rst_m_n and inside each partition for all of them. The
# path to the first stage is bounded by one period of the fastest receiving
# clock, and its hold check is removed because the synchronizer absorbs it.
set reset_ports [get_ports {rst_c_n rst_m_n rst_h*_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Core and memory crossings
# ----------------------------------------------------------------------------

# cclk and mclk are asynchronous. Between them only Gray pointers through
# synchronizers and buffer words held until their pointer has crossed pass,
# so each direction is bounded by one period of the receiving clock, without
# the clock trees, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks mclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks cclk]
