# Clock nets' wires through an ECO's detailed route
#
# On the third layout the timing ECO's detailed route rerouted parts of buffer-only clock nets that
# it had not been asked to touch and left them open without a router violation: in
# clock_branch_1_clock it moved clock_tap_3's connection from Metal5 to Metal3 and dropped the
# Metal4 run at x = 2131.68 um from y = 732.48 to 841.26 um, so clock_pad_3/A was cut off
# (runs/fourth_pass.rst). These procedures record each clock net's wire, as its number of wire
# entries and of shapes, and its pins, and list the clock nets whose wire changed while their pins
# did not. That is a change count, not a connectivity check: a rerouted net with the same counts
# passes it.

proc clock_wire_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set wire [$net getWire]
    set shape [expr {$wire == "NULL" ? "none" : [list [$wire length] [$wire count]]}]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    dict set record [$net getName] [list $shape $pins]
  }
  return $record
}

proc write_clock_wire_record { record file } {
  set output [open $file w]
  dict for {name entry} $record {
    puts $output [list $name {*}$entry]
  }
  close $output
}

proc read_clock_wire_record { file } {
  set record {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if { $line != "" } {
      dict set record [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $input
  return $record
}

# Clock nets of the record 'before' whose wire changed while their pins stayed, or that are gone.
proc changed_clock_wires { before } {
  set now [clock_wire_record]
  set changed {}
  dict for {name entry} $before {
    if { ![dict exists $now $name] } {
      lappend changed $name
      continue
    }
    lassign $entry shape pins
    lassign [dict get $now $name] shape_now pins_now
    if { $pins == $pins_now && $shape != $shape_now } {
      lappend changed $name
    }
  }
  return $changed
}
