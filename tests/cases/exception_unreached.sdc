# func_fast with one more maximum delay, from a port that the mode holds at 0, so that it reaches
# no endpoint: the exception census must stop on it
source constraints/func_fast.sdc
set_max_delay 7.5 -ignore_clock_latency -from [get_ports test_mode]
