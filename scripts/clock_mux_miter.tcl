# Miter of trg_clock_mux against a mutated copy, as AIGER for a proof
yosys -import

set sources [list rtl/trg_sync.sv rtl/trg_reset_sync.sv rtl/trg_clock_cell_nand.sv rtl/trg_clock_cell_merge.sv \
  rtl/trg_clock_cell_mux.sv]

# Each copy is read into a design of its own, because both define the same modules. The kit's
# Liberty gives the clock cells their functions.
foreach {name top_file} [list gold rtl/trg_clock_mux.sv gate $::env(MUTATED)] {
  design -reset
  read_liberty -overwrite -ignore_miss_func $::env(LIB_SLOW)
  read_slang --top trg_clock_mux --ignore-assertions $top_file {*}$sources
  hierarchy -check -top trg_clock_mux
  yosys proc
  flatten
  opt_clean
  yosys rename trg_clock_mux $name
  design -stash $name
}

# Miter
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Every clock and asynchronous clear becomes an input sampled on one global clock, so each step
# can raise or drop any of them. Every register starts at zero.
clk2fflogic
setundef -zero -init
delete t:\$scopeinfo

# Gates
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit $::env(AIGER)
