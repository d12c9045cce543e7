# Fast functional mode, clk_core from clk_bp

# Source clocks
create_clock -name clk_bp -period 7.5 [get_ports clk_bp]
create_clock -name clk_loc -period 10.0 [get_ports clk_loc]
create_clock -name pclk -period 20.0 [get_ports pclk]

# clk_core
# Created on the multiplexer's last gate, the root of the one tree, with the mode's source as master.
set core_root [get_pins u_system.u_clock_mux.u_core_bypass.u_cell/Y]
create_generated_clock -name clk_core -combinational -source [get_ports clk_bp] -master_clock clk_bp $core_root

# Forwarded clocks
# fe_clk and ser_clk are buffered copies of clk_core taken from the tree, so each is a clock at
# its own port rather than an output that carries data.
create_generated_clock -name fe_clk -combinational -source $core_root -master_clock clk_core [get_ports fe_clk]
create_generated_clock -name ser_clk -combinational -source $core_root -master_clock clk_core [get_ports ser_clk]

# Uncertainty
set_clock_uncertainty -setup 0.225 [get_clocks {clk_bp clk_core fe_clk ser_clk}]
set_clock_uncertainty -setup 0.3 [get_clocks clk_loc]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan off
# The scan pins are static in functional operation. test_mode low puts pclk on the APB bypass, and
# scan_en low keeps the clock gates' test enables low and deselects every scan input, which is all
# that scan_in reaches.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# Idle source
# The multiplexer's NAND gate for clk_loc is held closed, so clk_core carries clk_bp alone. clk_loc
# still clocks its own synchronizers and divider.
set_case_analysis 0 [get_pins u_system.u_clock_mux.u_gate_loc.u_cell/B]

# Shared constraints
set apb_clock pclk
source constraints/common.tcl

# Between the core and APB domains
# The bridge toggles, the drain handshake and the reset flags cross through two-flop
# synchronizers, and the bridge's address, data and result stay held until the far side has seen
# the toggle. Every path is bounded to one clk_core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival pclk]

# North thermometer inputs
set_input_delay {*}$core_reference -max 3.0 [get_ports fe_thermo*]
set_input_delay {*}$core_reference -min 0.0 [get_ports fe_thermo*]

# North DAC update and south trigger outputs
set_output_delay {*}$core_reference -max 3.4 [get_ports {fe_dac_* ser_valid ser_data*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {fe_dac_* ser_valid ser_data*}]

# South ready input
set_input_delay {*}$core_reference -max 3.4 [get_ports ser_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports ser_ready]

# West APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs
