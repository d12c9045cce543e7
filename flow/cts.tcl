# Trial clock tree, trunk and taps
read_db $::env(BUILD)/4_scan.odb
source flow/common.tcl
read_sdc $::env(SDC_FAST)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source flow/west_end.tcl
source flow/moves.tcl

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

# Every buffer of the tree goes in at its ideal place and is legalized at the end.
set own_buffers {}

proc add_buffer { name master_name x input_net { y "" } } {
  global db block scale
  if { $y == "" } {
    set y $::trunk_y
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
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
# join a net of the tree, so the ports carry clk_core at about the registers' mean arrival.
set forwarded {}
foreach port $::env(FORWARDED_CLOCKS) {
  set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == $root_net } {
      lappend forwarded $iterm
      $iterm disconnect
    }
  }
}

# Trunk
#
# The clock runs from the multiplexer at the west edge along one row above the strips: a buffer in
# the west end (clock_trunk_0, and one every CTS_TRUNK_SPACING_UM short of the centre), then at the
# centre one buffer for each half of the strip, each driving the branch buffers of its half. A
# branch buffer stands in the middle of its CTS_SLICES_PER_BRANCH slices and drives each slice's
# clock gates and its tap, and the tap drives the roots of the slice's free groups. Gated and free
# flops so have the same number of buffers above them: gate, gate buffer and two levels, or tap,
# group root and two levels. The taps and branches of one level stand at the same distance from
# the centre buffers in pairs, so the halves are delay matched by construction.
#
# Each buf_16 stage costs about 0.25 ns at the slow corner. The first routed layout had a tap
# buffer above the gates and one centre buffer that drove all eight taps (0.72 pF, 0.50 ns); this
# tree has a stage less and the centre's load split in two.
#
# The first trunk buffer stands beside the multiplexer, because the multiplexer ends in a weak
# NAND3. Its two NAND stages take 0.27 ns at the slow corner into the 0.036 pF of a root net that
# runs 150 um to the west end's centre, and 0.20 ns into 0.020 pF.
set trunk_cell $::env(CTS_ROOT_BUFFER)
set centre_x [expr {([slice_centre 0] + [slice_centre [expr {$slices - 1}]]) / 2.0}]
set net $root_net
lassign [[$root_net getFirstOutput] getAvgXY] found root_x root_y
set x [expr {$root_x / double($scale) + $::env(CTS_ROOT_OFFSET_UM)}]
set y [expr {$root_y / double($scale)}]
set index 0
while { $x < $centre_x - 200 } {
  set net [add_buffer "clock_trunk_$index" $trunk_cell $x $net $y]
  set y ""
  if { $index == 0 } {
    set west_net $net
  }
  set x [expr {$x + $::env(CTS_TRUNK_SPACING_UM)}]
  incr index
}

set per_branch $::env(CTS_SLICES_PER_BRANCH)
set branches [expr {int(ceil($slices / double($per_branch)))}]
set halves [expr {$branches > 1 ? 2 : 1}]
for { set half 0 } { $half < $halves } { incr half } {
  set centre_net($half) [add_buffer "clock_trunk_centre_$half" $trunk_cell $centre_x $net]
}
for { set branch 0 } { $branch < $branches } { incr branch } {
  set first [expr {$branch * $per_branch}]
  set last [expr {min($slices, $first + $per_branch) - 1}]
  set x [expr {([slice_centre $first] + [slice_centre $last]) / 2.0}]
  set half [expr {$x < $centre_x ? 0 : $halves - 1}]
  set branch_net [add_buffer "clock_branch_$branch" $trunk_cell $x $centre_net($half)]
  for { set slice $first } { $slice <= $last } { incr slice } {
    set spine_of([expr {$slice + 1}]) $branch_net
    set tap_of([expr {$slice + 1}]) [add_buffer clock_tap_$slice $trunk_cell [slice_centre $slice] $branch_net]
  }
}

# The west end's branch hangs on the first trunk buffer, one stage ahead of the slices' branches,
# because the servo's gate drives the largest tree in the block; its branches are padded.
set spine_of(0) [add_buffer clock_branch_west $trunk_cell [expr {$core_x0 + $west_end / 2.0}] $west_net]
set tap_of(0) [add_buffer clock_tap_west $trunk_cell [expr {$core_x0 + $west_end / 2.0}] $spine_of(0)]

