# Scan shift mode, both clock domains on scan_clk

# Clocks
# The sources keep running into the multiplexer's own flip-flops, which stay off the chains.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_bp -period 7.5 [get_ports clk_bp]
create_clock -name clk_loc -period 10.0 [get_ports clk_loc]

# clk_core
# Created on the multiplexer's last gate as in the functional modes, here with scan_clk as master. The
# APB bypass passes scan_clk itself, so the APB flip-flops shift on scan_clk.
set core_root [get_pins u_system.u_clock_mux.u_core_bypass.u_cell/Y]
create_generated_clock -name clk_core -combinational -source [get_ports scan_clk] -master_clock scan_clk $core_root

# Forwarded clocks
# fe_clk and ser_clk are buffered copies of clk_core taken from the tree, so each is a clock at
# its own port rather than an output that carries data.
create_generated_clock -name fe_clk -combinational -source $core_root -master_clock clk_core [get_ports fe_clk]
create_generated_clock -name ser_clk -combinational -source $core_root -master_clock clk_core [get_ports ser_clk]

# Uncertainty
set_clock_uncertainty -setup 0.225 [get_clocks clk_bp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_loc]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk clk_core fe_clk ser_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift
# test_mode high opens the scan clock's gate into clk_core and holds both source gates closed,
# and it selects scan_clk on the APB bypass. scan_en high selects the scan inputs of every
# flip-flop on the chains and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shared constraints
set apb_clock scan_clk
source constraints/common.tcl

# Port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival scan_clk]

# Chain ends and core ports
# Every chain starts and ends on a clk_core flip-flop.
set core_inputs [get_ports {fe_thermo* ser_ready scan_in*}]
set core_outputs [get_ports {fe_dac_* ser_valid ser_data* scan_out*}]
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs
