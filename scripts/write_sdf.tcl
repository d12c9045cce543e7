# SDF of the final layout at one corner, for timed netlist simulation
set corner $::env(CORNER)
set name [string toupper $corner]

read_db $::env(SDF_DB)
read_liberty $::env(LIB_$name)
read_liberty $::env(SRAM_LIB_$name)
read_spef $::env(SDF_SPEF)

# Port drivers and loads
#
# The functional constraints give the ports their drivers and loads. Their case analysis and
# derating come off again, because the simulation drives test_mode and both gate inputs itself
# and the delays must be the corner's own.
read_sdc constraints/func_fast.sdc
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis [get_pins u_system.u_clock_mux.u_gate_loc.u_cell/B]
unset_timing_derate

write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