set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match "clock_trunk_*" [$inst getName]] || [string match "clock_branch_*" [$inst getName]] } {
    lappend trunk_nets [[$inst findITerm X] getNet]
  }
}
set tap_nets {}
set spine_nets {}
for { set slot 0 } { $slot <= $slices } { incr slot } {
  lappend tap_nets $tap_of($slot)
  lappend spine_nets $spine_of($slot)
}

# Gates and free flops
#
# A gate hangs on its slice's branch and drives buffers beside it. The free flops of a slice are
# split into groups of at most CTS_BRANCH_MAX_SINKS, and each group's root stands at its centre
# under the slice's tap. Three fanout-8 levels take 512 sinks; the rest of that is left for
# leaves that are split for their width.
set fanout $::env(CTS_CLUSTER_SIZE)
set roots {}
set gate_loads {}
set gate_roots {}
for { set slot 0 } { $slot <= $slices } { incr slot } {
  set free_of($slot) {}
}

proc centroid { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [expr {[llength $iterms] * $::scale}]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Recursive bisection of pins into a given number of groups of nearly equal size, each cut
# across the longer side of the group's box
proc split_groups { iterms count } {
  if { $count <= 1 } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set left [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($left) / $count))}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $left}]]
}

proc span { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::scale}
}

# Leaf groups wider than CTS_LEAF_SPAN_UM are bisected again while the tree keeps its depth
# (at most limit groups). On the fifth pass a few far flops shared a leaf with the rest of
# their group, and those leaves (up to 684 um of wire) set the latest branch that every
# other branch was padded to.
proc compact_groups { groups limit } {
  while { [llength $groups] < $limit } {
    set widest -1
    set widest_span $::env(CTS_LEAF_SPAN_UM)
    set index 0
    foreach group $groups {
      set width [span $group]
      if { [llength $group] > 1 && $width > $widest_span } {
        set widest $index
        set widest_span $width
      }
      incr index
    }
    if { $widest < 0 } {
      break
    }
    set groups [concat [lreplace $groups $widest $widest] [split_groups [lindex $groups $widest] 2]]
  }
  return $groups
}

proc slot_of { x } {
  if { $x < $::core_x0 + $::west_end } {
    return 0
  }
  expr {min($::slices, 1 + int(($x - $::core_x0 - $::west_end) / $::slice_width))}
}

foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / $scale}]
  $iterm disconnect
  if { ![string match "*lgcp*" [[$inst getMaster] getName]] } {
    lappend free_of([slot_of $x]) $iterm
    continue
  }
  $iterm connect [lindex $spine_nets [slot_of $x]]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if { [$load getInst] != $inst } {
      lappend loads $load
    }
  }
  lappend gate_loads $inst $loads
}

# A gate drives one buffer beside it for each CTS_BRANCH_MAX_SINKS of its loads, so that below the
# gate there are never more than three fanout-8 levels, as below a free group's root.
set gates [expr {[llength $gate_loads] / 2}]
foreach { inst loads } $gate_loads {
  lassign [$inst getLocation] x y
  set gated [[$inst findITerm GCLK] getNet]
  set count [expr {max(1, int(ceil([llength $loads] / double($::env(CTS_BRANCH_MAX_SINKS)))))}]
  set index 0
  foreach group [split_groups $loads $count] {
    set buffer_name "[$inst getName]_clock_buffer[expr {$index == 0 ? "" : "_$index"}]"
    set buffer_net [add_buffer $buffer_name $::env(CTS_ROOT_BUFFER) [expr {$x / $scale}] $gated [expr {$y / $scale}]]
    foreach load $group {
      $load disconnect
      $load connect $buffer_net
    }
    lappend roots $buffer_name $buffer_net
    dict lappend gate_roots [$inst getName] $buffer_name
    incr index
  }
}

