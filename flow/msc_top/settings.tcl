# ============================================================================
# settings.tcl  Top flow settings by stage
# ============================================================================

set design       msc_top
set build        [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/msc_top"}]
set abstract_dir $build/abstract
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set sram_srams    {fakeram7_256x256 fakeram7_64x256}
set sram_regfiles {fakeregfile_64x64}
set sram_masters  [concat $sram_srams $sram_regfiles]
set macro_lefs   [lmap name $sram_masters {file join $kit_platform lef $name.lef}]
lappend macro_lefs $abstract_dir/msc_port.lef
set macro_libs   [lmap name $sram_masters {file join $kit_platform lib NLDM $name.lib}]
set port_lib     $abstract_dir/%s/msc_port.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func     sdc/msc_top_func.sdc
set sdc_shift    sdc/msc_top_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.53
set aspect             1.5
set die_margin_um      2.16
set row_height_um      0.27
set site_width_um      0.054

# Partition stacks on the west and east edges
set stack_channel_um   12.0
set column_width_um    38.0
set column_min_um      24.0
set column_halo_um     2.16

# Macro rows, bank channels and the feed-through strip, which lies inside
# the east column
set bank_channel_um    25.0
set tag_channel_um     25.0
# Tag macros (TOP_TAG_LAYOUT): "row" puts one facing pair in each half of
# the middle band; "stack" puts both pairs at the band's centre, one above
# the other, tag_stack_gap_um apart. The tag write data reaches all four
# macros, and with "row" they spread over about 220 um (run top_vt_0938571:
# 347 ps in one wire on the worst setup path). At placement "stack" cut the
# tag pipe's wire 4% and its repair buffers from 639 to 565, but its paths
# read -12.4 and -13.1 ps against +0.1 and +3.0 ps after repair, and cclk's
# worst -130.0 ps against -34.8 ps (run top_tag_stack_trial), so "row"
# stays.
set tag_layout         [expr {[info exists ::env(TOP_TAG_LAYOUT)] ? $::env(TOP_TAG_LAYOUT) : "row"}]
set tag_stack_gap_um   10.8
set buffer_channel_um  10.0
set macro_gap_um       4.0
set macro_halo_um      2.0
set strip_width_um     8.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set m5_pitch_um        5.4
set m6_pitch_um        5.4
set m7_pitch_um        10.8
set m7_width_um        0.544

# M8 and M9 carry no signals, so they are filled densely: 1.6 um straps
# 1.12 um apart (wide metal needs 1.0) give each rail 29% of both layers.
# At 21.6 um (7% a rail) the median cell supply node dropped 1.8% (run
# top_route_32ef391).
set m8_pitch_um        5.44
set m9_pitch_um        5.44
set m8_width_um        1.6
set m9_width_um        1.6
set m89_spacing_um     1.12

# M5, M6 and M7 over the register files (their own macro grid), for each
# rail: 0.216 um M5 straps at 2.88 um against the top's 0.12 um at 5.4 um,
# 0.544 um M6 straps at 5.4 um against 0.288 um, and M7 straps at 5.4 um
# against 10.8 um, which missed some of the 8.4 um wide footprints. Run
# top_edge_919a288 had M5 at 1.44 um (0.312 um) and M6 at 2.7 um: global
# route then overflowed 400 times, 232 of them at and beside the register
# files, and 37 of detailed routing's 76 violations lay on their M4 and M6
# (the straps and their cuts). With the lighter
# straps a trial on the same placement overflowed 81 times, and the IR
# trial read 2.82% and 2.56% against 2.74% and 2.53%.
set regfile_m5_width_um   0.216
set regfile_m5_spacing_um 1.224
set regfile_m5_pitch_um   2.88
set regfile_m6_width_um   0.544
set regfile_m6_spacing_um 2.156
set regfile_m6_pitch_um   5.4
set regfile_m7_spacing_um 2.156
set regfile_m7_pitch_um   5.4

# The top's straps stay this far from a partition's edge
set partition_pdn_halo_um 1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance_um    25

# Standard cells take about a fifth of the area left by the partitions and
# SRAMs. At a density of 0.60 the placer packed them into the north half
# of the middle band, where the trial global route overflowed most, so
# they are spread to 0.40.
set place_density      0.40
# Global placement runs without its timing-driven and routability-driven
# modes. With the first, its trial repair_design had not finished after 15
# minutes; with the second, placed cclk slack after the main repair pass
# was -251.0 ps against -153.7 ps (runs top_place_routability and
# top_place_memwords). TOP_PLACE_MODES sets them for a trial.
set place_modes        [expr {[info exists ::env(TOP_PLACE_MODES)] ? $::env(TOP_PLACE_MODES) : {}}]
set setup_passes       10
# A register that launches into partition pins only is moved beside them
# when its input has this much setup slack at global placement (ps).
set launch_slack_ps    200.0
set port_buffer        BUFx2_ASAP7_75t_L
set strip_end_um       70.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A clock gate is copied until each copy drives at most this many registers
# within this width plus height, about what one leaf buffer of the main
# tree drives (clusters of 10 within 50 um).
set gate_max_sinks     12
set gate_max_span_um   40.0
# Clock gate cell after cloning: synthesis maps to ICGx1 in RVT, whose own
# delay is most of what the gated registers then trail the free ones
set gate_master        ICGx2_ASAP7_75t_SL
# Buffer right behind each clock port
set clock_port_buffer  BUFx16f_ASAP7_75t_SL
# Threshold voltage of the tree's buffers (TOP_CLOCK_VT for a trial). An
# SLVT tree was tighter than an LVT one (cclk skew 142.4 against 172.1 ps)
# but took the SLVT share to 27.4% of cells against the bar of 28% (runs
# top_cts_clone_slvt and top_cts_clone_lvt) when the tree had 11,150
# buffers. With 4,400 or so (no trees behind the clock-gate copies) an
# SLVT tree took cclk from 640.6 to 578.2 ps mean after the tree stage, and
# the share after the func repair was 23.7% (runs/msc_top_cts_trials.rst,
# trials a and f).
set clock_vt           [expr {[info exists ::env(TOP_CLOCK_VT)] ? $::env(TOP_CLOCK_VT) : "SL"}]
# Buffer spacing on the trunks (um, TOP_CTS_BUFFER_DISTANCE; empty leaves it
# to the tree builder): 80 um took cclk a further 55 ps down (trial c); 150
# um widened its skew to 198.7 ps (trial d).
set clock_buffer_distance [expr {[info exists ::env(TOP_CTS_BUFFER_DISTANCE)] ? $::env(TOP_CTS_BUFFER_DISTANCE) : 80}]
# Cell in front of each leaf's free registers (TOP_FREE_DELAY_CELL; empty
# for none), so that they trail the leaf as the gated registers trail
# their gate: the gap fell from 39.4 to 9.4 ps and cclk's skew from 140.0
# to 121.3 ps (trial f).
set free_delay_cell    [expr {[info exists ::env(TOP_FREE_DELAY_CELL)] ? $::env(TOP_FREE_DELAY_CELL) : "BUFx2_ASAP7_75t_L"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M7
set clock_layers       M4-M7

# Share of each layer's tracks held back from global routing. M2 keeps a
# third for pin access.
set route_adjustment   0.15
set m2_adjustment      0.30

