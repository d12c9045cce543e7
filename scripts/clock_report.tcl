# clk_core insertion delay and skew over register and SRAM clock pins, one mode and corner a session
read_db $::env(CLOCK_DB)
set corner $::env(CORNER)
define_corners $corner
if { $corner == "slow" } {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} else {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk wires
#
# The trunk nets are double-width Metal5, which has several times less resistance than the kit's
# generic clock wire (2.49 ohm/um). Each trunk net therefore gets its own pi model and Elmore
# delays, with Metal5's resistance and capacitance from the technology LEF at double width.
# Double spacing is not credited. All trunk buffers stand in one row, so the wire of a net is the
# span of its pins, and each load sees the resistance of its own run from the driver.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set trunk_kohm_per_um [expr {[$metal5 getResistance] / (2.0 * [$metal5 getWidth] / $scale) / 1000.0}]
set trunk_pf_per_um [expr {(2.0 * [$metal5 getWidth] / $scale * [$metal5 getCapacitance] + 2.0 * [$metal5 getEdgeCapacitance])}]

proc pin_location { pin } {
  set iterm [$::block findITerm [get_full_name $pin]]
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

# Sinks: register clock pins behind clk_core, and the SRAM clock pins. Clock gates are
# left out because their own checks judge them.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { ![string match "sg13g2_*lgcp*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend sinks $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_CELL)"] -filter "name =~ *_CLK"] {
  if { ![string match "*BIST*" [get_property $pin name]] } {
    lappend sinks $pin
  }
}

set latest -1e9
set earliest 1e9
set late_sum 0.0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late_sum [expr {$late_sum + $late}]
  if { $late > $latest } {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if { $early < $earliest } {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }

  # Tree buffers are named after the root of their branch.
  set branch [regsub {_level[0-9]+_[0-9]+_clock$} [get_full_name [get_nets -of_objects $pin]] ""]
  lappend arrivals($branch) $late
}
set mean [expr {$late_sum / [llength $sinks]}]

# Slew at the sinks and at the inputs of the tree's own cells
set worst_slew 0.0
foreach pin [concat $sinks [get_pins -of_objects [get_cells {clock_* *_level*}] -filter "direction == input"]] {
  set slew [get_property $pin slew_max_rise]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "clock slew: worst %.3f ns at %s" $worst_slew $worst_slew_pin]

# Arrivals at the taps and per branch, for reading what sets the figures
foreach tap [get_cells clock_tap_*] {
  if { ![regexp {^clock_tap_(west|[0-9]+)$} [get_full_name $tap]] } {
    continue
  }
  set input [get_pins -of_objects $tap -filter "direction == input"]
  puts [format "tap %-12s arrival %.3f slew %.3f" [get_full_name $tap] [get_property $input arrival_max_rise] \
    [get_property $input slew_max_rise]]
}
foreach branch [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($branch)]
  puts [format "branch %-60s %5d pins  earliest %.3f  median %.3f  latest %.3f" $branch [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Skew is the latest late arrival less the earliest early one, so it carries the derates. Every
# sink hangs below the trunk's centre buffer, so the derates up to its output are common to any
# two sinks and are taken off, as the timer's path pessimism removal would.
set centre [get_pins -quiet clock_trunk_centre/X]
set common 0.0
if { [llength $centre] == 1 } {
  set common [expr {[get_property $centre arrival_max_rise] - [get_property $centre arrival_min_rise]}]
}
set skew [expr {$latest - $earliest - $common}]
set verdict_insertion [expr {$latest <= $::env(INSERTION_LIMIT_NS) ? "PASS" : "FAIL"}]
set verdict_skew [expr {$skew <= $::env(SKEW_LIMIT_NS) ? "PASS" : "FAIL"}]
puts [format "%s %s %s: insertion %.3f ns (limit %s) at %s" $verdict_insertion $::env(MODE) $corner \
  $latest $::env(INSERTION_LIMIT_NS) $latest_pin]
puts [format "%s %s %s: skew %.3f ns (limit %s) over %d pins, earliest %.3f at %s, common path credit %.3f" \
  $verdict_skew $::env(MODE) $corner $skew $::env(SKEW_LIMIT_NS) [llength $sinks] $earliest $earliest_pin $common]
set failed [expr {$verdict_insertion == "FAIL" || $verdict_skew == "FAIL"}]

# Forwarded clocks against the mean register arrival
foreach port $::env(FORWARDED_CLOCKS) {
  set output [[[$block findBTerm $port] getNet] getFirstOutput]
  set driver [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
  set offset [expr {[get_property $driver arrival_max_rise] - $mean}]
  set verdict [expr {abs($offset) <= $::env(FORWARDED_OFFSET_NS) ? "PASS" : "FAIL"}]
  puts [format "%s %s %s: %s %+.3f ns from the mean register arrival %.3f (limit %s)" $verdict $::env(MODE) \
    $corner $port $offset $mean $::env(FORWARDED_OFFSET_NS)]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}

if { $failed } {
  exit 1
}
