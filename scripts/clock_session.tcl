# Timing session of one mode and corner on a clock database, with extracted or estimated parasitics
read_db $::env(CLOCK_DB)
set corner $::env(CORNER)
define_corners $corner
if { $corner == "slow" } {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} else {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout has them, else estimates
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
} else {
  source flow/clock_rc.tcl
}
