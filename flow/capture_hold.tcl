# Hold repair in scan capture
#
# In capture both domains run on scan_clk, so the crossings from the APB domain into the core
# become short same-clock paths. They are repaired in a session of their own, since the flow's
# functional constraints leave them untimed.
read_db $::env(BUILD)/5_repair.odb

if { $::env(CAPTURE_HOLD_FAST_ONLY) } {
  # Fast corner alone
  #
  # With both corners loaded the generated clk_core takes latencies that mix them, and the fast
  # corner's capture hold reads about 0.225 ns short of a session of its own, so the repair adds
  # buffers for hold that is not missing (runs/capture_hold_corners.rst). The slow corner has
  # 0.8 ns and more on these paths, and the check times it in a session of its own.
  define_corners fast
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
  foreach pattern $::env(DONT_USE_CELLS) {
    set lib_cells [get_lib_cells -quiet $pattern]
    if { [llength $lib_cells] > 0 } {
      set_dont_use $lib_cells
    }
  }
} else {
  source flow/common.tcl
}
source flow/west_end.tcl
set ::clock_tree_built 1
read_sdc constraints/scan_capture.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_propagated_clock [all_clocks]
source flow/clock_rc.tcl

# Floor on the crossings
#
# The core's own paths get the functional margin, as in the repair on the tree. A margin of
# 0.10 ns for every path put 404 buffers on release 1.2's tree, mostly on core paths, where 175 had
# been enough, so the higher floor goes on the crossings alone as hold uncertainty between the two
# clocks.
if { $::env(CAPTURE_HOLD_FAST_ONLY) } {
  set crossing_uncertainty [expr {$::env(HOLD_UNCERTAINTY_NS) + $::env(CAPTURE_HOLD_MARGIN_NS) - $::env(HOLD_MARGIN_NS)}]
  set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks scan_clk] -to [get_clocks clk_core]
  set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks clk_core] -to [get_clocks scan_clk]
}

set tree_cells [get_cells {clock_* *_clock_buffer* *_free_* *_level*}]
set_dont_touch $tree_cells
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(SETUP_MARGIN_NS)
west_end_hold_new
detailed_placement
check_placement -verbose
unset_dont_touch $tree_cells
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

global_connect
write_db $::env(BUILD)/5_capture.odb
