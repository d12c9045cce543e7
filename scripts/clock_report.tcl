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
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late > $latest } {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if { $early < $earliest } {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}

# Skew is the latest late arrival less the earliest early one, so it carries the derates.
set skew [expr {$latest - $earliest}]
set verdict_insertion [expr {$latest <= $::env(INSERTION_LIMIT_NS) ? "PASS" : "FAIL"}]
set verdict_skew [expr {$skew <= $::env(SKEW_LIMIT_NS) ? "PASS" : "FAIL"}]
puts [format "%s %s %s: insertion %.3f ns (limit %s) at %s" $verdict_insertion $::env(MODE) $corner \
  $latest $::env(INSERTION_LIMIT_NS) $latest_pin]
puts [format "%s %s %s: skew %.3f ns (limit %s) over %d pins, earliest %.3f at %s" $verdict_skew $::env(MODE) $corner \
  $skew $::env(SKEW_LIMIT_NS) [llength $sinks] $earliest $earliest_pin]
if { $verdict_insertion == "FAIL" || $verdict_skew == "FAIL" } {
  exit 1
}
