name,figure,value
trg,bench_cycles,11265
trg,bench_hist_updates_per_cycle,8
trg,bench_trigger_latency_cycles,6
trg,cell_area_um2,1.56058e+06
trg,core_area_um2,4.41706e+06
trg,die_area_um2,4.53403e+06
trg,excepted_endpoints,670
trg,exceptions,36
trg,hold_slack_ns,0.040288
trg,max_delays_ns,17.5
trg,period_ns,7.5
trg,power_mw,62.0302
trg,setup_slack_ns,0.063763
trg,synth_cells,150851
trg,timed_endpoints,64767
trg,wire_length_um,6.35246e+06
