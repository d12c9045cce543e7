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

# A copy of an SDC, with the project's sourced files inlined and every set_driving_cell left out.
# Gives back the commands that were left out.
proc copy_without_drivers { file output } {
  set removed {}
  set dropping 0
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if { $dropping || [regexp {^\s*set_driving_cell\s} $line] } {
      if { $dropping } {
        lset removed end "[lindex $removed end]\n$line"
      } else {
        lappend removed $line
      }
      set dropping [string match {*\\} $line]
    } elseif { [regexp {^\s*source\s+(constraints/\S+)} $line -> sourced] } {
      lappend removed {*}[copy_without_drivers $sourced $output]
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

# Arrivals at a pin from their clock's edge, by clock, source edge, min or max and transition
proc pin_arrivals { name } {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^])} [$path tag] -> clock mark] } {
          continue
        }
        set edge [expr {$mark == "^" ? "rise" : "fall"}]
        set key [list $clock $edge $side $transition]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if { ![dict exists $arrivals $key] || ($side == "max") == ($arrival > [dict get $arrivals $key]) } {
          dict set arrivals $key $arrival
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# Rewrites the model's text, which write_timing_model indents by level: pin groups by 4 spaces,
# their timing groups by 6 and tables by 8. Every pin in checks gets those checks in place of its
# own. A forwarded clock pin keeps, in each timing group, only the output transitions that edges
# lists for its timing type, and loses a group that keeps none.
proc rewrite_model { model checks edges } {
  set input [open $model]
  set lines [split [read $input] "\n"]
  close $input

  set output {}
  set found {}
  set pin ""
  set in_timing 0
  set dropping 0
  set old {}
  set largest 0.0
  set largest_at ""
  set cut 0
  foreach line $lines {
    if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> name] } {
      set pin [expr {[dict exists $checks $name] || [dict exists $edges $name] ? $name : ""}]
      if { $pin != "" } {
        lappend found $pin
      }
      set old {}
      lappend output $line
      continue
    }
    if { $pin == "" } {
      lappend output $line
      continue
    }

    # New checks at the end of the pin
    if { $line == "    \}" } {
      if { [dict exists $checks $pin] } {
        foreach arc [lsort [dict keys [dict get $checks $pin]]] {
          lassign $arc related timing_type
          lappend output "      timing() \{" "        related_pin : \"$related\";" "        timing_type : $timing_type;"
          foreach transition {rise fall} {
            if { ![dict exists $checks $pin $arc $transition] } {
              continue
            }
            set value [dict get $checks $pin $arc $transition]
            lappend output "        ${transition}_constraint(scalar) \{" \
              "          values(\"[format %.5f $value]\");" "        \}"
            if { [dict exists $old $arc $transition] } {
              set change [expr {$value - [dict get $old $arc $transition]}]
              if { abs($change) > abs($largest) } {
                set largest $change
                set largest_at "$pin $timing_type $related $transition"
              }
            }
          }
          lappend output "      \}"
        }
      }
      lappend output $line
      set pin ""
      continue
    }

    # Timing groups, held until their end
    if { $line == "      timing() \{" } {
      set in_timing 1
      set group [list $line]
      set tables 0
      set related ""
      set timing_type ""
      set constraint ""
      continue
    }
    if { !$in_timing } {
      lappend output $line
      continue
    }
    if { $dropping } {
      set dropping [expr {$line != "        \}"}]
      continue
    }
    regexp {^        related_pin : "([^"]+)";} $line -> related
    regexp {^        timing_type : (\S+);} $line -> timing_type
    regexp {^        (rise|fall)_constraint\(} $line -> constraint
    if { $constraint != "" && [regexp {^          values\("([^"]+)"\);} $line -> value] } {
      dict set old [list $related $timing_type] $constraint $value
      set constraint ""
    }
    if { [regexp {^        (?:cell_(rise|fall)|(rise|fall)_transition)\(} $line -> cell_edge slew_edge] } {
      if { [dict exists $edges $pin] } {
        set kept [expr {[dict exists $edges $pin $timing_type] ? [dict get $edges $pin $timing_type] : {}}]
        if { "$cell_edge$slew_edge" ni $kept } {
          set dropping 1
          incr cut
          continue
        }
      }
      incr tables
    }
    lappend group $line
    if { $line == "      \}" } {
      set in_timing 0
      if { ![dict exists $checks $pin] && $tables > 0 } {
        lappend output {*}$group
      }
    }
  }

  foreach name [concat [dict keys $checks] [dict keys $edges]] {
    if { $name ni $found } {
      error "$model has no pin $name"
    }
  }
  set output_file [open $model w]
  puts -nonewline $output_file [join $output "\n"]
  close $output_file
  puts "$model: checks of [dict size $checks] inputs replaced, largest change [format %+.3f $largest] ns\
        ($largest_at), $cut forwarded clock tables dropped"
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
    # reads a copy of the mode's SDC that sets none. The input checks below put the drivers back.
    set copy $views/runtime/${mode}_no_drivers.sdc
    file mkdir [file dirname $copy]
    set output [open $copy w]
    set drivers [copy_without_drivers constraints/$mode.sdc $output]
    close $output
    puts "$copy: [llength $drivers] set_driving_cell commands left out"
    read_sdc $copy

    # Clocks of the model
    #
    # write_timing_model relates every arc to a clock defined on a port and leaves out the paths of
    # a generated clock on an inner pin. We delete clk_core and the forwarded clocks defined from it,
    # so the mode's source clock reaches the core registers through the multiplexer and the
    # forwarded clock ports get clock-to-output arcs from it. The copy is read without
    # clock_tree_built, because OpenSTA can crash once a port delay with a reference pin is deleted
    # along with its clock, and the model leaves out port delays anyway.
    set core_root [get_full_name [get_property [get_clocks clk_core] sources]]
    delete_generated_clock [get_clocks {fe_clk ser_clk}]
    delete_generated_clock [get_clocks clk_core]
    set_propagated_clock [all_clocks]

    # An enable of the clock multiplexer changes only while its source is low, where the NAND
    # gate's output stays high. We disable the enable pins, because otherwise the source's falling
    # edge also reaches the tree through the enable register (0.47 ns late at the slow corner).
    set_disable_timing [get_pins u_system.u_clock_mux.u_gate_*.u_cell/B]

    # Forwarded clock edges
    #
    # write_timing_model gives a forwarded clock port both transitions after each source edge. We
    # keep the ones that the timing graph has at the port.
    sta::worst_slack_cmd max
    set edges {}
    foreach port $::env(FORWARDED_CLOCKS) {
      dict for {key arrival} [pin_arrivals $port] {
        lassign $key clock edge side transition
        set timing_type [expr {$edge == "rise" ? "rising_edge" : "falling_edge"}]
        set kept [expr {[dict exists $edges $port $timing_type] ? [dict get $edges $port $timing_type] : {}}]
        dict set edges $port $timing_type [lsort -unique [concat $kept $transition]]
      }
      puts "$port: [dict get $edges $port]"
    }

    set model $views/trg_${mode}_$corner.lib
    write_timing_model -library_name trg_${mode}_$corner -cell_name trg $model

    # Input checks
    #
    # write_timing_model leaves out the SDC's derates and times every input at an ideal slew. We
    # time the checks again with the derates and the SDC's drivers, from a virtual clock at every
    # data input, and they replace the model's own. A setup value is the data delay from the pin
    # plus the library check, less the capture clock's latency from its pin, and a hold value the
    # other way round. Each driver's own delay is left out, since a top counts it again at the
    # model's pin. A path under set_max_delay, which the SDC gives the reset ports with
    # -ignore_clock_latency, counts no latency either.
    foreach command $drivers {
      eval $command
    }
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set data_inputs {}
    foreach port [all_inputs] {
      if { [get_full_name $port] ni $clock_ports } {
        lappend data_inputs $port
      }
    }
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $data_inputs
      unset_input_delay -clock $clock -clock_fall $data_inputs
    }
    # The virtual clock's period only places its edges, and every value below counts from them.
    create_clock -name model_launch -period 10.0
    set_input_delay 0.0 -clock model_launch $data_inputs
    sta::worst_slack_cmd max

    # Clock reconvergence credit
    #
    # Flat timing of an input captured below the tree root takes back the late and early
    # difference of the clock path that its capture flop shares with the register the port budget
    # counts from: the clock port's first cell, the multiplexer and the core bypass, down to the
    # root at least. A model's arcs begin at its clock pin, so a top sees none of that path in
    # common. The inputs that the neighbours launch on fe_clk and ser_clk share it in the chip
    # as well, since both forwarded clocks leave the tree below the root. Every setup and hold
    # value of such an input (FORWARDED_INPUTS) whose capture clock passes the root therefore
    # takes the credit at the root, counted from the clock port's first load as the latency below
    # is. The credit is the smallest that flat timing takes at any of those flops, since their
    # paths part at the root or below it. Other inputs, scan_in among them, come from clocks that
    # need not pass the multiplexer and take none. The integration notes state the assumption.
    set root_arrivals [pin_arrivals $core_root]
    set credits {}
    set credited {}

    set checks {}
    set arrivals {}
    set skipped 0
    foreach port $data_inputs {
      set name [get_full_name $port]
      dict set checks $name {}
      foreach transition {rise fall} {
        foreach side {max min} {
          set clock_side [expr {$side == "max" ? "min" : "max"}]
          foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
            if { [$end is_output_delay] || [$end target_clk] == "NULL" } {
              incr skipped
              continue
            }
            set clock [get_name [$end target_clk]]
            set edge [expr {[[$end target_clk_edge] transition] == "^" ? "rise" : "fall"}]

            # Both paths count from the first pin after their port, where the driver's delay ends.
            # The short wire from the port is left out with it.
            set data_load [get_full_name [lindex [[$end path] pins] end-1]]
            set clock_load [get_full_name [lindex [[$end target_clk_path] pins] end-1]]
            foreach load [list $data_load $clock_load] {
              if { ![dict exists $arrivals $load] } {
                dict set arrivals $load [pin_arrivals $load]
              }
            }
            set data [expr {[[$end path] arrival] - [dict get $arrivals $data_load [list model_launch rise $side $transition]]}]
            set latency 0.0
            set credit 0.0
            if { ![$end is_path_delay] } {
              set latency [expr {[$end target_clk_delay] - [dict get $arrivals $clock_load [list $clock $edge $clock_side $edge]]}]
              set clock_pins [lmap pin [[$end target_clk_path] pins] { get_full_name $pin }]
              set forwarded_input 0
              foreach pattern $::env(FORWARDED_INPUTS) {
                if { [string match $pattern $name] } {
                  set forwarded_input 1
                }
              }
              if { $forwarded_input && $core_root in $clock_pins } {
                set key [list $clock $edge $clock_load]
                if { ![dict exists $credits $key] } {
                  set spread {}
                  foreach point [list $core_root $clock_load] {
                    set late [list $clock $edge max $edge]
                    set early [list $clock $edge min $edge]
                    set point_arrivals [expr {$point eq $core_root ? $root_arrivals : [dict get $arrivals $clock_load]}]
                    if { ![dict exists $point_arrivals $late] || ![dict exists $point_arrivals $early] } {
                      error "$point has no late and early $edge arrival of $clock"
                    }
                    lappend spread [expr {[dict get $point_arrivals $late] - [dict get $point_arrivals $early]}]
                  }
                  dict set credits $key [expr {[lindex $spread 0] - [lindex $spread 1]}]
                  puts [format "reconvergence credit %s %s %.4f ns (root %.4f, %s %.4f)" \
                    $clock $edge [expr {[dict get $credits $key] * 1e9}] [expr {[lindex $spread 0] * 1e9}] \
                    $clock_load [expr {[lindex $spread 1] * 1e9}]]
                }
                set credit [dict get $credits $key]
                dict set credited $name 1
              }
            }

            if { $side == "max" } {
              set value [expr {($data + [$end margin] - $latency - $credit) * 1e9}]
              set timing_type [expr {$edge == "rise" ? "setup_rising" : "setup_falling"}]
            } else {
              set value [expr {($latency + [$end margin] - $data - $credit) * 1e9}]
              set timing_type [expr {$edge == "rise" ? "hold_rising" : "hold_falling"}]
            }
            set arc [list $clock $timing_type]
            if { ![dict exists $checks $name $arc $transition] || $value > [dict get $checks $name $arc $transition] } {
              dict set checks $name $arc $transition $value
            }
          }
        }
      }
    }
    puts "$skipped path ends without a check at a register left out"
    puts "reconvergence credit taken by the checks of [dict size $credited] inputs:\
          [lsort -unique [lmap name [dict keys $credited] { regsub {\[\d+\]$} $name {} }]]"
    if { [dict size $credited] == 0 } {
      error "no input of FORWARDED_INPUTS ($::env(FORWARDED_INPUTS)) took the reconvergence credit"
    }

    rewrite_model $model $checks $edges
    supply_pins_to_pg_pins $model
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
