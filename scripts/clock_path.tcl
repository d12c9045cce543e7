# Clock path to the latest clk_core sink, stage by stage, one mode and corner a session
source scripts/clock_session.tcl

# Latest register clock pin, as the clock report finds it, among the pins that CLOCK_PATH_SINKS
# matches (all by default)
set pattern [expr {[info exists ::env(CLOCK_PATH_SINKS)] && $::env(CLOCK_PATH_SINKS) != "" ? \
  $::env(CLOCK_PATH_SINKS) : "*"}]
set latest -1e9
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { [string match "sg13g2_*lgcp*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { ![string match $pattern [get_full_name $pin]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin $pin
  }
}
set cell [get_cells -of_objects $latest_pin]
puts [format "latest register clock pin %s at %.3f ns" [get_full_name $latest_pin] $latest]

# The launch side of a path from it holds the clock path
report_checks -path_delay max -from $cell -format full_clock_expanded -fields {cap slew} -digits 3
