# Endpoint census of the timing exceptions in one mode (a report, not a check)
#
# Every set_max_delay of the mode's constraints is read back from their text, and its -from and
# -to lists are given to find_timing_paths, which returns one path for each endpoint that the
# exception reaches. Each line of the census is the exception's line in its file and the endpoint
# pin. Each set_max_delay here has a set_false_path -hold on the same lists, which reaches the same
# endpoints. Nothing is timed against a limit: the census says where a change in the exception
# figures comes from.
read_db $::env(EXC_DB)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The mode's file and every file that it sources, in order
proc sdc_files { file } {
  set files [list $file]
  foreach line [split [read [open $file]] "\n"] {
    if { [regexp {^\s*source\s+(\S+)} $line -> inner] } { lappend files {*}[sdc_files $inner] }
  }
  return $files
}
set files [sdc_files $::env(MODE_SDC)]

set out [open $::env(EXC_OUT) w]
set count 0
set total 0
foreach file $files {
  set number 0
  foreach line [split [read [open $file]] "\n"] {
    incr number
    if { ![regexp {^\s*set_max_delay\s+\S+\s+(.*)$} $line -> rest] } { continue }
    regsub -- {-ignore_clock_latency\s*} $rest {} rest
    set paths [eval find_timing_paths $rest -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if { [llength $paths] == 0 } {
      puts "ERROR: $file:$number reaches no endpoint"
    }
    foreach path $paths {
      puts $out "[file tail $file]:$number [get_full_name [$path pin]]"
    }
    puts [format "%-16s line %3d  %5d endpoints  %s" [file tail $file] $number [llength $paths] $rest]
    incr count
    incr total [llength $paths]
  }
}
close $out
if { $count == 0 } {
  puts "ERROR: no set_max_delay read from $files"
}
puts "[file tail $::env(MODE_SDC)]: $count exceptions with a maximum delay, $total endpoints"
