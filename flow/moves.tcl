# Legalization moves
#
# moves_record keeps each placed cell's origin; moves_report, after a legalization, lists the cells
# that it moved furthest and the moves by name prefix, so that a large move can be traced to the
# cells that caused it. Cells that were not placed at the record are left out.
proc moves_record {} {
  set ::moves_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE" } {
      continue
    }
    lassign [$inst getOrigin] x y
    dict set ::moves_before [$inst getName] [list $x $y]
  }
}

proc moves_report { label { count 25 } } {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set moves {}
  set total 0.0
  set prefixes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::moves_before $name] } {
      continue
    }
    lassign [dict get $::moves_before $name] x0 y0
    lassign [$inst getOrigin] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $scale}]
    if { $distance == 0 } {
      continue
    }
    set total [expr {$total + $distance}]
    lappend moves [list $distance $name [[$inst getMaster] getName] \
      [format %.1f [expr {$x0 / $scale}]] [format %.1f [expr {$y0 / $scale}]] \
      [format %.1f [expr {$x1 / $scale}]] [format %.1f [expr {$y1 / $scale}]] \
      [expr {[$inst getGroup] == "NULL" ? "-" : [[$inst getGroup] getName]}]]
    if { $distance > 10 } {
      # Hierarchical names by their top level, others with their numbers folded
      regsub {[.\[].*$} $name {} prefix
      regsub -all {\d+} $prefix N prefix
      dict incr prefixes $prefix
    }
  }
  puts [format "moves %s: %d cells moved, %.0f um in all" $label [llength $moves] $total]
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 [expr {$count - 1}]] {
    lassign $move distance name master x0 y0 x1 y1 group
    puts [format "moves %s: %8.1f um %s (%s, group %s) from %s %s to %s %s" $label $distance $name $master \
      $group $x0 $y0 $x1 $y1]
  }
  dict for { prefix number } $prefixes {
    puts [format "moves %s: over 10 um: %6d %s" $label $number $prefix]
  }
}
