# Trial clock tree, trunk and taps
read_db $::env(BUILD)/4_place.odb
source flow/common.tcl
read_sdc $::env(SDC_FAST)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($scale)}]
set core_width [expr {[$core dx] / double($scale)}]
set west_end $::env(WEST_END_UM)
set slices $::env(SLICES)
set slice_width [expr {($core_width - $west_end) / $slices}]

# The trunk runs in the first row above the strips' halo.
set strip_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] / double($scale))}]
  }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($scale)}]
set trunk_y [expr {ceil(($strip_top + $::env(MACRO_HALO_UM) - [$core yMin] / double($scale)) / $row_height) \
  * $row_height + [$core yMin] / double($scale)}]

# Our own buffers stay fixed while the tree builder works, which would otherwise move a gate's
# buffer towards the SRAMs it drives.
set own_buffers {}

proc add_buffer { name master_name x input_net { y "" } } {
  global db block scale
  if { $y == "" } {
    set y $::trunk_y
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus FIRM
  lappend ::own_buffers $inst
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc slice_centre { index } {
  expr {$::core_x0 + $::west_end + ($index + 0.5) * $::slice_width}
}

# Root and its sinks
set root_pin [get_pins $::env(CTS_ROOT_PIN)]
set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
set root_driver [[$root_net getFirstOutput] getInst]
set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm getInst] != $root_driver } {
    lappend sinks $iterm
  }
}
puts "clk_core root [$root_net getName] with [llength $sinks] loads"

# Forwarded clocks
#
# The buffers of fe_clk and ser_clk leave the root net while the tree is built and afterwards
# join the nearest net of the tree that has room under the fanout limit, so the ports carry
# clk_core at about the registers' mean arrival.
set forwarded {}
foreach port {fe_clk ser_clk} {
  set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == $root_net } {
      lappend forwarded [list $buffer [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}

# Trunk
#
# A binary trunk from the centre makes every tap the same number of buffers and the same length
# of wire from the root, so the taps are delay matched by construction. The run from the west
# edge to the centre gets a buffer about every millimetre.
set trunk_cell $::env(CTS_ROOT_BUFFER)
set centre_x [expr {([slice_centre 0] + [slice_centre [expr {$slices - 1}]]) / 2.0}]
set net $root_net
set x [expr {$core_x0 + $west_end / 2.0}]
set index 0
while { $x < $centre_x - 200 } {
  set net [add_buffer "clock_trunk_$index" $trunk_cell $x $net]
  set x [expr {$x + $::env(CTS_TRUNK_SPACING_UM)}]
  incr index
}
set level [list [list [add_buffer clock_trunk_centre $trunk_cell $centre_x $net] 0 $slices]]
set depth 0
while { [llength $level] < $slices } {
  set next {}
  foreach node $level {
    lassign $node net first count
    set half [expr {$count / 2}]
    foreach part_first [list $first [expr {$first + $half}]] {
      set x [expr {([slice_centre $part_first] + [slice_centre [expr {$part_first + $half - 1}]]) / 2.0}]
      set name [expr {$half == 1 ? "clock_tap_$part_first" : "clock_branch_${depth}_$part_first"}]
      lappend next [list [add_buffer $name $trunk_cell $x $net] $part_first $half]
    }
    if { $half == 1 && $first == 0 } {
      set west_tap [add_buffer clock_tap_west $trunk_cell [expr {$core_x0 + $west_end / 2.0}] $net]
    }
  }
  set level $next
  incr depth
}

# Taps
#
# Each slice's tap drives its clock gates directly and one buffer for the free flops, so a gate
# and that buffer sit at the same depth. The west end's tap hangs on the first slices' branch.
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match "clock_trunk_*" [$inst getName]] || [string match "clock_branch_*" [$inst getName]] } {
    lappend trunk_nets [[$inst findITerm X] getNet]
  }
}
set tap_nets [list $west_tap]
foreach node $level {
  lappend tap_nets [lindex $node 0]
}

set free_nets {}
foreach tap $tap_nets {
  set tap_name [string map {_clock ""} [$tap getName]]
  set x [expr {[lindex [[[$tap getFirstOutput] getInst] getLocation] 0] / double($scale)}]
  lappend free_nets [add_buffer "${tap_name}_free" $::env(CTS_BUFFER) $x $tap]
}

# A gate drives one buffer beside it, and the free flops get one buffer in the gate's place.
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($scale)}]
  set slot [expr {$x < $core_x0 + $west_end ? 0 : min($slices, 1 + int(($x - $core_x0 - $west_end) / $slice_width))}]
  $iterm disconnect
  if { [string match "*lgcp*" [[$inst getMaster] getName]] } {
    $iterm connect [lindex $tap_nets $slot]
    set gated [[$inst findITerm GCLK] getNet]
    set loads [$gated getITerms]
    set buffer_net [add_buffer "[$inst getName]_clock_buffer" $::env(CTS_BUFFER) $x $gated \
      [expr {$y / double($scale)}]]
    foreach load $loads {
      if { [$load getInst] != $inst } {
        $load disconnect
        $load connect $buffer_net
      }
    }
    lappend gated_nets $buffer_net
  } else {
    $iterm connect [lindex $free_nets $slot]
  }
}
puts "trunk [llength $trunk_nets] nets, [llength $tap_nets] taps, [llength $gated_nets] gates"

# Double width and spacing for the trunk
create_ndr -name clock_trunk -spacing {Metal5 *2} -width {Metal5 *2}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Trees below the taps
#
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by eight.
set tree_nets {}
foreach net [concat $free_nets $gated_nets] {
  lappend tree_nets [$net getName]
}
# The names go in as one plain string, because the escaped brackets of a bus net would come
# out of a Tcl list in braces.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list "$::env(CTS_BUFFER) sg13g2_buf_4 sg13g2_buf_2" \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 60 \
  -apply_ndr none -dont_use_dummy_load

foreach item $forwarded {
  lassign $item buffer pin
  lassign [$buffer getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if { ![string match "clkbuf_*" [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) } {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$buffer findITerm $pin] connect $best
  puts "[$buffer getName] joins [$best getName]"
}

# Legal places for the tree's buffers
foreach inst $own_buffers {
  $inst setPlacementStatus PLACED
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

write_db $::env(BUILD)/5_cts.odb

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