for { set slot 0 } { $slot <= $slices } { incr slot } {
  set tap [lindex $tap_nets $slot]
  set tap_name [string map {_clock ""} [$tap getName]]
  set groups [expr {int(ceil([llength $free_of($slot)] / double($::env(CTS_BRANCH_MAX_SINKS))))}]
  set index 0
  foreach group [split_groups $free_of($slot) $groups] {
    lassign [centroid $group] x y
    set root_name "${tap_name}_free_${index}_root"
    set root_net [add_buffer $root_name $::env(CTS_ROOT_BUFFER) $x $tap $y]
    foreach iterm $group {
      $iterm connect $root_net
    }
    lappend roots $root_name $root_net
    incr index
  }
}
puts "trunk [llength $trunk_nets] nets, [llength $tap_nets] taps, $gates gates, [dict size $gate_roots] gate trees"

# Wide wires at double spacing for the trunk
#
# The trunk runs east to west, and the clock nets that drive only buffers are routed on Metal4 and
# Metal5 (set_routing_layers -clock), so its long runs are on Metal5. Metal3, the other layer that
# runs east to west, has more than twice Metal5's resistance a micron; the first routed layout put
# the centre net there at single width and lost 0.3 ns on it.
set width "*$::env(CTS_TRUNK_WIDTH)"
create_ndr -name clock_trunk -spacing {Metal4 *2 Metal5 *2} -width [list Metal4 $width Metal5 $width]
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Trees below the gates and free roots
#
# Each tree is built bottom up at fanout 8, with a buffer at the centre of each group, until at
# most eight loads are left for the root. We do not use the tree builder here, because its
# H-trees put five or six buffers between a gate's buffer and the flops where three fanout-8
# levels are enough, and each level costs about 0.2 ns at the slow corner. The roots and the
# buffers that drive buffers are CTS_ROOT_BUFFER: their nets carry eight buffer inputs and a few
# hundred microns of wire, and a buf_8 took about 0.3 ns there against 0.2 for the last level.
#
# An SRAM's clock pins get a leaf buffer of their own beside the SRAM, which joins the tree one
# level up like the flops' leaves. Grouped with flops, on the fourth layout, both pins of one
# SRAM hung on a leaf 300 um away and came last in the tree (2.706 ns against a limit of 2.7).
set tree_buffers 0
set sram_leaves 0
foreach { root_name root_net } $roots {
  set loads {}
  set macro_pins {}
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
      lappend loads $iterm
    }
  }
  set leaves {}
  set index 0
  dict for { name pins } $macro_pins {
    lassign [centroid $pins] x y
    set x [expr {$x + $::env(MACRO_HALO_UM) + 2.0}]
    set net [add_buffer "${root_name}_level0_sram_$index" $::env(CTS_BUFFER) $x $root_net $y]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [[[$net getFirstOutput] getInst] findITerm A]
    incr index
    incr sram_leaves
  }
  set level 0
  while { [llength $loads] > $fanout } {
    set next {}
    set index 0
    set groups [split_groups $loads [expr {int(ceil([llength $loads] / double($fanout)))}]]
    if { $level == 0 } {
      set groups [compact_groups $groups [expr {$fanout * $fanout - [llength $leaves]}]]
    }
    foreach group $groups {
      lassign [centroid $group] x y
      set cell [expr {$level == 0 ? $::env(CTS_BUFFER) : $::env(CTS_ROOT_BUFFER)}]
      set net [add_buffer "${root_name}_level${level}_$index" $cell $x $root_net $y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [[[$net getFirstOutput] getInst] findITerm A]
      incr index
      incr tree_buffers
    }
    set loads [concat $next $leaves]
    set leaves {}
    incr level
  }
}
puts "trees: [expr {[llength $roots] / 2}] roots, $tree_buffers buffers, $sram_leaves SRAM leaves"

