# Scan capture: the shift mode's clocks with scan_en low, for the own hold check of the
# crossings from the APB domain into the core (not a sign-off mode)

source constraints/scan_shift.sdc

# Capture cycle
# Both domains run on scan_clk, so the bridge's and the clock control's crossings are timed
# as ordinary paths here, with no exception on them.
set_case_analysis 0 [get_ports scan_en]
