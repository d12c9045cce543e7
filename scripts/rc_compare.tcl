# Worst setup paths and net loads at the slow corner, on extracted or estimated parasitics
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "rc_compare: $name is not set"
  }
  return $default
}

proc check_file { path } {
  if { ![file readable $path] } {
    error "rc_compare: cannot read $path"
  }
  return $path
}

set view [setting RC_VIEW]
set out [setting RC_OUT]
set path_count [setting RC_PATHS 200]

# One corner, as at sign-off
read_liberty [check_file $::env(LIB_SLOW)]
read_liberty [check_file $::env(SRAM_LIB_SLOW)]
read_db [check_file [setting RC_DB]]

# Parasitics
#
# read_spef takes a SPEF that ends between two nets without a word, so the annotated nets are
# counted below and a view that misses more than 1% of them stops there.
if { $view eq "extracted" } {
  read_spef [check_file [setting RC_SPEF]]
  write_def $out.def
} elseif { $view eq "estimated" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(RC_LAYER_RC)] && $::env(RC_LAYER_RC) ne "" } {
    source [check_file $::env(RC_LAYER_RC)]
  }
  estimate_parasitics -global_routing
} else {
  error "rc_compare: RC_VIEW must be extracted or estimated, not $view"
}

# Constraints, after the parasitics: the port budgets count from the mean register arrival that
# the SDC measures as it is read, which needs the built tree (clock_tree_built) and its wires.
# Read before them, the budgets counted from the ideal edge, and port paths read as setup misses
# that sign-off does not have.
set ::clock_tree_built 1
read_sdc [check_file [setting RC_SDC constraints/func_fast.sdc]]
set_propagated_clock [all_clocks]

# Net loads
set scene [sta::cmd_scene]
set nets_file [open $out.nets.tsv w]
puts $nets_file "net\twire_ff\tpin_ff"
set loaded 0
set routed 0
foreach net [get_nets *] {
  set wire [expr {1e15 * [$net wire_capacitance $scene max]}]
  set pins [expr {1e15 * [$net pin_capacitance $scene max]}]
  puts $nets_file [format "%s\t%.4f\t%.4f" [get_full_name $net] $wire $pins]
  incr routed
  if { $wire > 0 } {
    incr loaded
  }
}
close $nets_file
if { $loaded < 0.99 * $routed } {
  error "rc_compare: only $loaded of $routed nets carry wire capacitance in the $view view"
}
puts "rc_compare: $loaded of $routed nets carry wire capacitance"

# Worst paths
#
# The data side is split into launch clock, wire and cell delay, and the capture side gives the
# setup time and the capture clock latency beside the required time.
proc write_paths { file ends } {
  foreach end $ends {
    set points [get_property $end points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set wire 0.0
    set cell 0.0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set step [expr {$arrival - $previous}]
      if { [get_property $pin direction] eq "input" || [$pin is_top_level_port] } {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
      }
      set previous $arrival
    }
    puts $file [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d" \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [get_property $end slack] [expr {1e9 * [$end data_arrival_time]}] \
      [expr {1e9 * [$end data_required_time]}] $launch $wire $cell [expr {1e9 * [$end margin]}] \
      [expr {1e9 * [$end target_clk_delay]}] \
      [llength $points]]
  }
}

set header "endpoint\tstartpoint\tslack\tarrival\trequired\tlaunch\twire\tcell\tsetup\tcapture\tpoints"
set paths_file [open $out.paths.tsv w]
puts $paths_file $header
write_paths $paths_file [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
close $paths_file

# The same endpoints as another view's worst paths
if { [info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne "" } {
  set endpoints_file [open [check_file $::env(RC_ENDPOINTS)]]
  set names [split [string trim [read $endpoints_file]] "\n"]
  close $endpoints_file
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      puts "rc_compare: endpoint $name is not in [file tail $::env(RC_DB)]"
      continue
    }
    lappend pins $pin
  }
  set matched_file [open $out.matched.tsv w]
  puts $matched_file $header
  write_paths $matched_file [find_timing_paths -path_delay max -to $pins \
    -group_path_count [expr {2 * [llength $names]}] -endpoint_path_count 1 -sort_by_slack]
  close $matched_file
}

report_worst_slack -max -digits 3
report_tns -digits 3

# Global-route wire per layer
#
# Each layer in turn gets 1 fF/um and the others none, so that a net's wire capacitance in fF reads
# as its global-route length on that layer in um. This overwrites the RC above, so it comes last.
if { $view eq "estimated" && [setting RC_GRT_LENGTHS 0] } {
  set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set lengths [dict create]
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-6 -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}]
    }
    estimate_parasitics -global_routing
    foreach net [get_nets *] {
      dict lappend lengths [get_full_name $net] [format %.3f [expr {1e15 * [$net wire_capacitance $scene max]}]]
    }
  }
  set lengths_file [open $out.grt_lengths.tsv w]
  puts $lengths_file [join [concat net $layers] "\t"]
  dict for {name values} $lengths {
    puts $lengths_file [join [concat [list $name] $values] "\t"]
  }
  close $lengths_file
}
puts "rc_compare: $view view written to $out"