# Trees of the other clocks
#
# pclk reaches the APB half through the multiplexer that puts scan_clk in its place in test mode.
# The multiplexer's output gets a fanout-8 tree built as above. The source clocks keep only the
# clk_core multiplexer's own inputs on their ports and reach their registers (the dividers of the
# source monitors and the multiplexer's synchronizers) through buffers at fanout 8. None of these
# trees is balanced against clk_core: they meet it only through synchronizers, and in scan through
# lockup latches and the hold repair in capture.
proc build_tree { root_name root_net { root_cell "" } } {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  while { [llength $loads] > $::fanout } {
    set next {}
    set index 0
    set groups [split_groups $loads [expr {int(ceil([llength $loads] / double($::fanout)))}]]

    # These trees are not balanced, so a wide leaf may add a level. On the sixth pass one pclk leaf
    # drove a flop 530 um from the other six (159 ps of slew at the typical corner, limit 150).
    if { $level == 0 } {
      set groups [compact_groups $groups [expr {2 * [llength $groups] + $::fanout}]]
    }
    foreach group $groups {
      lassign [centroid $group] x y
      set net [add_buffer "${root_name}_level${level}_$index" $::env(CTS_BUFFER) $x $root_net $y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [[[$net getFirstOutput] getInst] findITerm A]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }

  # A root buffer beside a weak driver. At the tree stage of the seventh pass the APB
  # multiplexer's mux2 drove the five level-1 buffers over 423 x 741 um itself, at a 0.94 ns
  # edge at the slow corner (0.74 ns on the sixth layout).
  if { $root_cell != "" } {
    lassign [[$root_net getFirstOutput] getAvgXY] found x y
    set net [add_buffer "${root_name}_root" $root_cell [expr {$x / $::scale}] $root_net [expr {$y / $::scale}]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr buffers
  }
  return $buffers
}

set apb_pin [$block findITerm $::env(CTS_APB_ROOT_PIN)]
set apb_net [$apb_pin getNet]
$apb_net setSigType CLOCK
set apb_loads [expr {[llength [$apb_net getITerms]] - 1}]
puts "pclk tree under $::env(CTS_APB_ROOT_PIN): $apb_loads loads, [build_tree clock_apb $apb_net $::env(CTS_ROOT_BUFFER)] buffers"

# Register clock pins are matched as database objects: their names differ between the timer and
# the database where a register name holds escaped brackets, and a match by name left the
# multiplexer's divider registers on the ports in the second pass.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && $iterm != "" } {
    dict set register_clock_pins [$iterm getId] 1
  }
}
foreach port $::env(CTS_SOURCE_CLOCKS) {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if { [dict exists $register_clock_pins [$iterm getId]] } {
      lappend registers $iterm
    }
  }
  set others [expr {[llength [$net getITerms]] - [llength $registers]}]
  set index 0
  foreach group [split_groups $registers [expr {int(ceil([llength $registers] / double($fanout)))}]] {
    lassign [centroid $group] x y
    set buffer_net [add_buffer "clock_source_${port}_$index" $::env(CTS_BUFFER) $x $net $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr index
  }
  puts "$port: [llength $registers] registers behind $index buffers, $others other loads left on the port"
  # No register clock pin may stay on the port.
  foreach iterm [$net getITerms] {
    if { [dict exists $register_clock_pins [$iterm getId]] } {
      puts "ERROR $port still drives the register clock pin [$iterm getName]"
      exit 1
    }
  }
}

# Padding of early branches
#
# The west end's branch is one stage ahead of the slices' branches, and the smaller trees are
# shallower, so some branches arrive early. Each branch whose latest sink is more than
# CTS_PAD_MIN_NS ahead of the latest branch gets a buffer in front of its entry (the gate's
# clock pin, or the free group's root), and the branches are timed again, until none is
# early or CTS_PAD_ROUNDS have passed.
#
# Extraction puts the branches 0.03 to 0.14 ns later than this estimate, unevenly, so every
# branch is judged on its estimate plus the difference measured on that branch of an earlier
# layout (CTS_CORRELATION). On release 1.1 a padded branch came out 0.025 ns after the one that
# the padding aimed at and set the insertion delay. A pad is therefore kept only where the padded
# branch still ends within CTS_PAD_OVER_NS of the latest unpadded one.
set_propagated_clock [all_clocks]
source flow/clock_rc.tcl

set correlation [dict create]
set correlation_file [open $::env(CTS_CORRELATION)]
foreach line [split [read $correlation_file] "\n"] {
  if { [regexp {^([^#,][^,]*),[^,]*,[^,]*,([-+0-9.]+)$} $line -> branch measured] } {
    dict set correlation $branch $measured
  }
}
close $correlation_file
puts "correlation: [dict size $correlation] branches from $::env(CTS_CORRELATION)"

# A branch is a gate with all its buffers, or a free group. Its entry is the gate's clock pin, or
# the input of the group's root.
set entries {}
dict for { gate_name buffer_names } $gate_roots {
  lappend entries $buffer_names [[$block findInst $gate_name] findITerm CLK]
}
foreach { root_name root_net } $roots {
  if { ![string match "*_clock_buffer*" $root_name] } {
    lappend entries [list $root_name] [[$block findInst $root_name] findITerm A]
  }
}

proc sink_latest { root_names } {
  set latest 0.0
  set frontier {}
  foreach root_name $root_names {
    lappend frontier [get_nets -of_objects [get_pins $root_name/X]]
  }
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if { [string match "*_level*" [get_full_name $cell]] } {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
      }
    }
    set frontier $next
  }
  return $latest
}

# A branch's difference is the largest of its own and its SRAM leaves'. A branch that the
# earlier layout did not have gets none, and is listed.
proc branch_difference { root_names } {
  set found ""
  dict for { branch difference } $::correlation {
    foreach root_name $root_names {
      set root_name [string map {\\ ""} $root_name]
      if { $branch == $root_name || [string equal -length [string length "${root_name}_level"] \
        "${root_name}_level" $branch] } {
        set found [expr {$found == "" ? $difference : max($found, $difference)}]
      }
    }
  }
  if { $found == "" } {
    puts "correlation: no measured difference for $root_names"
    return 0.0
  }
  return $found
}

foreach { root_names entry } $entries {
  set branch_offset($root_names) [branch_difference $root_names]
}

proc corrected_latest { root_names } {
  expr {[sink_latest $root_names] + $::branch_offset($root_names)}
}

set pads 0
set refused {}
set target 0.0
foreach { root_names entry } $entries {
  set target [expr {max($target, [corrected_latest $root_names])}]
}
for { set round 0 } { $round < $::env(CTS_PAD_ROUNDS) } { incr round } {
  set trial {}
  foreach { root_names entry } $entries {
    if { [lsearch -exact $refused $root_names] >= 0 } {
      continue
    }
    if { $target - [corrected_latest $root_names] <= $::env(CTS_PAD_MIN_NS) } {
      continue
    }
    set net [$entry getNet]
    lassign [$entry getAvgXY] found x y
    $entry disconnect
    set pad_net [add_buffer "clock_pad_${pads}" $::env(CTS_BUFFER) [expr {$x / $scale}] $net [expr {$y / $scale}]]
    $entry connect $pad_net
    lappend trial $root_names $entry $net
    incr pads
  }
  if { [llength $trial] == 0 } {
    puts [format "padding round %d: latest branch %.3f ns, no branch to pad" $round $target]
    break
  }
  source flow/clock_rc.tcl

  # Pads that overshoot come out again
  set kept 0
  set removed 0
  foreach { root_names entry net } $trial {
    if { [corrected_latest $root_names] <= $target + $::env(CTS_PAD_OVER_NS) } {
      incr kept
      continue
    }
    set pad_net [$entry getNet]
    set pad [[$pad_net getFirstOutput] getInst]
    $entry disconnect
    $entry connect $net
    set ::own_buffers [lsearch -all -inline -not -exact $::own_buffers $pad]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    lappend refused $root_names
    incr removed
  }
  puts [format "padding round %d: latest branch %.3f ns, %d branches padded, %d pads taken out again" \
    $round $target $kept $removed]
  if { $removed > 0 } {
    source flow/clock_rc.tcl
  }
}

# Forwarded clocks
#
# Each forwarded clock's buffer joins the free tree net whose clock arrives closest to the mean
# register arrival. A net below a clock gate would stop the port's clock with its branch. The net
# needs room under the fanout limit and must lie within CTS_JOIN_RADIUS_UM of the buffer. On
# the eighth pass's first tree the leaves within 400 um of ser_clk's buffer all came 0.14 ns
# after the mean or later, and a level-1 net of slice 3's free tree with room, 459 um away, put
# it 0.07 ns after the mean, so the radius is 500 um. Arrivals and the mean are read on the
# estimate plus each branch's measured difference, as in the padding. On release 1.1 extraction
# moved fe_clk by -0.19 ns and ser_clk by +0.03 ns from the tree stage's estimate, against the
# mean.
source flow/clock_rc.tcl
set arrival_sum 0.0
set estimate_sum 0.0
set registers [all_registers -clock clk_core -clock_pins]
foreach pin $registers {
  set branch [regsub {_level[0-9]+_[0-9]+_clock$} [get_full_name [get_nets -of_objects $pin]] ""]
  set offset [expr {[dict exists $correlation $branch] ? [dict get $correlation $branch] : 0.0}]
  set estimate_sum [expr {$estimate_sum + [get_property $pin arrival_max_rise]}]
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise] + $offset}]
}
set mean_estimate [expr {$estimate_sum / [llength $registers]}]
set mean_arrival [expr {$arrival_sum / [llength $registers]}]
puts [format "mean register clock arrival %.3f ns, %.3f ns with the measured differences" $mean_estimate \
  $mean_arrival]

