# Extraction of a trial route, slow corner as in the timing ECO, trunk and branch nets only
read_db $::env(TRUNK_ROUTED)
set block [ord::get_db_block]
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match "clock_trunk_*" [$inst getName]] || [string match "clock_branch_*" [$inst getName]] } {
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach name [lsort $trunk_nets] {
  report_wire_length -net $name -detailed_route
}

# The kit's rules hold one width a layer (Metal5 at 0.2 um, 0.44 ohm/um), so they give a wider
# wire the same resistance and nearly the same capacitance. TRUNK_RC=lef takes the resistance of each shape from the
# technology LEF instead, which follows the width.
define_process_corner -ext_model_index 0 X
if { $::env(TRUNK_RC) == "lef" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef -nets $trunk_nets $::env(TRUNK_OUT).spef
