# Liardel-TRG limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

# TopMetal2 carries the chip's power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, behind the multiplexer and its test bypass
[[timing.clock]]
name = ["clk_core"]
modes = ["func_fast"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# source clocks
[[timing.clock]]
name = ["clk_bp"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_loc"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.225]

# north thermometer inputs
[[timing.port]]
name = ["fe_thermo*"]
modes = ["func_fast"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fe_thermo*"]
modes = ["func_slow"]
input_ns = [0.0, 4.0]

# north DAC update and south trigger outputs
[[timing.port]]
name = ["fe_dac_*", "ser_valid", "ser_data*"]
modes = ["func_fast"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["fe_dac_*", "ser_valid", "ser_data*"]
modes = ["func_slow"]
output_ns = [0.0, 4.5]

# south ready input
[[timing.port]]
name = ["ser_ready"]
modes = ["func_fast"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["ser_ready"]
modes = ["func_slow"]
input_ns = [0.0, 4.5]

# west APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# west scan ports, and any port timed in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock pins, from the chip's clock buffers
[[timing.port]]
name = ["clk_bp", "clk_loc", "pclk", "scan_clk"]
driver = "sg13g2_buf_8"

# every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# histogram throughput: increments written per clk_core cycle, all eight banks, saturated
[[goal]]
figure = "bench_hist_updates_per_cycle"
min = 7.8

# trigger latency: thermometer pins to the trigger output register, zero delay correction
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 7

# outline fixed at RTL freeze: 4:1 core at 48% starting utilization, 4223.52 x 1073.52 um die
[[goal]]
figure = "die_area_um2"
min = 4533900
max = 4534100
