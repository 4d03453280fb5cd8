# ============================================================================
# pdn.tcl  Top power grid from M1 rails to M9
# ============================================================================

source flow/common/kit.tcl
source flow/msc_top/settings.tcl

set start [clock milliseconds]

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M5 and M6 follow the kit's grid. M7, M8 and M9 carry the supply from the
# bumps down to the partitions and the SRAMs.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch_um -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch_um -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width_um -spacing 0.544 -pitch $m7_pitch_um -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width_um -spacing $m89_spacing_um -pitch $m8_pitch_um -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_width_um -spacing $m89_spacing_um -pitch $m9_pitch_um -offset 4.0

# Vias above M6 get a wider cut pitch, because pdngen's default arrays
# break the deck's V6 spacing and the M8 to M9 cut rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's supply pins are its M6 straps. The top's M7 straps cross
# them and drop vias onto every strap. The halo keeps the top's M5 and M6
# straps off the partitions' edges: with none, an M5 strap ran 0.15 um from
# the edge of each east partition, where the pins' access stubs met it, and
# all 457 router violations, 24 DRC markers and 5 LVS shorts of run
# top_grid_d95a6bc lay there.
define_pdn_grid -name partitions -macro -cells msc_port -voltage_domains CORE \
  -halo [list $partition_pdn_halo_um $partition_pdn_halo_um $partition_pdn_halo_um $partition_pdn_halo_um]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 rails. The M5 straps cross them.
define_pdn_grid -name srams -macro -cells $sram_srams -voltage_domains CORE \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid srams -layers {M4 M5}

# The register files draw about 9 mA each (6.46 mW at sign-off) from an
# 8.2 um wide footprint. Under the top's grid two 0.12 um M5 straps of each
# rail crossed one, with two-cut vias to M6, and every node of run
# top_grid_d95a6bc over 2% drop lay at the eight of them. Their own grid
# puts several times the M5 and M6 metal and vias over them, and M7 straps
# at half the top's pitch, since the top's M7 (10.8 um) misses some of the
# 8.4 um wide footprints.
define_pdn_grid -name regfiles -macro -cells $sram_regfiles -voltage_domains CORE \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_m5_width_um -spacing $regfile_m5_spacing_um \
  -pitch $regfile_m5_pitch_um -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width $regfile_m6_width_um -spacing $regfile_m6_spacing_um \
  -pitch $regfile_m6_pitch_um -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width $m7_width_um -spacing $regfile_m7_spacing_um \
  -pitch $regfile_m7_pitch_um -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
puts "grid: M1 and M2 rails, M5 and M6 at $m5_pitch_um um, M7 at $m7_pitch_um um, M8 and M9 at $m9_pitch_um um"

kit_write_checkpoint $build/3_pdn.odb
kit_stage_time pdn $start
