# Flat synthesis of trg for the slow corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(BUILD)
set reports $::env(REPORT_DIR)
set libs [list $::env(LIB_SLOW) $::env(SRAM_LIB_SLOW)]

# Kit cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# POSITIONS is the RTL's own unless the make command names it.
set parameters {}
if { $::env(POSITIONS) != "" } {
  lappend parameters -G POSITIONS=$::env(POSITIONS)
}
read_slang --top $top {*}$parameters --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The servo on its own
#
# The reader flattens the design and mapping renames every gate, so the servo's logic would leave
# synthesis unnamed. Its cells, found by their source file, are mapped in a module of their own
# and flattened back at the end with the servo's prefix, so that the floorplan can hold its logic
# and registers together in the west end's region by name.
set servo $::env(SERVO_MODULE)

# submod names the unnamed nets that cross the new boundary and fills the new module in pointer
# order, which differs from one checkout to the next. So the servo's nets are named in module order
# first, and the objects are sorted by name before mapping and before they are numbered.
yosys rename -enumerate -pattern servo_net_% a:src=*$servo.sv* %x w:* %i
submod -name $servo a:src=*$servo.sv*
sort
setattr -mod -set keep_hierarchy 1 $servo
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flip-flops and latches
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
opt

# Logic, mapped for delay
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $::env(LIB_SLOW) {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up, then flat with the servo's names
splitnets
opt_clean -purge
sort
yosys rename -enumerate -pattern logic_% $servo
setattr -mod -unset keep_hierarchy $servo
flatten
opt_clean -purge
tee -q -o $out/servo_cells.txt select -list $top/c:$servo.*
set instance $::env(SERVO_INSTANCE)
set count 0
yosys cd $top
foreach line [split [read [open $out/servo_cells.txt]] "\n"] {
  if { $line == "" } {
    continue
  }
  set old [string range $line [string length "$top/"] end]
  set name [string range $old [string length "$servo."] end]
  if { ![string match "$instance.*" $name] } {
    set name $instance.$name
  }
  yosys rename $old $name
  incr count
}
yosys cd ..
puts "servo: $count cells named $instance.*"

# Ties
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Reports
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat -liberty $::env(LIB_SLOW) -liberty $::env(SRAM_LIB_SLOW)
tee -q -o $out/synth_stat.json stat -json -liberty $::env(LIB_SLOW) -liberty $::env(SRAM_LIB_SLOW)

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
