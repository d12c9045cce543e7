# Load on every used SRAM output pin of the final layout, at the slow corner on the extracted
# parasitics (views' SPEF), for the worst output pin per SRAM (scripts/sram_outputs_report.py).
read_db $::env(BUILD)/8_final.odb
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_sdc $::env(SDC_FAST)
read_spef $::env(VIEWS_DIR)/trg_slow.spef
foreach cell [get_cells * -filter "ref_name == $::env(SRAM_CELL)"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    # Unused outputs (B_DOUT) have no net.
    if { [catch { get_full_name [get_nets -of_objects $pin] } net_name] || $net_name == "" } {
      continue
    }
    puts "SRAM_PIN [get_full_name $pin]"
    report_net -digits 5 $net_name
  }
}
puts "SRAM_END"
