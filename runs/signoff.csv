name,figure,value
trg,bench_cycles,11265
trg,bench_hist_updates_per_cycle,8
trg,bench_trigger_latency_cycles,6
trg,cell_area_um2,1.54653e+06
trg,core_area_um2,4.38559e+06
trg,die_area_um2,4.50215e+06
trg,excepted_endpoints,678
trg,exceptions,36
trg,hold_slack_ns,0.04563
trg,max_delays_ns,17.5
trg,period_ns,7.5
trg,power_mw,61.1982
trg,setup_slack_ns,0.17962
trg,synth_cells,149494
trg,timed_endpoints,64775
trg,wire_length_um,6.35216e+06
