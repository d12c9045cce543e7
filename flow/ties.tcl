# Shared ties
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set span [expr {round($::env(TIE_SPAN_UM) * $scale)}]
set fanout $::env(TIE_MAX_FANOUT)
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Tied pins and their old ties
#
# Spare ties are dont_touch and stay as they are. So do ties on a port, directly or through a port
# buffer, because scan stitching removes the ones on scan_out.
set loads {}
set old_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $tie_pins $master] || [$inst isDoNotTouch] } {
    continue
  }
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if { $net == "NULL" || [$net isDoNotTouch] } {
    continue
  }
  set on_port [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      set output [[$buffer findITerm X] getNet]
      if { $output != "NULL" && [llength [$output getBTerms]] > 0 } {
        set on_port 1
      }
    }
  }
  if { $on_port } {
    continue
  }
  lappend old_ties $inst

  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # A macro pin counts from the edge of the macro's halo, where its tie can stand.
    set x $pin_x
    set y $pin_y
    set halo [$load getHalo]
    if { [[$load getMaster] isBlock] && $halo != "NULL" } {
      set box [$load getBBox]
      set x0 [expr {[$box xMin] - [$halo xMin]}]
      set y0 [expr {[$box yMin] - [$halo yMin]}]
      set x1 [expr {[$box xMax] + [$halo xMax]}]
      set y1 [expr {[$box yMax] + [$halo yMax]}]
      if { $x0 < $x && $x < $x1 && $y0 < $y && $y < $y1 } {
        set edges [list [list [expr {$x - $x0}] west] [list [expr {$x1 - $x}] east] \
          [list [expr {$y - $y0}] south] [list [expr {$y1 - $y}] north]]
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
          west { set x $x0 }
          east { set x $x1 }
          south { set y $y0 }
          north { set y $y1 }
        }
      }
    }

    set group [$load getGroup]
    set group_name [expr {$group == "NULL" ? "" : [$group getName]}]
    lappend loads [list $master $group_name $x $y "[$load getName]/[[$iterm getMTerm] getName]" $iterm $pin_x $pin_y]
  }
}

# West to east, then south to north, then by name
set loads [lsort -index 4 $loads]
set loads [lsort -integer -index 3 $loads]
set loads [lsort -integer -index 2 $loads]

# Bins one span wide, by kind and group
#
# The loads of a held group get ties of their own, which join the group, because no other cell may
# stand in its region.
set bins [dict create]
set index 0
foreach load $loads {
  lassign $load master group_name x y
  dict lappend bins [list $master $group_name [expr {$x / $span}] [expr {$y / $span}]] $index
  incr index
}

# Clusters
#
# A cluster starts at the first free load and takes the free load that grows its box least, until
# it holds TIE_MAX_FANOUT pins or no load fits in a half-perimeter of TIE_SPAN_UM.
array unset taken
set clusters {}
set index -1
foreach seed $loads {
  incr index
  if { [info exists taken($index)] } {
    continue
  }
  lassign $seed master group_name seed_x seed_y - - seed_pin_x seed_pin_y
  set taken($index) 1
  set members [list $index]
  set x0 [expr {min($seed_x, $seed_pin_x)}]
  set x1 [expr {max($seed_x, $seed_pin_x)}]
  set y0 [expr {min($seed_y, $seed_pin_y)}]
  set y1 [expr {max($seed_y, $seed_pin_y)}]

  set candidates {}
  set bin_x [expr {$seed_x / $span}]
  set bin_y [expr {$seed_y / $span}]
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set key [list $master $group_name [expr {$bin_x + $step_x}] [expr {$bin_y + $step_y}]]
      if { [dict exists $bins $key] } {
        lappend candidates {*}[dict get $bins $key]
      }
    }
  }
  set candidates [lsort -integer $candidates]

  while { [llength $members] < $fanout } {
    set best {}
    foreach other $candidates {
      if { [info exists taken($other)] } {
        continue
      }
      lassign [lindex $loads $other] - - x y - - pin_x pin_y
      set grown_x0 [expr {min($x0, $x, $pin_x)}]
      set grown_x1 [expr {max($x1, $x, $pin_x)}]
      set grown_y0 [expr {min($y0, $y, $pin_y)}]
      set grown_y1 [expr {max($y1, $y, $pin_y)}]
      set size [expr {$grown_x1 - $grown_x0 + $grown_y1 - $grown_y0}]
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if { $size > $span } {
        continue
      }
      if { $best == {} || $size < $best_size || ($size == $best_size && $distance < $best_distance) } {
        set best $other
        set best_size $size
        set best_distance $distance
        set bounds [list $grown_x0 $grown_y0 $grown_x1 $grown_y1]
      }
    }
    if { $best == {} } {
      break
    }
    set taken($best) 1
    lappend members $best
    lassign $bounds x0 y0 x1 y1
  }
  lappend clusters [list $master $group_name $members [expr {$x1 - $x0 + $y1 - $y0}]]
}

# One new tie a cluster, at the median of its loads
set counts [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set widest 0
set core [$block getCoreArea]
foreach cluster $clusters {
  lassign $cluster master group_name members size
  set prefix [expr {$master == "sg13g2_tiehi" ? "tie_high" : "tie_low"}]
  set name ${prefix}_[dict get $counts $master]
  dict incr counts $master
  set widest [expr {max($widest, $size)}]

  set cell [[ord::get_db] findMaster $master]
  set tie [odb::dbInst_create $block $cell $name]
  if { $group_name != "" } {
    [$block findGroup $group_name] addInst $tie
  }
  set xs [lsort -integer [lmap member $members {lindex $loads $member 2}]]
  set ys [lsort -integer [lmap member $members {lindex $loads $member 3}]]
  set middle [expr {([llength $members] - 1) / 2}]
  set x [expr {[lindex $xs $middle] - [$cell getWidth] / 2}]
  set y [expr {[lindex $ys $middle] - [$cell getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getHeight])}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [dict get $tie_pins $master]] connect $net
  foreach member $members {
    set iterm [lindex $loads $member 5]
    $iterm disconnect
    $iterm connect $net
  }
}

# Old ties and their nets
foreach inst $old_ties {
  set net [[$inst findITerm [dict get $tie_pins [[$inst getMaster] getName]]] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

puts [format "ties: %d tied pins on %d ties before, on %d tie-high and %d tie-low cells now, widest box %.1f um" \
  [llength $loads] [llength $old_ties] [dict get $counts sg13g2_tiehi] [dict get $counts sg13g2_tielo] \
  [expr {$widest / double($scale)}]]
