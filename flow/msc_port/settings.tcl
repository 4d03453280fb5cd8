# ============================================================================
# settings.tcl  Port partition flow settings by stage
# ============================================================================

set design       msc_port
set build        [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build/msc_port"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func     sdc/msc_port_func.sdc
set sdc_shift    sdc/msc_port_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height is the inner edge that four stacked partitions share on the
# die's west and east sides. The width follows from the cell area.
set utilization        0.58
set die_height_um      74.0
set row_height_um      0.27
set site_width_um      0.054

# Cells and the M6 straps stop this far from the west and east edges, so
# every M4 and M6 track there is free for pins.
set pin_band_um        2.16
set core_margin_y_um   1.08

# Signal wires stay between these heights on M1 to M6, inside the
# obstructions of the abstract that the top was routed with (run
# top_repair_2de6d40), so the top's wires in the margins beside the channels
# meet none of them. The RTL of 15a679f synthesized word by word had routed
# M2 to M4 down to 0.373 um and M2 and M3 up to 73.265 um.
set route_floor_um     0.811
set route_ceiling_um   73.067
set route_band_layers  {M1 M2 M3 M4 M5 M6}

# Pin slots: west (head) and east (core) edges on horizontal layers,
# overflow onto the inner ends of the north and south edges on M5.
set edge_layers        {M4 M6}
set overflow_layer     M5
set overflow_reach_um  20.0
set pin_length_um      0.192
set corner_keepout_um  1.0

# East and west pins also stay this far inside the routing band above, so
# that the via stack down from a pin keeps its spacing to the band's
# obstructions (run port_c718362: a pin 0.07 um below the ceiling left an
# M5 spacing error and broke the ECO route of c_req_opcode[3]).
set pin_band_clear_um  0.216

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_top_layer     M6
set strap_pitch_um     5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance_um    25
set place_density      0.70
set port_buffer        BUFx2_ASAP7_75t_L
set scan_strip_um      4.0
set vt_recovery_margin_ps 80

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer    BUFx12_ASAP7_75t_L
set clock_layers       M4-M6
set repair_corners     {SS FF}
set setup_margin_ps    20
# Hold inside a block read 4 to 6 ps worse in flat timing than alone, and
# the routed parasitics differ from the placement estimate.
set hold_margin_ps     8
# Delay on the tclk branch into a clock multiplexer, built from plain
# buffers so that the HB cells stay free for hold repair
set shift_delay_cell   BUFx2_ASAP7_75t_L
set shift_window_ps    80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
# Share of each layer's tracks held back from global routing, so that
# detailed routing finds room beside the pins
set route_adjustment   0.25
set route_end_iteration 64

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them.
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
