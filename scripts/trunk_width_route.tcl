# Trunk and branch nets alone, routed and extracted at a trial width of their rule
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(TRUNK_OUT)

# Trunk nets
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match "clock_trunk_*" [$inst getName]] || [string match "clock_branch_*" [$inst getName]] } {
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
  }
}
puts "trunk_width: [llength $trunk_nets] nets: [lsort $trunk_nets]"

# Every other signal net leaves this copy, so its pins are plain obstructions to the router.
# A net held as special instead can crash the detailed route on a database read from an .odb.
set removed 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $trunk_nets [$net getName]] >= 0 } {
    continue
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_width: $removed other nets removed"

# Rule at the trial width
set rule [$block findNonDefaultRule clock_trunk]
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  puts [format "trunk_width: %s rule was width %.3f spacing %.3f um" $layer_name \
    [expr {[$layer_rule getWidth] / 1000.0}] [expr {[$layer_rule getSpacing] / 1000.0}]]
  $layer_rule setWidth [expr {$::env(TRUNK_WIDTH) * [$layer getWidth]}]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  puts [format "trunk_width: %s rule now width %.3f spacing %.3f um" $layer_name \
    [expr {[$layer_rule getWidth] / 1000.0}] [expr {[$layer_rule getSpacing] / 1000.0}]]
}

# Route
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -verbose
detailed_route -output_drc $out.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1
foreach name $trunk_nets {
  report_wire_length -net $name -detailed_route
}
write_db $out.odb

# Extraction, scaled to the slow corner as in the timing ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef -nets $trunk_nets $out.slow.spef
