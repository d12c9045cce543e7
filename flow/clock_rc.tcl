# Clock wire estimates, for a database before routing
#
# Clock nets are routed on Metal3 to Metal5, so they get the kit's Metal4 figures rather than its
# generic clock wire (2.49 ohm/um, four times Metal4's).
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Trunk wires
#
# The trunk nets are wide Metal5, which has several times less resistance than the kit's
# generic clock wire (2.49 ohm/um). Each trunk net therefore gets its own pi model and Elmore
# delays, with Metal5's resistance and capacitance from the technology LEF at the trunk's width
# (CTS_TRUNK_WIDTH times the minimum).
# Double spacing is not credited. The wire of a net is taken as the span of its pins in x and y
# (the trunk buffers stand in one row, and only a branch's gates stand off it), and each load sees
# the resistance of its own run from the driver.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set trunk_width [expr {$::env(CTS_TRUNK_WIDTH) * [$metal5 getWidth] / $scale}]
set trunk_kohm_per_um [expr {[$metal5 getResistance] / $trunk_width / 1000.0}]
set trunk_pf_per_um [expr {$trunk_width * [$metal5 getCapacitance] + 2.0 * [$metal5 getEdgeCapacitance]}]

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / $::scale}] [expr {$y / $::scale}]
}

set trunk_count 0
foreach inst [get_cells {clock_trunk_* clock_branch_*}] {
  set driver [get_pins -of_objects $inst -filter "direction == output"]
  lassign [pin_location $driver] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set pin_caps 0.0
  set conductance 0.0
  set elmores {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    lassign [pin_location $load] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
    set length [expr {max(1.0, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    set res [expr {$trunk_kohm_per_um * $length}]
    set master [get_property [get_cells -of_objects $load] ref_name]
    set pin_cap [get_property [lindex [get_lib_pins */$master/[get_property $load lib_pin_name]] 0] capacitance]
    set pin_caps [expr {$pin_caps + $pin_cap}]
    set conductance [expr {$conductance + 1.0 / $res}]
    lappend elmores [get_full_name $load] [expr {$res * ($trunk_pf_per_um * $length / 2.0 + $pin_cap)}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set wire_cap [expr {$trunk_pf_per_um * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
  sta::set_pi_model [get_full_name $driver] [expr {5.0 * $wire_cap / 6.0 + $pin_caps}] \
    [expr {12.0 / 25.0 / $conductance}] [expr {$wire_cap / 6.0}]
  foreach { load delay } $elmores {
    sta::set_elmore [get_full_name $driver] $load $delay
  }
  incr trunk_count
}
puts [format "trunk: %d nets at %.3f ohm/um and %.3f fF/um" $trunk_count [expr {1000 * $trunk_kohm_per_um}] \
  [expr {1000 * $trunk_pf_per_um}]]
