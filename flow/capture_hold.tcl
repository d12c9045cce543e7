# Hold repair in scan capture
#
# In capture both domains run on scan_clk, so the crossings from the APB domain into the core
# become short same-clock paths. They are repaired in a session of their own, since the flow's
# functional constraints leave them untimed.
read_db $::env(BUILD)/5_repair.odb
source flow/common.tcl
source flow/west_end.tcl
set ::clock_tree_built 1
read_sdc constraints/scan_capture.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_propagated_clock [all_clocks]
source flow/clock_rc.tcl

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
