# Routed layout with the trunk and branch wires taken out and their rule set to a trial width
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(BUILD)

# Trunk nets
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match "clock_trunk_*" [$inst getName]] || [string match "clock_branch_*" [$inst getName]] } {
    set net [[$inst findITerm X] getNet]
    lappend trunk_nets [$net getName]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set trunk_nets [lsort $trunk_nets]
puts "trunk_width: [llength $trunk_nets] nets unrouted: $trunk_nets"

# Rule at the trial width, spacing kept at twice the minimum
set rule [$block findNonDefaultRule clock_trunk]
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  set before [format "width %.3f spacing %.3f" [expr {[$layer_rule getWidth] / 1000.0}] \
    [expr {[$layer_rule getSpacing] / 1000.0}]]
  $layer_rule setWidth [expr {$::env(TRUNK_WIDTH) * [$layer getWidth]}]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  puts [format "trunk_width: %s rule %s um, now width %.3f spacing %.3f um" $layer_name $before \
    [expr {[$layer_rule getWidth] / 1000.0}] [expr {[$layer_rule getSpacing] / 1000.0}]]
}

# Inputs of the timing ECO's route (flow/eco_route.py), which holds every other wire as it is
set output [open $out/7_eco_nets.txt w]
puts $output [join $trunk_nets "\n"]
close $output
write_db $out/7_eco_patch.odb
write_def $out/7_eco_patch.def.unordered

# The route's wires are appended to the database with their rule's index, and a DEF reader numbers
# the rule's layers in the order that they are listed. The database made by create_ndr holds
# Metal4 and Metal5 first, so the DEF lists the layers in that order too. In layer order, Metal4's
# wires came back at the width of Metal2's rule and the copy check of the route stopped.
set order {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 && [$rule getLayerRule $layer] != "NULL" } {
    lappend order [list [[$rule getLayerRule $layer] getId] [$layer getName]]
  }
}
set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
set input [open $out/7_eco_patch.def.unordered]
set output [open $out/7_eco_patch.def w]
set rules {}
while { [gets $input line] >= 0 } {
  if { [regexp {^\s+\+ LAYER (\S+) } $line -> layer_name] && $rules != "done" } {
    dict set rules $layer_name $line
    continue
  }
  if { $rules != {} && $rules != "done" } {
    foreach layer_name $order {
      puts $output [dict get $rules $layer_name]
    }
    set rules done
  }
  puts $output $line
}
close $input
close $output
file delete $out/7_eco_patch.def.unordered
puts "trunk_width: rule layers listed as $order"
