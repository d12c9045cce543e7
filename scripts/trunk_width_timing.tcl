# clk_core trunk stages at the slow corner in func_fast, on a trial's trunk SPEF or the tree estimate
read_db $::env(TRUNK_DB)
define_corners slow
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
set ::clock_tree_built 1
read_sdc constraints/func_fast.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set trunk_cells [get_cells {clock_trunk_* clock_branch_*}]

# Trunk parasitics
#
# With a SPEF, every net outside it keeps the global-route estimate of its flow stage, so that
# the trials differ only in the trunk nets. Without one, the trunk nets get the tree stage's own
# estimate (flow/clock_rc.tcl) at CTS_TRUNK_WIDTH.
if { [info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) != "" } {
  source flow/layer_rc.tcl
  set estimate $::env(TRUNK_OUT).estimate.spef
  estimate_parasitics -global_routing -spef_file $estimate

  # read_spef drops the estimate of every net that the file leaves out, so the trunk nets'
  # sections of the trial SPEF go into the estimate's own SPEF in place of its trunk sections.
  # Their coupling is grounded, as read_spef would do, and resistance goes from ohm to kohm.
  set trunk_names [lmap cell $trunk_cells {get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/X]]}]
  set input [open $::env(TRUNK_SPEF)]
  set names {}
  set sections {}
  set pins {}
  set net ""
  foreach line [split [read $input] "\n"] {
    if { [regexp {^(\*\d+) (\S+)$} $line -> index name] } {
      dict set names $index $name
      continue
    }
    set resolved {}
    foreach token [regexp -all -inline {\S+} $line] {
      if { [regexp {^(\*\d+)(.*)$} $token -> index rest] && [dict exists $names $index] } {
        set token "[dict get $names $index]$rest"
      }
      lappend resolved $token
    }
    if { [lindex $resolved 0] == "*D_NET" } {
      set net [lindex $resolved 1]
      set net_wire_cap($net) [lindex $resolved 2]
      set net_wire_res($net) 0.0
      set section ""
    } elseif { [lsearch -exact {*CONN *CAP *RES *END} [lindex $resolved 0]] >= 0 } {
      set section [lindex $resolved 0]
    } elseif { $net == "" || [llength $resolved] < 3 } {
      continue
    } elseif { $section == "*CONN" } {
      dict set pins $net [lindex $resolved 1] 1
    } elseif { $section == "*CAP" && [llength $resolved] == 4 } {
      set node [lindex $resolved 1]
      if { ![string match "$net:*" $node] && ![dict exists $pins $net $node] } {
        set node [lindex $resolved 2]
      }
      set resolved [list [lindex $resolved 0] $node [lindex $resolved 3]]
    } elseif { $section == "*RES" } {
      set net_wire_res($net) [expr {$net_wire_res($net) + [lindex $resolved 3]}]
      lset resolved 3 [expr {[lindex $resolved 3] / 1000.0}]
    }
    if { $net != "" } {
      dict append sections $net "[join $resolved]\n"
    }
  }
  close $input
  foreach name $trunk_names {
    if { ![dict exists $sections $name] } {
      puts "ERROR trunk_width: $name is not in $::env(TRUNK_SPEF)"
      exit 1
    }
  }

  set merged $::env(TRUNK_OUT).merged.spef
  set input [open $estimate]
  set output [open $merged w]
  set skip 0
  foreach line [split [read $input] "\n"] {
    if { [string match "\*D_NET *" $line] } {
      set name [lindex [split $line " "] 1]
      set skip [expr {[lsearch -exact $trunk_names $name] >= 0}]
      if { $skip } {
        puts -nonewline $output [dict get $sections $name]
      }
    }
    if { !$skip } {
      puts $output $line
    }
    if { $skip && $line == "*END" } {
      set skip 0
      puts $output ""
    }
  }
  close $input
  close $output
  read_spef $merged
} else {
  set ::env(CTS_TRUNK_WIDTH) $::env(TRUNK_WIDTH)
  source flow/clock_rc.tcl
  foreach driver [get_pins -of_objects $trunk_cells -filter "direction == output"] {
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
      lassign [pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set net [get_full_name [get_nets -of_objects $driver]]
    set net_wire_cap($net) [expr {$trunk_pf_per_um * $length}]
    set net_wire_res($net) [expr {1000.0 * $trunk_kohm_per_um * $length}]
  }
}

# Stages
#
# A stage runs from the buffer's input to the latest input on its output net, so it holds the
# buffer and the wire that it drives.
puts [format "%-22s %8s %8s %8s %8s %8s %9s %9s %8s" cell in_ns slew_ns cell_ns wire_ns stage_ns wire_pf total_pf wire_ohm]
foreach cell [lsort [lmap cell $trunk_cells {get_full_name $cell}]] {
  set input [get_pins $cell/A]
  set output [get_pins $cell/X]
  set net [get_nets -of_objects $output]
  set latest 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
  }
  set arrival [get_property $input arrival_max_rise]
  set out [get_property $output arrival_max_rise]
  set name [get_full_name $net]
  puts [format "%-22s %8.3f %8.3f %8.3f %8.3f %8.3f %9.4f %9.4f %8.0f" $cell $arrival \
    [get_property $input slew_max_rise] [expr {$out - $arrival}] [expr {$latest - $out}] \
    [expr {$latest - $arrival}] $net_wire_cap($name) \
    [expr {1e12 * ([$net wire_capacitance $scene max] + [$net pin_capacitance $scene max])}] $net_wire_res($name)]
}
