# Hand-off views of the final database, one kind of view (and at most one corner) a session
set views $::env(VIEWS_DIR)

proc read_corner { corner } {
  set name [string toupper $corner]
  read_liberty $::env(LIB_$name)
  read_liberty $::env(SRAM_LIB_$name)
}

# Parasitics go in before the constraints, whose port budgets are timed as they are read.
proc read_parasitics { corner } {
  if { $::env(VIEWS_NO_SPEF) == 1 } {
    puts "parasitics estimated from placement (VIEWS_NO_SPEF=1)"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::views/trg_$corner.spef
  }
}

# A copy of an SDC, with the project's sourced files inlined and every set_driving_cell left out
proc copy_without_drivers { file output } {
  set removed 0
  set dropping 0
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if { $dropping || [regexp {^\s*set_driving_cell\s} $line] } {
      if { !$dropping } {
        incr removed
      }
      set dropping [string match {*\\} $line]
    } elseif { [regexp {^\s*source\s+(constraints/\S+)} $line -> sourced] } {
      incr removed [copy_without_drivers $sourced $output]
    } else {
      puts $output $line
    }
  }
  close $input
  return $removed
}

# write_timing_model gives the supply ports as plain inputs. They become pg_pins at the corner's
# voltage, so that a top can link the power-aware netlist against the model.
proc supply_pins_to_pg_pins { model } {
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if { $type == "POWER" } {
      dict set supplies [$bterm getName] primary_power
    } elseif { $type == "GROUND" } {
      dict set supplies [$bterm getName] primary_ground
    }
  }

  set input [open $model]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $model w]
  set found 0
  set in_supply 0
  foreach line $lines {
    if { $in_supply && [regexp {^\s*(direction|capacitance)\s*:} $line] } {
      continue
    }
    set in_supply 0
    if { [regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $supplies $name] } {
      set pg_type [dict get $supplies $name]
      puts $output "${indent}pg_pin(\"$name\") \{"
      puts $output "${indent}  pg_type : $pg_type;"
      puts $output "${indent}  voltage_name : \"$name\";"
      set in_supply 1
      incr found
      continue
    }
    puts $output $line
    if { [regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage] } {
      dict for {name pg_type} $supplies {
        puts $output "  voltage_map ($name, [expr {$pg_type == "primary_power" ? $voltage : 0.0}]);"
      }
    }
  }
  close $output
  if { $found != [dict size $supplies] } {
    error "$model: $found of the [dict size $supplies] supply pins found"
  }
}

read_db $::env(BUILD)/8_final.odb
set block [ord::get_db_block]

switch $::env(VIEW) {
  layout {
    read_corner slow

    # Abstract
    write_abstract_lef -bloat_occupied_layers $views/trg.lef

    # Netlists
    #
    # Fill and decap cells have no logic and stay out of the plain netlist. The kit's decap cells
    # contain devices, so the power-aware netlist keeps them for LVS at the top.
    set spacers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master getType] == "CORE_SPACER" } {
          lappend spacers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $spacers $views/trg.v
    write_verilog -include_pwr_gnd -remove_cells [lsearch -all -inline $spacers sg13g2_fill_*] $views/trg.pg.v
  }

  spef {
    # Routed wires
    set routed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        incr routed
      }
    }
    if { $routed == 0 } {
      error "[$block getName] has no routed signal net, so no SPEF can be extracted"
    }
    puts "$routed routed signal nets"

    # Extraction
    #
    # The platform's rules are nominal only. The slow and fast corners scale every capacitance by the
    # spread of the kit's max and min OpenRCX rule sets (+12% and -12%), and the typical corner
    # keeps the nominal values. Each adjust_rc scales the values as extracted.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/trg_typical.spef
    adjust_rc -gndc_factor 1.12 -cc_factor 1.12
    write_spef $views/trg_slow.spef
    adjust_rc -gndc_factor 0.88 -cc_factor 0.88
    write_spef $views/trg_fast.spef
  }

  sdc {
    set mode $::env(MODE)
    read_corner slow
    read_parasitics slow

    # Port budgets with their reference pins
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/trg_$mode.sdc
  }

  model {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_corner $corner
    read_parasitics $corner

    # Constraints without drivers
    #
    # write_timing_model counts the driving cell of a clock port into every arc, so the model
    # reads a copy of the mode's SDC that sets none.
    set copy $views/runtime/${mode}_no_drivers.sdc
    file mkdir [file dirname $copy]
    set output [open $copy w]
    set removed [copy_without_drivers constraints/$mode.sdc $output]
    close $output
    puts "$copy: $removed set_driving_cell commands left out"
    read_sdc $copy

    # Clocks of the model
    #
    # write_timing_model relates every arc to a clock defined on a port and leaves out the paths of
    # a generated clock on an inner pin. We delete clk_core and the forwarded clocks defined from it,
    # so the mode's source clock reaches the core registers through the multiplexer and the
    # forwarded clock ports get clock-to-output arcs from it. The copy is read without
    # clock_tree_built, because OpenSTA can crash once a port delay with a reference pin is deleted
    # along with its clock, and the model leaves out port delays anyway.
    delete_generated_clock [get_clocks {fe_clk ser_clk}]
    delete_generated_clock [get_clocks clk_core]
    set_propagated_clock [all_clocks]

    set model $views/trg_${mode}_$corner.lib
    write_timing_model -library_name trg_${mode}_$corner -cell_name trg $model

    supply_pins_to_pg_pins $model
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
