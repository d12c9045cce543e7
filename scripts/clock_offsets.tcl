# Port register and SRAM clock offsets, one mode and corner a session
source scripts/clock_session.tcl

# Mean over the clock report's sinks
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { ![string match "sg13g2_*lgcp*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend sinks $pin
  }
}
set sum 0.0
foreach pin $sinks {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $sinks]}]
puts [format "mean register clock arrival %.3f ns over %d pins" $mean [llength $sinks]]

proc clock_pin { cell } {
  get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"
}

proc offsets { label cells } {
  set values {}
  foreach cell $cells {
    foreach pin [clock_pin $cell] {
      lappend values [expr {[get_property $pin arrival_max_rise] - $::mean}]
    }
  }
  if { [llength $values] == 0 } {
    puts "ERROR $label: no register"
    exit 1
  }
  set values [lsort -real $values]
  puts [format "%-34s %4d registers, offset from the mean %+.3f to %+.3f ns" $label [llength $values] \
    [lindex $values 0] [lindex $values end]]
}

# Port registers
foreach group { fe_thermo* ser_ready } {
  offsets "capture of $group" [get_fanout -from [get_ports $group] -endpoints_only -only_cells -flat]
}
foreach group { fe_dac_* ser_valid ser_data* } {
  offsets "launch of $group" [get_fanin -to [get_ports $group] -startpoints_only -only_cells -flat]
}

# Each SRAM clock pin against the flip-flops that launch into the SRAM
foreach sram_cell [get_cells -filter "ref_name == $::env(SRAM_CELL)"] {
  set sram [get_full_name $sram_cell]
  set inputs [get_pins -of_objects $sram_cell -filter "direction == input && is_clock == 0"]
  set launch [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  set earliest 1e9
  set latest -1e9
  set flops 0
  foreach pin [get_pins -of_objects $launch -filter "is_clock == 1 && direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      incr flops
    }
  }
  foreach pin [get_pins -of_objects $sram_cell -filter "name =~ *_CLK"] {
    if { [string match "*BIST*" [get_property $pin name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%-34s %s against %d launching flip-flops: %+.3f ns after the earliest, %+.3f ns after the latest" \
      $sram [get_property $pin name] $flops [expr {$arrival - $earliest}] [expr {$arrival - $latest}]]
  }
}
