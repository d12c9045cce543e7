# Spare cells for metal-only changes
#
# Groups of spare gates and a flip-flop are spread over the west end, the slices' bands and the
# channels beside the SRAMs. Their inputs are tied, a tie cell to at most eight pins, and the
# gates, ties and tie nets are dont_touch so that repair leaves them alone. The flip-flops stay
# free, as the timer's tree commands refuse dont_touch registers.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($scale)}]
set core_y0 [expr {[$core yMin] / double($scale)}]
set core_x1 [expr {[$core xMax] / double($scale)}]
set core_y1 [expr {[$core yMax] / double($scale)}]
set west_end $::env(WEST_END_UM)
set slices $::env(SLICES)
set halo $::env(MACRO_HALO_UM)
set slice_width [expr {($core_x1 - $core_x0 - $west_end) / $slices}]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [list [expr {[[$inst getBBox] xMin] / double($scale)}] $inst]
  }
}
set srams [lmap entry [lsort -real -index 0 $srams] {lindex $entry 1}]
set strip_top [expr {[[[lindex $srams 0] getBBox] yMax] / double($scale)}]

# Spare group
#
# Each kind's inputs, in the order that the tie cells take them
set spare_kinds $::env(SPARE_CELLS)
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
set tie_count 0
set group_count 0
set west_group [$block findGroup west_end]
set west_region [$block findRegion west_end]

proc spare_place { inst x y } {
  $inst setLocation [expr {int($x * $::scale)}] [expr {int($y * $::scale)}]
  $inst setPlacementStatus PLACED
}

proc add_spare_group { name x y } {
  set pins {}
  set index 0
  foreach kind $::spare_kinds {
    set master [[ord::get_db] findMaster $kind]
    set inst [odb::dbInst_create $::block $master ${name}_${index}_$kind]
    spare_place $inst [expr {$x + 6.0 * ($index % 3)}] [expr {$y + 3.78 * ($index / 3)}]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      }
    }
    if { ![$master isSequential] } {
      lappend ::held_spares $inst
    }
    lappend ::spare_insts $inst
    incr ::spare_count
    incr index
  }
  set tie 0
  for { set first 0 } { $first < [llength $pins] } { incr first 8 } {
    set inst [odb::dbInst_create $::block $::tie_master ${name}_tie_$tie]
    spare_place $inst [expr {$x + 18.0}] [expr {$y + 3.78 * $tie}]
    set net [odb::dbNet_create $::block ${name}_tie_${tie}_net]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend ::held_spares $inst
    set_dont_touch [get_nets [$net getName]]
    lappend ::spare_insts $inst
    incr ::tie_count
    incr tie
  }
  incr ::group_count
}

# Groups on a grid of columns by rows inside a box
proc spread { prefix count_x count_y x0 y0 x1 y1 } {
  set index 0
  for { set column 0 } { $column < $count_x } { incr column } {
    for { set row 0 } { $row < $count_y } { incr row } {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $count_x - 12.0}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $count_y - 4.0}]
      add_spare_group ${prefix}_$index $x $y
      incr index
    }
  }
}

set spare_insts {}
set held_spares {}
lassign [split $::env(SPARE_GROUPS) ,] west_x west_y band_x band_y channel_x channel_y

# West end, inside the servo's region where there is one
set west_x0 $core_x0
if { $west_region != "NULL" } {
  set west_x0 [expr {[[lindex [$west_region getBoundaries] 0] xMin] / double($scale)}]
}
spread spare_west $west_x $west_y $west_x0 $core_y0 [expr {$core_x0 + $west_end}] $core_y1
if { $west_group != "NULL" } {
  foreach inst $spare_insts {
    $west_group addInst $inst
  }
}

# Bands above the strips and channels beside the SRAMs
for { set slice 0 } { $slice < $slices } { incr slice } {
  set x0 [expr {$core_x0 + $west_end + $slice * $slice_width}]
  set x1 [expr {$x0 + $slice_width}]
  spread spare_band${slice} $band_x $band_y $x0 [expr {$strip_top + $halo}] $x1 $core_y1
  set sram_x1 [expr {[[[lindex $srams $slice] getBBox] xMax] / double($scale)}]
  spread spare_channel${slice} $channel_x $channel_y [expr {$sram_x1 + $halo}] $core_y0 $x1 $strip_top
}

# Supply pins first, since global_connect skips dont_touch cells (ODB-0383)
global_connect
foreach inst $held_spares {
  set_dont_touch [get_cells [$inst getName]]
}
puts "spares: $spare_count cells and $tie_count ties in $group_count groups"