proc join_offset { name } {
  set root [regsub {_level[0-9]+_[0-9]+$} $name ""]
  if { ![info exists ::join_offsets($root)] } {
    set ::join_offsets($root) [branch_difference [list $root]]
  }
  return $::join_offsets($root)
}

# The port's clock leaves the forwarded buffer one cell delay and a wire after the joined net's
# driver, and the join lengthens that net. So the nets within the radius are ranked on their
# arrival against the mean less CTS_JOIN_DELAY_NS, the first CTS_JOIN_TRIALS of them are joined
# in turn and timed on fresh wire estimates, and the buffer keeps the one whose output comes
# closest to the mean. On the fifth pass, aimed at the mean itself, fe_clk read +0.318 ns after
# the tree (limit 0.3); on the eighth pass's first tree a join 423 um away read 0.11 ns later
# once its wire was estimated.
proc forwarded_candidates { iterm target } {
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach inst $::own_buffers {
    set name [$inst getName]
    if { ![string match "*_free_*_level*" $name] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { [llength [$net getITerms]] > $::fanout } {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / $::scale}]
    if { $distance > $::env(CTS_JOIN_RADIUS_UM) } {
      continue
    }
    set arrival [expr {[get_property [get_pins $name/X] arrival_max_rise] + [join_offset $name]}]
    lappend ranked [list [expr {abs($arrival - $target) + $::env(CTS_JOIN_NS_PER_UM) * $distance}] $net]
  }
  lmap pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CTS_JOIN_TRIALS) - 1}]] {lindex $pair 1}
}

