# The west end's region after placement
#
# The floorplan holds the servo's named cells (its flops and its gate) in the region west_end, and
# both placers keep every other cell out of a region. No cell that a later stage adds joins a
# group, so tree, repair and hold buffers that their tools put inside the region, next to the
# servo's flops, were pushed out of it by legalization (up to 154 um at the third layout's global
# route), and the worst servo path ran from x = 41 um to 462 um and back to its flop at 225 um.
# Each stage therefore adds its new cells that stand inside the region to the group before it
# legalizes. (Moving the servo's logic gates into the region as well was tried on the fourth
# pass's placement and took setup at the tree from -0.05 to -1.0 ns; runs/fourth_pass.rst.)

# The region's group and its box in database units, or an empty list without a region.
proc west_end_box {} {
  set block [ord::get_db_block]
  set region [$block findRegion west_end]
  if { $region == "NULL" } {
    return {}
  }
  set x0 {}
  foreach box [$region getBoundaries] {
    if { $x0 == {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list [$block findGroup west_end] $x0 $y0 $x1 $y1]
}

proc west_end_movable { inst } {
  if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
    return 0
  }
  if { [$inst getPlacementStatus] != "PLACED" } {
    return 0
  }
  return 1
}

# Every new cell that stands inside the region joins its group, ahead of a legalization.
proc west_end_hold_new {} {
  set found [west_end_box]
  if { $found == {} } {
    return
  }
  lassign $found group x0 y0 x1 y1
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![west_end_movable $inst] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      $group addInst $inst
      incr joined
    }
  }
  puts "west end: $joined new cells inside the region joined it"
}
