# Port slacks of the flat final netlist or of a timing model, one mode and corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS_DIR)
set output [open $::env(OUT) w]
puts $output "session $side $mode $corner"

set kit_corner [string toupper $corner]
read_liberty $::env(LIB_$kit_corner)

# Flat netlist
#
# The mode's own SDC is read as sign-off reads it, so each port budget counts from the register
# that at_mean_arrival picks at this corner.
if { $side == "flat" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SRAM_LIB_$kit_corner)
  read_verilog $views/trg.v
  link_design trg
  read_spef $views/trg_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  if { ![array exists ::clock_arrival::chosen] } {
    error "constraints/$mode.sdc set no port budget against a reference register"
  }
  foreach {label pin} [array get ::clock_arrival::chosen] {
    lassign [split $label ,] clock pin_name
    puts $output [format "reference %s %s late %.4f early %.4f" $clock $pin_name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Model in a wrapper
#
# The wrapper has the block's ports, read from the netlist's header, and one instance of the
# model. Its constraints are the hand-off SDC of the mode with every inner object left out.
if { $side == "model" } {
  set model [expr {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) != "" ? $::env(MODEL_LIB)
                   : "$views/trg_${mode}_$corner.lib"}]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $views/trg.lef
  read_liberty $model
  puts $output "model $model"

  set netlist [open $views/trg.v]
  set declarations {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port] } {
      lappend declarations [list $direction [string trim $range] $port]
    } elseif { [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  close $netlist
  if { [llength $declarations] == 0 } {
    error "$views/trg.v: no port declarations"
  }

  set wrapper_file [file rootname $::env(OUT)]_wrapper.v
  set wrapper [open $wrapper_file w]
  set names [lmap declaration $declarations { lindex $declaration 2 }]
  puts $wrapper "module model_top ([join $names {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  [join $declaration { }];"
  }
  puts $wrapper "  trg u_trg ([join [lmap port $names { string cat ".$port" "($port)" }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design model_top

  set unconnected {}
  foreach port [get_ports *] {
    if { [llength [get_pins -quiet u_trg/[get_full_name $port]]] == 0 } {
      lappend unconnected [get_full_name $port]
    }
  }
  if { [llength $unconnected] } {
    error "$model has no pin for [llength $unconnected] ports, e.g. [lrange $unconnected 0 4]"
  }

  # Reference arrivals of the flat session at this corner
  set references {}
  set flat [open $::env(FLAT_REPORT)]
  while { [gets $flat line] >= 0 } {
    if { [regexp {^reference (\S+) \S+ late (\S+) early (\S+)$} $line -> clock late early] } {
      dict set references $clock [list $late $early]
    }
  }
  close $flat
  if { [dict size $references] == 0 } {
    error "$::env(FLAT_REPORT): no reference arrivals"
  }

  # Hand-off SDC, one command a line
  set sdc_file $views/trg_$mode.sdc
  set input [open $sdc_file]
  set commands [split [string map [list "\\\n" " "] [read $input]] "\n"]
  close $input

  # Generated clocks stand on inner pins and are replaced by their source clock.
  set sources {}
  foreach command $commands {
    if { [regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $command -> clock master] } {
      dict set sources $clock $master
    }
  }
  proc source_of { clock } {
    while { [dict exists $::sources $clock] } {
      set clock [dict get $::sources $clock]
    }
    return $clock
  }

  # A port delay with a reference pin counts from that register's clock arrival, which the
  # model can't see. We move the delay by the flat session's arrival there instead, late for
  # -max and early for -min.
  set kept 0
  set dropped 0
  set moved 0
  set constraints [open [file rootname $::env(OUT)]_wrapper.sdc w]
  foreach command $commands {
    if { $command == "" || [string match "#*" $command] || [string match "current_design *" $command] } {
      continue
    }
    if { [regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
          $command -> kind value clock side_flag middle ports] } {
      if { ![dict exists $references $clock] } {
        error "$sdc_file: $clock has no reference arrival in $::env(FLAT_REPORT)"
      }
      set arrival [lindex [dict get $references $clock] [expr {$side_flag == "-max" ? 0 : 1}]]
      set value [expr {$kind == "input" ? $value + $arrival : $value - $arrival}]
      set command "set_${kind}_delay [format %.4f $value] -clock \[get_clocks \{[source_of $clock]\}\] $side_flag $middle$ports"
      incr moved
    } elseif { [regexp {get_pins|get_cells|^create_generated_clock} $command] } {
      incr dropped
      continue
    } elseif { [regexp {^(set_clock_uncertainty|set_propagated_clock) } $command]
               && [dict exists $sources [lindex [regexp -inline {\{?([^\s{}\[\]]+)\}?\]?$} $command] 1]] } {
      # Generated clocks carry their source's uncertainty in every mode.
      incr dropped
      continue
    }
    foreach clock [dict keys $sources] {
      set command [string map [list "\{$clock\}" "\{[source_of $clock]\}"] $command]
    }
    puts $constraints $command
    incr kept
  }
  close $constraints
  puts $output "constraints $kept kept $dropped dropped $moved moved"
  read_sdc [file rootname $::env(OUT)]_wrapper.sdc
}

# Port slacks
#
# A port's slack is the worst of every path through it, which for an input is every path to its
# first registers. Source clocks and forwarded clocks carry no data check, so for the forwarded
# clocks we give the latency of each edge at the port instead. An edge of the port that follows
# the other edge of the source clock is listed as crossed.
sta::worst_slack_cmd max
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [llength [get_ports -quiet [get_full_name $source]]] } {
      lappend clock_ports [get_full_name $source]
    }
  }
}
foreach forwarded {fe_clk ser_clk} {
  set vertex [lindex [[sta::find_pin $forwarded] vertices] 0]
  set latencies {}
  foreach transition {rise fall} {
    foreach limit {max min} {
      set paths [$vertex path_iterator $transition $limit]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^])} [$path tag] -> clock mark] } {
          continue
        }
        set edge [expr {$mark == "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set key [expr {$edge == $transition ? "$transition" : "crossed_$transition"}]_$limit
        if { ![dict exists $latencies $key] || ($limit == "max") == ($latency > [dict get $latencies $key]) } {
          dict set latencies $key $latency
        }
      }
      $paths finish
    }
  }
  set line "latency $forwarded"
  foreach key [lsort [dict keys $latencies]] {
    append line [format " %s %.4f" $key [dict get $latencies $key]]
  }
  puts $output $line
  lappend clock_ports $forwarded
}

proc slack_text { value } {
  if { $value == "" || abs($value) > 1e6 } {
    return none
  }
  return [format %.4f $value]
}

set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }

  # Ports held by case analysis report a slack of zero.
  if { [sta::pin_case_logic_value [sta::find_pin $name]] in {0 1} } {
    puts $output "port $name [get_property $port direction] setup none hold none"
  } else {
    puts $output [format "port %s %s setup %s hold %s" $name [get_property $port direction] \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  incr count
}
puts $output "end $count ports"
close $output
