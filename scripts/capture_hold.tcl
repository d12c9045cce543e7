# Hold in scan capture on paths between the APB domain and the core, one corner (CORNER) a session,
# on a database with its clock tree. Fails where one is negative.
#
# One corner a session, as sign-off reads timing: with both corners loaded in one session, the
# generated clk_core took latencies that mixed them, and the fast corner read 0.225 ns less hold
# than with the fast corner alone (runs/capture_hold_corners.rst).
set ::env(MODE_SDC) constraints/scan_capture.sdc
source scripts/clock_session.tcl

set failures 0
foreach {from to} {scan_clk clk_core clk_core scan_clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  set worst [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
  if { [llength $worst] == 0 } {
    puts "FAIL $corner $from to $to: no path found"
    incr failures
    continue
  }
  set slack [format %.3f [get_property [lindex $worst 0] slack]]
  if { [llength $paths] > 0 } {
    puts "FAIL $corner $from to $to: [llength $paths] endpoints with negative hold, worst $slack ns"
    incr failures
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 3 -endpoint_path_count 1 -digits 3
  } else {
    puts "PASS $corner $from to $to: worst hold slack $slack ns"
  }
}
puts "capture_hold $corner: $failures failed"
if { $failures > 0 } {
  exit 1
}
