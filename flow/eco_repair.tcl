# Timing repair of the ECO on the routed database, ahead of its route
read_db $::env(BUILD)/7_route.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/clock_wires.tcl
write_clock_wire_record [clock_wire_record] $build/7_eco_clock_wires.txt

# Extracted parasitics, scaled for each corner, from a session of their own (flow/eco_rcx.tcl)
read_spef -corner slow $build/7_route_slow.spef
read_spef -corner fast $build/7_route_fast.spef

puts "before the ECO"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Cells and connections as routed
proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
# A wire's length and its first and last entries, enough to tell one wire from another
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  set length [$wire length]
  set entries [list $length]
  foreach index [concat [lrange {0 1 2 3 4 5} 0 [expr {$length - 1}]] \
                   [lmap k {6 5 4 3 2 1} {expr {$length - $k}}]] {
    if { $index >= 0 && $index < $length } {
      lappend entries [$wire getData $index]
    }
  }
  return $entries
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set pins_before([$net getName]) [net_pins $net]
    set wire_before([$net getName]) [wire_signature $net]
  }
}

# Repair: setup by sizing and pin swaps only, then hold
#
# A net that the repair creates has no extracted wire, so the timer sees it without wire load. On
# the second layout, repair_design here split a servo net of 600 um into sg13g2_buf_1 groups that it
# saw unloaded, and after routing they drove 0.3 pF at 2.1 ns of slew (setup -1.903 ns after the
# ECO, from -0.772 before). So the ECO adds no buffer for slew, capacitance, fanout or setup and
# clones no gate; the electrical limits are met with margins on the global routes. Hold buffers
# stand next to their loads, so their nets are short.
remove_fillers
global_route -start_incremental
set tree_cells [get_cells {clock_* *_clock_buffer* *_free_* *_level*}]
set_dont_touch $tree_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -setup_margin $::env(ECO_SETUP_MARGIN_NS)
unset_dont_touch $tree_cells

# Antennas
#
# The route's three antenna rounds left one net over the rule on the fifth layout (net42357, a
# Metal4 cumulative ratio of 240.64 against 200 at _231386_/A0). Each net that still breaks the
# rule gets its diodes here, and is routed again with the other touched nets.
repair_antennas -ratio_margin 10

# An SRAM input that the hold repair put a buffer in front of gets its diode back beside the pin
# (flow/diodes.tcl); a diode created or moved here is legalized and routed with the new cells.
source flow/diodes.tcl
sram_diodes eco

# Diodes beside the gate inputs that flow/eco_diodes.txt names (its header says why)
set eco_diode_count 0
set eco_diode_file [open flow/eco_diodes.txt]
foreach line [split [read $eco_diode_file] "\n"] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
    error "eco: flow/eco_diodes.txt names $inst_name $pin_name, which the routed database lacks"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  sram_diode_place eco_diode_[incr eco_diode_count] [$iterm getNet] $x $y
}
close $eco_diode_file
puts "eco: $eco_diode_count diodes from flow/eco_diodes.txt"
puts "after the repair, before routing (new nets without wires)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Only new, resized and moved cells (a diode moved back beside its SRAM pin) move: every other
# cell is locked while they are legalized.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 1] == [[$inst getMaster] getName]
       && [lindex $before($name) 0] == [$inst getLocation] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend was_placed $inst
    incr locked
  }
}
puts "eco: $locked cells locked while new and resized cells are legalized"
detailed_placement
foreach inst $was_placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells, and nets whose pins changed (where a buffer was added or
# removed), lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { ![info exists pins_before([$net getName])] || $pins_before([$net getName]) != [net_pins $net] } {
    dict set touched [$net getName] $net
  }
}

# Nets whose wire the repair changed while their pins stayed. On the fifth layout the hold repair's
# buffers behind two fe_thermo port buffers left the ports' nets (fe_thermo[329] and [334]) with the
# long wire of the nets that their buffers drive, and the extraction then found no pin on them.
set swapped 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $touched $name] || ![info exists wire_before($name)] } {
    continue
  }
  if { $wire_before($name) != [wire_signature $net] } {
    puts "eco: net $name has a wire other than its route's, with its pins unchanged"
    dict set touched $name $net
    incr swapped
  }
}
puts "eco: $swapped nets with another wire than their route's"
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if { [info exists before($name)] && $before($name) == $now } {
    continue
  }
  incr changed_cells
  puts "eco: cell $name [expr {[info exists before($name)] ? [lindex $before($name) 1] : "new"}] -> [lindex $now 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# Nets named in ECO_REROUTE_NETS are routed again though nothing of theirs changed (the Makefile
# says why); a name that the database lacks stops the stage.
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco: ECO_REROUTE_NETS names $name, which the routed database lacks"
  }
  puts "eco: net $name routed again (ECO_REROUTE_NETS)"
  dict set touched $name $net
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells cells new, moved or resized, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental
set output [open $build/7_eco_nets.txt w]
puts $output [join [dict keys $touched] "\n"]
close $output

# Fillers, then the patched layout for the route session
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $build/7_eco_patch.odb
write_def $build/7_eco_patch.def
