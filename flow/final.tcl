# Final database
read_db $::env(BUILD)/$::env(FINAL_INPUT).odb
source flow/common.tcl

check_placement -verbose

# A net may not share its name with a cell: the written netlist then declares a wire and an instance
# of one name, which Verilog readers refuse, and the SPEF's node names (net:index) read as that
# cell's pins. Such a net gets a _net suffix here. The spare tie nets are named apart from their
# cells since the sixth pass, so this should rename none.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed that shared a cell's name"
check_antennas -report_file $reports/final_antennas.txt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD)/8_final.odb
