# Corners and Liberty for the OpenROAD stages
set build $::env(BUILD)
set reports $::env(REPORT_DIR)

define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# The pad cells are listed for synthesis and are not loaded here.
foreach pattern $::env(DONT_USE_CELLS) {
  set lib_cells [get_lib_cells -quiet $pattern]
  if { [llength $lib_cells] > 0 } {
    set_dont_use $lib_cells
  }
}
