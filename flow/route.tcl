# Filler cells and detailed route
read_db $::env(BUILD)/6_grt.odb
source flow/common.tcl

# Plain fillers only, because the decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -save_guide_updates -verbose 1

# Antennas the router left
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/route_antennas.txt

global_connect
write_db $::env(BUILD)/7_route.odb
