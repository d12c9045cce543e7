# clk_core insertion delay and skew over register and SRAM clock pins, one mode and corner a session
source scripts/clock_session.tcl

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
# sink hangs below the first trunk buffer, so the derates up to its output are common to any
# two sinks and are taken off, as the timer's path pessimism removal would.
set centre [get_pins -quiet clock_trunk_0/X]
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
