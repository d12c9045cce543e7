# Placement
read_db $::env(BUILD)/3_pdn.odb
source flow/common.tcl
source flow/moves.tcl
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

# Constraints before any change
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Port buffers
#
# The forwarded clocks already leave through the RTL's own clock buffers, and a second buffer
# on them would stop the tree builder at the root net.
set forwarded [get_nets {fe_clk ser_clk}]
set_dont_touch $forwarded
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
unset_dont_touch $forwarded

# Global placement
#
# The placer reads the router's layer adjustments, so it gets the kit's light ones here
# and the heavier ones only before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set placement_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if { $::env(PLACE_ROUTABILITY) } {
  lappend placement_options -routability_driven
}

# CI places without timing and repair (PLACE_TIMING=0): nothing that it fails on depends on
# them, and they are most of the stage's time.
if { $::env(PLACE_TIMING) } {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
source flow/sram_outputs.tcl
estimate_parasitics -placement

# Electrical repair
if { $::env(PLACE_TIMING) } {
  repair_design
}
if { $::env(TIE_SHARING) } {
  source flow/ties.tcl
} else {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
}
source flow/spares.tcl

# Setup repair on the placed netlist
if { $::env(PLACE_TIMING) } {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05
}

# Detailed placement
moves_record
detailed_placement
moves_report place
optimize_mirroring
check_placement -verbose

# The database is written before the grid check, so that a failed check leaves it for a look
# (as 4_place.failed.odb).
global_connect
write_db $build/4_place.odb

# Supply connections of the placed cells
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
