# Registers of the RTL with their load enables, as Yosys sees them before mapping
yosys -import

foreach lib [list $::env(LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set parameters {}
if { $::env(POSITIONS) != "" } {
  lappend parameters -G POSITIONS=$::env(POSITIONS)
}
read_slang --top $::env(DESIGN_TOP) {*}$parameters --ignore-assertions {*}$::env(GROUPS_RTL_FILES)
hierarchy -check -top $::env(DESIGN_TOP)

# Arrays become flip-flops, as they do in synthesis
yosys proc
opt_expr
opt_clean
memory -nomap
memory_map

# Load enables and synchronous resets folded into the registers
opt_expr
opt_clean
opt_dff
opt_clean
delete {t:$scopeinfo}
stat
write_json $::env(GROUPS_JSON)
