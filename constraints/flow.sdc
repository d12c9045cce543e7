# Placement, clock tree and repair: fast functional timing with the scan pins free

source constraints/func_fast.sdc

# Scan pins
# Held pins get no port buffer and their paths no hold repair, so the flow frees them. Shift runs
# on scan_clk at 40 ns, so scan_en and the chain ends get five clk_core cycles for setup and keep
# their hold check on the launching edge. test_mode only selects the bypasses and needs no delay.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max 10.0 $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max 10.0 $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs
set_multicycle_path 5 -setup -from $scan_inputs
set_multicycle_path 4 -hold -from $scan_inputs
set_multicycle_path 5 -setup -to $scan_outputs
set_multicycle_path 4 -hold -to $scan_outputs

# scan_en also reaches the APB flip-flops, whose crossing bound from clk_core (7.5 ns) would
# otherwise apply to a port that the functional modes hold at 0. The scan_shift constraints
# time these paths with both domains on scan_clk.
set_false_path -from $scan_inputs -to [get_clocks pclk]

# Repair target
# The Liberty limit lets repair_design leave 1.5 ns edges on long nets, which cost more than
# a buffer at the slow corner. The flow repairs to a tighter slew; sign-off keeps Liberty's.
set_max_transition 0.75 [current_design]
