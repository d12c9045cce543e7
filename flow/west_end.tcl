# The west end's region after placement
#
# The floorplan holds the servo's named cells (its flops and its gate) in the region west_end, and
# both placers keep every other cell out of a region. Flat synthesis names the servo's logic gates
# _NNNNN_, so they were never held: on the third layout 5,017 cells whose outputs reach only held
# cells stood on both sides of the region (a quarter in the 100 um strip west of it, the median
# 83 um east of it), and the worst servo path ran from x = 41 um to 462 um and back to its flop at
# 225 um. Repair and tree buffers that their tools put inside the region were likewise pushed out
# by legalization (154 um on the third layout's global-route stage), since no new cell joins a
# group.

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

# The region grows WEST_END_WIDEN_UM to the west, into the strip along the west edge, so that the
# servo's logic has room beside its flops. The floorplan's check keeps held cells inside the west
# end, so the region does not grow east.
proc west_end_widen {} {
  set found [west_end_box]
  if { $found == {} || $::env(WEST_END_WIDEN_UM) <= 0 } {
    return
  }
  lassign $found group x0 y0 x1 y1
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set new_x0 [expr {max([[$block getCoreArea] xMin], $x0 - round($::env(WEST_END_WIDEN_UM) * $scale) / $site * $site)}]
  odb::dbBox_create [$block findRegion west_end] $new_x0 $y0 $x0 $y1
  puts [format "west end: region widened to %.2f to %.2f um" [expr {$new_x0 / double($scale)}] [expr {$x1 / double($scale)}]]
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

# Logic gates and buffers whose every output load is a held cell, or such a gate, move to the
# centre of their loads and join the group, cone by cone back from the held flops. Sequential
# cells, ties, the tree's cells, and gates more than WEST_END_REACH_UM from the region stay.
proc west_end_take_cones {} {
  set found [west_end_box]
  if { $found == {} } {
    puts "west end: no region"
    return
  }
  lassign $found group x0 y0 x1 y1
  set block [ord::get_db_block]
  set reach [expr {$::env(WEST_END_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![west_end_movable $inst] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie|fill|decap|antenna)} $master]
         || [string match "clock_*" $name] || [string match "*_clock_buffer*" $name] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x < $x0 - $reach || $x > $x1 + $reach } {
      continue
    }
    lappend candidates $inst
  }

  set taken 0
  set moved_um 0.0
  set changed 1
  while { $changed } {
    set changed 0
    set rest {}
    foreach inst $candidates {
      set loads {}
      set outputs 0
      set held 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set held 0
          break
        }
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          if { [[$load getInst] getGroup] == "NULL" } {
            set held 0
            break
          }
          lappend loads [$load getInst]
        }
        if { !$held } {
          break
        }
      }
      if { !$held || $outputs == 0 || [llength $loads] == 0 } {
        lappend rest $inst
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [$inst getLocation] old_x old_y
      set new_x [expr {min(max(round($sum_x / [llength $loads]), $x0), $x1 - [[$inst getMaster] getWidth])}]
      set new_y [expr {min(max(round($sum_y / [llength $loads]), $y0), $y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation $new_x $new_y
      $group addInst $inst
      set moved_um [expr {$moved_um + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double([$block getDbUnitsPerMicron])}]
      incr taken
      set changed 1
    }
    set candidates $rest
  }
  puts [format "west end: %d logic cells moved to their loads and held, %.0f um moved in all" $taken $moved_um]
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
