source flow/tile/views.tcl

proc worst_setup {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path in the view's session"
  }
  return [get_property [lindex $ends 0] slack]
}

set plain_slack [worst_setup]

# the derates of the constraints, then the same view again
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated_slack [worst_setup]
if {$derated_slack >= $plain_slack} {
  error "the derates did not move the worst setup slack ($plain_slack ps)"
}
write_timing_model -library_name vfa_tile_$::env(VIEW_CORNER) -cell_name vfa_tile $::env(WRITER_LIB)

# the first line names the writer's version, and is left out
proc body {path} {
  set file [open $path]
  gets $file
  set text [read $file]
  close $file
  return $text
}

set report [open $::env(WRITER_REPORT) w]
puts $report "view without derates: $::env(VIEW_LIB)"
puts $report "view with derates:    $::env(WRITER_LIB)"
puts $report "worst setup slack in the session: [format %.2f $plain_slack] ps without derates, [format %.2f $derated_slack] ps with"
if {[body $::env(VIEW_LIB)] eq [body $::env(WRITER_LIB)]} {
  puts $report "identical"
  close $report
  puts "views identical"
} else {
  catch {exec diff $::env(VIEW_LIB) $::env(WRITER_LIB)} difference
  puts $report "different"
  puts $report [join [lrange [split $difference "\n"] 0 40] "\n"]
  close $report
  puts "views different"
}
