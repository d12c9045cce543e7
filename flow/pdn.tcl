# Power grid
set build $::env(BUILD)
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_WIDTH_UM) -pitch $::env(M5_PITCH_UM) -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH_UM) -pitch $::env(TM1_PITCH_UM) -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH_UM) -pitch $::env(TM2_PITCH_UM) -offset 20 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run east to west on Metal4 once turned, so TopMetal1 crosses them.
# The macro grid's halo keeps the core's Metal5 straps off the strips.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELL) -voltage_domains CORE \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_stripe -grid sram -layer TopMetal1 -width $::env(TM1_WIDTH_UM) -pitch $::env(TM1_PITCH_UM) -offset 13.6
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are unconnected"
}
write_db $build/3_pdn.odb