# Arrivals are only read while the buffer is connected: with its input open, the timer crashed
# tracing the generated clock's source path (sixth pass, Genclks::copyGenClkSrcPaths).
foreach iterm $forwarded {
  set buffer [$iterm getInst]
  set output [get_pins "[$buffer getName]/[[[$buffer getFirstOutput] getMTerm] getName]"]
  set candidates [forwarded_candidates $iterm [expr {$mean_arrival - $::env(CTS_JOIN_DELAY_NS)}]]
  if { [llength $candidates] == 0 } {
    puts "ERROR no tree net with room within $::env(CTS_JOIN_RADIUS_UM) um of [$buffer getName]"
    exit 1
  }
  set best ""
  set best_error 1e9
  foreach net $candidates {
    $iterm connect $net
    source flow/clock_rc.tcl
    set offset [join_offset [[[$net getFirstOutput] getInst] getName]]
    set error [expr {[get_property $output arrival_max_rise] + $offset - $mean_arrival}]
    puts [format "%s/%s on %s: %+.3f ns from the mean with the measured differences" [$buffer getName] \
      [[$iterm getMTerm] getName] [$net getName] $error]
    if { abs($error) < abs($best_error) } {
      set best $net
      set best_error $error
    }
    $iterm disconnect
  }
  $iterm connect $best
  source flow/clock_rc.tcl
  puts [format "%s/%s joins %s (%+.3f ns from the mean, %+.3f ns with the measured differences)" \
    [$buffer getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {[get_property $output arrival_max_rise] - $mean_estimate}] $best_error]
}

# Legal places for the tree's buffers
global_connect
estimate_parasitics -placement
west_end_hold_new
moves_record
detailed_placement
moves_report cts
check_placement -verbose

write_db $::env(BUILD)/5_cts.odb

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
