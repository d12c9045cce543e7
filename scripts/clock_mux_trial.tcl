# Rise and fall delay of candidate clock multiplexers from the kit's tables, one corner a session
read_liberty [expr {$::env(CORNER) == "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
read_verilog tests/cases/clock_mux_chains.v
link_design clock_mux_chains

# clk_bp's slew at the pin on release 1.1, enables open, the other inputs low
create_clock -name c -period 7.5 [get_ports c]
set_input_transition 0.074 [get_ports c]
set_case_analysis 1 [get_ports h]
set_case_analysis 0 [get_ports l]
set_output_delay 0 -clock c [all_outputs]

foreach load $::env(ROOT_LOADS_PF) {
  set_load $load [all_outputs]
  report_checks -format end > /dev/null
  foreach { chain pin } { and_or_mux u_mux/X nand_nand3 u_nand3/Y nand_nand2 u_nand2/Y aoi22_inv u_inv_0/Y \
    aoi221_inv u_inv_1/Y } {
    set rise [get_property [get_pins $pin] arrival_max_rise]
    set fall [expr {[get_property [get_pins $pin] arrival_max_fall] - 3.75}]
    puts [format "%s %.3f pF %-11s rise %.3f fall %.3f fall-rise %+.3f" $::env(CORNER) $load $chain $rise $fall \
      [expr {$fall - $rise}]]
  }
}

# Inferred clock-gating checks, which sign-off times on the source gates
read_verilog tests/cases/clock_gate_inference.v
link_design clock_gate_inference
sta::set_gated_clk_checks_enabled 1
create_clock -name c -period 7.5 [get_ports c]
set_input_delay 0 -clock c [get_ports {d h}]
set_case_analysis 0 [get_ports l]
foreach pin { u_and/B u_nand/B u_aoi22/A2 u_aoi221/A2 } {
  set paths [find_timing_paths -to [get_pins $pin]]
  puts [format "%s gating check on %-11s %s" $::env(CORNER) $pin [expr {[llength $paths] > 0 ? "inferred" : "none"}]]
}
