# Final database
read_db $::env(BUILD)/$::env(FINAL_INPUT).odb
source flow/common.tcl

check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD)/8_final.odb
