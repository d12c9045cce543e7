# Port buffers through the repairs
#
# Sign-off wants a buffer at each port that switches, and on the second layout the setup repair's
# buffer removal took five scan port buffers away. The repairs therefore run setup repair with
# -skip_buffer_removal. (Marking the port buffers dont-touch instead stopped the hold repair with
# RSZ-3009, since it then found no load to buffer ahead of a port buffer.) These procedures list
# the ports with a buffer on their net before the repairs and report any that lost it after.
proc buffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] } {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

proc report_lost_port_buffers { before } {
  set now [buffered_ports]
  set lost 0
  foreach port $before {
    if { [lsearch -exact $now $port] < 0 } {
      puts "WARNING port $port lost its buffer"
      incr lost
    }
  }
  puts "port buffers: [llength $before] before the repairs, $lost lost"
}
