# Setup at placement, slow corner, with one functional mode's sign-off constraints
set mode $::env(MODE)
read_db $::env(BUILD)/4_place.odb
source flow/common.tcl
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "mode $mode"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 3 -format end
