# Shared by every mode, sourced once the mode's clocks exist

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_bp clk_loc pclk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {fe_thermo* ser_ready core_rst_n presetn test_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 0.020 [all_outputs]

# Between the two sources
# Each source's enable reaches a two-flop synchronizer on the other source, and the hand-over
# waits for the synchronized level. We bound the path to the shorter period (clk_bp) instead of
# timing it, and drop the hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_bp] -to [get_clocks clk_loc]
set_false_path -hold -from [get_clocks clk_bp] -to [get_clocks clk_loc]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_loc] -to [get_clocks clk_bp]
set_false_path -hold -from [get_clocks clk_loc] -to [get_clocks clk_bp]

# Between the clock control and the sources
# The select of each source goes out to that source's synchronizer, and the source's divider and
# enable come back through a synchronizer in the APB domain. Each direction is bounded to the
# shorter period of the pair, with no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks clk_bp]
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_bp]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_bp] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_clocks clk_bp] -to [get_clocks $apb_clock]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks clk_loc]
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_loc]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_loc] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_clocks clk_loc] -to [get_clocks $apb_clock]

# Stopped-source clear
# The clock control clears a stopped source's enable and select synchronizer asynchronously, and
# the same clear enters a two-flop synchronizer that keeps the enable low until the release has
# passed it. Both registers take the release with a low input, so we bound the clear to one
# source period and drop its removal check.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_system.clear_bp*] -to [get_clocks clk_bp]
set_false_path -hold -from [get_cells u_system.clear_bp*] -to [get_clocks clk_bp]
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_system.clear_loc*] -to [get_clocks clk_loc]
set_false_path -hold -from [get_cells u_system.clear_loc*] -to [get_clocks clk_loc]

# Reset pins
# core_rst_n and presetn are asynchronous. Each clears a capture flip-flop in every domain that it
# resets, and the release reaches the logic through two more flip-flops of that domain. We bound
# the pin to the capture stage to the shortest period in the block, with no removal check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]
