# Global route, antenna repair and repair on routed parasitics
read_db $::env(BUILD)/5_capture.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Layers
#
# Metal2 carries most pin access and Metal3 the rest, so both lose more of their capacity to the
# router's estimate than the layers above. With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 230
# gcells still overflowed after 100 rounds, on Metal5 and Metal3 at the servo region's east edge
# and across the SRAM strips, where only Metal5 runs east to west.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

global_route -congestion_iterations 60 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on routed parasitics
set tree_cells [get_cells {clock_* *_clock_buffer* *_free_* *_level*}]
set_dont_touch $tree_cells
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(SETUP_MARGIN_NS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
unset_dont_touch $tree_cells

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt

global_connect
write_db $::env(BUILD)/6_grt.odb

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
