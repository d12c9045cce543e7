# Timing ECO: the routed patch, checked for the final stage
read_db $::env(BUILD)/7_eco_routed.odb
source flow/common.tcl

global_connect
check_placement -verbose

# Clock nets that the route changed though their pins did not: on the third layout such nets were
# left open without a router violation (flow/clock_wires.tcl). The stage fails on any.
source flow/clock_wires.tcl
set changed [changed_clock_wires [read_clock_wire_record $build/7_eco_clock_wires.txt]]
if { [llength $changed] > 0 } {
  write_db $build/7_eco.failed.odb
  puts "ERROR eco: the route changed [llength $changed] clock nets whose pins it was not asked to change: $changed"
  exit 1
}
puts "eco: no clock net's wire changed unless its pins did"
write_db $build/7_eco.odb
