# Global route, antenna repair and repair on routed parasitics
read_db $::env(BUILD)/5_capture.odb
source flow/common.tcl
source flow/west_end.tcl
source flow/moves.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]

# The west end's region ends here
#
# The region keeps the servo's registers together through global placement, the tree and the
# repair on it. From global route on it is released, and its cells stay where those stages put
# them. With it, the first repair round's legalization on the fifth pass moved 3,899 cells by
# 245 mm in all, servo flip-flops up to 537 um along the region, although no 50 um band of the
# region was over 68% full (runs/fifth_pass.rst); legalization moves the region's cells locally,
# like any other, once they belong to no group.
#
# Released cells may still be moved by a later legalization, and on the sixth pass one servo
# flip-flop ended 0.5 um east of the west end. The region's east edge and its cells are therefore
# kept, and after each legalization of this stage any of them that stands across the edge is
# put back inside it and held there while its neighbours are legalized again.
proc west_end_release {} {
  set block [ord::get_db_block]
  set group [$block findGroup west_end]
  set region [$block findRegion west_end]
  set released 0
  set ::west_end_cells {}
  set ::west_end_edge {}
  if { $group != "NULL" } {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      lappend ::west_end_cells [$inst getName]
      incr released
    }
    odb::dbGroup_destroy $group
  }
  if { $region != "NULL" } {
    foreach box [$region getBoundaries] {
      if { $::west_end_edge == {} || [$box xMax] > $::west_end_edge } {
        set ::west_end_edge [$box xMax]
      }
    }
    odb::dbRegion_destroy $region
  }
  puts "west end: region released, $released cells left its group"
}
west_end_release

# Cells of the released group that stand across the west end's east edge go back west of it,
# one site grid step at a time past each other, and stay LOCKED while the rest is legalized.
proc west_end_restore { name } {
  if { $::west_end_edge == {} } {
    return
  }
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set step [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set moved {}
  set taken [dict create]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst_name $::west_end_cells {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] <= $::west_end_edge } {
      continue
    }
    set old_x [$box xMin]
    set width [expr {[$box xMax] - $old_x}]
    set x [expr {$origin + (($::west_end_edge - $width - $origin) / $step) * $step}]
    set y [$box yMin]
    while { [dict exists $taken $y] && $x + $width > [dict get $taken $y] } {
      set x [expr {$origin + (([dict get $taken $y] - $width - $origin) / $step) * $step}]
    }
    dict set taken $y $x
    $inst setLocation $x [lindex [$inst getLocation] 1]
    $inst setPlacementStatus LOCKED
    lappend moved $inst
    puts [format "west end: %s back from x = %.3f to %.3f um" [$inst getName] \
      [expr {$old_x / $scale}] [expr {$x / $scale}]]
  }
  if { $moved != {} } {
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
  }
  puts "west end after $name: [llength $moved] cells put back inside the edge"
}

# Antenna diodes at the SRAMs (flow/diodes.tcl), before the first global route
source flow/diodes.tcl
sram_diodes placement
global_connect
moves_record
detailed_placement
west_end_restore diodes
moves_report diodes
check_placement -verbose

# Layers
#
# Metal2 carries most pin access and Metal3 the rest, so both lose more of their capacity to the
# router's estimate than the layers above. With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 230
# gcells still overflowed after 100 rounds, on Metal5 and Metal3 at the servo region's east edge
# and across the SRAM strips, where only Metal5 runs east to west. Metal4 and Metal5 keep their
# whole capacity: with 0.1 on them two gcells in the core's bottom rows east of the west end
# (x = 324 to 374 um) stayed one track over after 60 rounds, although both layers are under 20%
# used.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.1

global_route -congestion_iterations 60 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on routed parasitics
#
# The tree's cells keep their sizes and places, and the setup repair removes no buffer, since on
# the second layout it removed five scan port buffers (flow/port_buffers.tcl).
set tree_cells [get_cells {clock_* *_clock_buffer* *_free_* *_level*}]
source flow/port_buffers.tcl
set buffered [buffered_ports]
set_dont_touch $tree_cells

# Hold at the SRAM inputs
#
# With both corners loaded in one session, the flow's fast-corner view put the SRAM clock pins
# 0.15 ns earlier (after reconvergence pessimism) than sign-off, which loads one corner, and
# sign-off read hold misses of up to 0.083 ns on SRAM inputs that this stage had left at +0.05
# (runs/second_pass.rst). The SRAM clock pins get SRAM_HOLD_EXTRA_NS more hold uncertainty here.
set sram_clock_pins {}
foreach cell [get_cells * -filter "ref_name == $::env(SRAM_CELL)"] {
  foreach pin [get_pins -of_objects $cell] {
    if { [lsearch -exact {A_CLK B_CLK} [get_property $pin lib_pin_name]] >= 0 } {
      lappend sram_clock_pins $pin
    }
  }
}
set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY_NS) + $::env(SRAM_HOLD_EXTRA_NS)}] $sram_clock_pins
puts "grt: [llength $sram_clock_pins] SRAM clock pins with $::env(SRAM_HOLD_EXTRA_NS) ns more hold uncertainty"

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Electrical limits with margins, since the extracted wires load more than the estimate (an SRAM
# output at 60 fF here read 75 fF at sign-off); then setup, electrical again, since one round left
# a 1.75 ns edge on a servo net behind a setup miss on the second layout, and hold.
#
# A round ends without a new estimate: with one taken between the end of the incremental route
# and the antenna repair, the next estimate stopped with EST-0104 (inconsistent parasitics state).
proc repair_round { name } {
  estimate_parasitics -global_routing
  puts "before $name"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_NS) -skip_buffer_removal
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(SETUP_MARGIN_NS)
  west_end_hold_new
  sram_diodes $name
  moves_record
  detailed_placement
  west_end_restore $name
  moves_report $name
  global_route -end_incremental -congestion_report_file $::reports/congestion_$name.rpt
}
repair_round repair

# Antennas, then a second round for the nets that the diodes and new routes changed. Should its
# first estimate stop (EST-0104), the stage goes on without it and says so.
repair_antennas -iterations 5 -ratio_margin 30
if { [catch { repair_round repair_antennas } message] } {
  puts "WARNING the repair round after the antenna repair did not run: $message"
}
repair_antennas -iterations 5 -ratio_margin 30
unset_dont_touch $tree_cells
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
report_lost_port_buffers $buffered
