# A buffer at every SRAM output
#
# An SRAM's read data pins may drive 64 fF, and a read data net that runs to the bank's logic can
# exceed that after extraction (66.67 fF on one pin of the fourth layout). Each used output pin
# therefore drives only a buffer placed at the pin, which then drives the net.
set sram_buffers 0
set held_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  regexp {\[(\d+)} [$inst getName] match bank
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] == 0 || $net == "NULL" } {
      continue
    }
    regexp {^(\w+)\[(\d+)\]$} $pin match port bit
    lassign [$iterm getAvgXY] found x y
    set name "sram_${bank}_[string tolower $port]_$bit"
    insert_buffer -net [$net getName] -buffer_cell $::env(SRAM_OUTPUT_BUFFER) \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_buffer -net_name $name

    # The command numbers the names it is given.
    set pin_net [$iterm getNet]
    foreach load [$pin_net getITerms] {
      if { [$load getInst] != $inst } {
        [$load getInst] rename ${name}_buffer
      }
    }
    $pin_net rename $name
    lappend held_buffers ${name}_buffer
    incr sram_buffers
  }
}

# Supply pins first, since global_connect skips dont_touch cells (ODB-0383): with dont_touch set
# at once, the first placement of the fifth pass left all 512 supply pins of these buffers open.
global_connect
set_dont_touch [get_cells $held_buffers]
puts "SRAM outputs: $sram_buffers buffers"
