# Hold in scan capture on paths between the APB domain and the core, at each corner, on a
# database with its clock tree. Fails where one is negative.
read_db $::env(CLOCK_DB)
source flow/common.tcl
read_sdc constraints/scan_capture.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout has them, else estimates
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  }
} else {
  source flow/clock_rc.tcl
}

set failures 0
foreach corner {slow fast} {
  foreach {from to} {scan_clk clk_core clk_core scan_clk} {
    set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set worst [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to]]
    if { [llength $worst] == 0 } {
      puts "FAIL $corner $from to $to: no path found"
      incr failures
      continue
    }
    set slack [format %.3f [get_property [lindex $worst 0] slack]]
    if { [llength $paths] > 0 } {
      puts "FAIL $corner $from to $to: [llength $paths] endpoints with negative hold, worst $slack ns"
      incr failures
      report_checks -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 3 -endpoint_path_count 1 -digits 3
    } else {
      puts "PASS $corner $from to $to: worst hold slack $slack ns"
    }
  }
}
puts "capture_hold: $failures failed"
if { $failures > 0 } {
  exit 1
}
