# ============================================================================
# msc_port_func.sdc  Port partition constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name hclk -period 1000 [get_ports hclk]
create_clock -name cclk -period 1250 [get_ports cclk]

set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -setup 40 [get_clocks cclk]
set_clock_uncertainty -hold  10 [get_clocks {hclk cclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: both clock multiplexers pass hclk and cclk, and every scan
# flop takes D.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift. It reaches only the clock
# multiplexers, which select the functional clocks here.
set_case_analysis 0 [get_ports tclk]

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

set head_inputs  [get_ports -filter "direction == input"  h_*]
set head_outputs [get_ports -filter "direction == output" h_*]
set core_inputs  [get_ports -filter "direction == input"  c_*]
set core_outputs [get_ports -filter "direction == output" c_*]

# Timing views for the top are written with ::port_view set, without
# drivers, because write_timing_model would add the clock driver to every arc.
if {![info exists ::port_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
    [concat $head_inputs $core_inputs [get_ports {scan_in* hclk cclk rst_h_n rst_c_n}]]
}
set_load 4 [concat $head_outputs $core_outputs [get_ports scan_out*]]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# hclk: head interface
# ----------------------------------------------------------------------------

set head_clock [at_mean_arrival hclk]
set_input_delay  {*}$head_clock -max 400 $head_inputs
set_input_delay  {*}$head_clock -min 0   $head_inputs
set_output_delay {*}$head_clock -max 400 $head_outputs
set_output_delay {*}$head_clock -min 0   $head_outputs

# ----------------------------------------------------------------------------
# cclk: core interface
# ----------------------------------------------------------------------------

# The top launches c_* inputs from falling-edge registers. Its edge reaches
# them 625 + 350 - 595 = 380 ps after the partition's own mean arrival, less
# 100 ps of skew across the hierarchy for the earliest change. The latest
# adds the skew and 270 ps of the top's clock-to-output and channel wire.
set core_clock [at_mean_arrival cclk]
set_input_delay  {*}$core_clock -max 750 $core_inputs
set_input_delay  {*}$core_clock -min 280 $core_inputs

# The top captures c_* outputs 1250 + 350 - 595 = 1005 ps after the
# partition launches them. Of that, 100 ps of skew and 405 ps of channel wire
# and P0 setup belong to the top, which leaves 500 ps inside.
set_output_delay {*}$core_clock -max 750 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# hclk and cclk crossings
# ----------------------------------------------------------------------------

# Gray pointers, FIFO words and reset handshakes cross between the head and
# core clocks, which are asynchronous. Bound every such path to one hclk
# period, so pointer bits and the words they qualify arrive within one cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk]
# As above, core clock to head clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 and 1 run through the hclk tree and chains 2 and 3 through the
# cclk tree. Outside shift their ports are timed like head ports against the
# tree that they enter.
set_input_delay  {*}$head_clock -max 400 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$head_clock -min 0   [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$head_clock -max 400 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$head_clock -min 0   [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$core_clock -max 400 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[2] scan_out[3]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$head_clock 0 [get_ports rst_h_n]
set_input_delay {*}$core_clock 0 [get_ports rst_c_n]

# The raw resets are asynchronous and reach only the first stages of the
# reset synchronizers in both domains, so they are bounded, not timed
# against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_h_n rst_c_n}]
# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_h_n rst_c_n}]
