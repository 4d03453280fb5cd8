# ============================================================================
# pdn.tcl  Partition power grid, M1 rails to M6 supply straps
# ============================================================================

source flow/common/kit.tcl
source flow/msc_port/settings.tcl

set start [clock milliseconds]

kit_read_lefs
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

kit_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 and M6 straps stay inside the core,
# which stops pin_band_um short of the west and east edges, so the pin
# tracks there carry no supply. The M6 straps are the supply pins that the
# top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_um -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_um -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

kit_write_checkpoint $build/3_pdn.odb
kit_stage_time pdn $start
