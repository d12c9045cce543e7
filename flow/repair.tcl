# Timing repair on the clock tree
read_db $::env(BUILD)/5_cts.odb
source flow/common.tcl
source flow/west_end.tcl
source flow/moves.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_propagated_clock [all_clocks]
source flow/clock_rc.tcl

puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The tree's own cells keep their sizes.
set tree_cells [get_cells {clock_* *_clock_buffer* *_free_* *_level*}]
set_dont_touch $tree_cells
source flow/port_buffers.tcl
set buffered [buffered_ports]

# Electrical, setup, then hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(SETUP_MARGIN_NS)
west_end_hold_new
moves_record
detailed_placement
moves_report repair
check_placement -verbose
unset_dont_touch $tree_cells
report_lost_port_buffers $buffered

global_connect
write_db $::env(BUILD)/5_repair.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/repair_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/repair_hold.txt
