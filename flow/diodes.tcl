# Antenna diodes at the SRAMs
#
# check_antennas and repair_antennas see an SRAM only through its LEF: the wire outside the macro,
# not the metal and gates inside it, and they count a gate as protected by any diffusion on its
# net. On the GDS a diode or driver protects a gate only from the metal that joins it, and the
# SRAM's own metal takes up to 41% of the limit, so a net into an SRAM can break the rule there
# while check_antennas passes. Every SRAM input that a signal drives therefore gets an
# sg13g2_antennanp beside its pin, and every gate that an SRAM output drives gets one beside it.
#
# Inputs that a tie cell drives get none: each has a tie cell of its own next to the pin, the net
# has no other metal than the short route between them, and the tie's diffusion protects the gate
# from the highest layer of that route on. The strict antenna check on the GDS
# (make check-antenna-strict) measures them with the rest.
#
# The procedure may run after each repair: a pin whose net has no diode of its own, because a
# repair put a buffer in front of the pin, gets its diode moved onto the pin's net and back beside
# the pin. It returns the number of diodes created or moved; the caller legalizes them.

proc sram_diode_tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# One diode for one pin: created, or moved onto the pin's net. The diode stands at (x, y) in
# database units, to be legalized.
proc sram_diode_place { name net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    set action created
  } else {
    set iterm [$inst findITerm A]
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getId] == [$net getId] } {
      return 0
    }
    $iterm disconnect
    $iterm connect $net
    set action moved
  }
  set height [$master getHeight]
  $inst setLocation [expr {int($x)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  puts "diodes: $action $name on [$net getName]"
  return 1
}

proc sram_diodes { stage } {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set halo [expr {int($::env(MACRO_HALO_UM) * $scale)}]
  set changed 0
  set pins 0
  set loads 0
  set ties 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    regexp {\[(\d+)} [$inst getName] match bank
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set pin [string tolower [string map {[ _ ] {}} [[$iterm getMTerm] getName]]]
      lassign [$iterm getAvgXY] found x y
      if { [$iterm isInputSignal] } {
        if { [sram_diode_tie_net $net] } {
          incr ties
          continue
        }
        # Beside the pin, just past the halo on the pin's side (the SRAMs face their pins east)
        incr changed [sram_diode_place sram_${bank}_${pin}_diode $net [expr {[$box xMax] + $halo}] $y]
        incr pins
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          if { [$load getInst] == $inst || ![$load isInputSignal] } {
            continue
          }
          set load_name [[$load getInst] getName]
          if { [string match "sram_*_diode*" $load_name] } {
            continue
          }
          lassign [$load getAvgXY] found lx ly
          incr changed [sram_diode_place sram_${bank}_${pin}_load[incr load_index($bank,$pin)]_diode $net $lx $ly]
          incr loads
        }
      }
    }
  }
  puts "diodes after $stage: $pins SRAM input pins and $loads gates behind SRAM outputs hold a diode\
    ($changed created or moved); $ties tied SRAM inputs have none"
  return $changed
}
