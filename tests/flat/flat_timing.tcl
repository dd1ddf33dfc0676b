set started [clock seconds]
set failures {}
set corner "(no corner)"
set run_label $corner

proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 50} {
    puts "FAIL $text"
  }
}

proc finish {} {
  set seconds [expr {[clock seconds] - $::started}]
  if {[llength $::failures]} {
    set count [llength $::failures]
    set listed [expr {$count > 50 ? " (the first 50 listed)" : ""}]
    puts "FLAT FAIL $::run_label: $count failures$listed, run time $seconds s"
    exit 1
  }
  puts "FLAT PASS $::run_label: run time $seconds s"
  exit 0
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "input $name is not given"
    finish
  }
  return $::env($name)
}

proc input_files {name} {
  set paths [input $name]
  foreach path $paths {
    if {![file isfile $path]} {
      fail "input $name: no file $path"
      finish
    }
  }
  return $paths
}

proc input_number {name} {
  set value [input $name]
  if {![string is double -strict $value]} {
    fail "input $name is $value, not a number"
    finish
  }
  return $value
}

set corner [input FLAT_CORNER]
if {$corner ni {ss ff}} {
  fail "FLAT_CORNER is $corner, not ss or ff"
  finish
}
set run_label $corner
set flat_side flat
if {[info exists ::env(FLAT_SIDE)]} {
  set flat_side $::env(FLAT_SIDE)
}
if {$flat_side ni {flat views}} {
  fail "FLAT_SIDE is $flat_side, not flat or views"
  finish
}
if {$flat_side eq "views"} {
  set run_label "$corner by views"
}
set clocks [input FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
  finish
}
set libs [input_files FLAT_LIBS]
set top_netlist [input_files FLAT_TOP_NETLIST]
set sdc [input_files FLAT_SDC]
set top_spef [input_files FLAT_TOP_SPEF]
if {$flat_side eq "flat"} {
  set tile_netlist [input_files FLAT_TILE_NETLIST]
  set tile_spef [input_files FLAT_TILE_SPEF]
} else {
  set tile_lib [input_files FLAT_TILE_LIB]
  set flat_paths [input_files FLAT_PATHS]
}
set report_dir [input FLAT_REPORT_DIR]
set goal [dict create setup [input_number FLAT_SETUP_GOAL] hold [input_number FLAT_HOLD_GOAL]]
set skew_limit 100.0

# the faster grade's goals, noted at every grade
set margin [dict create setup 10.0 hold 5.0]

if {$flat_side eq "flat"} {
  puts "flat timing at $corner, clocks $clocks"
  puts "tile netlist $tile_netlist, parasitics $tile_spef"
} else {
  puts "timing by views at $corner, clocks $clocks"
  puts "tile view $tile_lib"
  puts "flat paths $flat_paths"
}
puts "top netlist $top_netlist, parasitics $top_spef"
puts "constraints $sdc"
puts "goals setup [dict get $goal setup] ps, hold [dict get $goal hold] ps"

# design, both levels as netlists, or the top with the tile's view
foreach lib $libs {
  read_liberty $lib
}
if {$flat_side eq "views"} {
  read_liberty $tile_lib
  read_verilog $top_netlist
  link_design vfa_top
} else {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {[info commands ::ord::get_db] ne ""} {
    # without -hier the router's timer flattens the tiles' ports away
    link_design -hier vfa_top
  } else {
    link_design vfa_top
  }
}

set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
  set tile [get_cells -quiet u_tile_$lane]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "vfa_tile"} {
    fail "u_tile_$lane is not an instance of vfa_tile"
    finish
  }
}

# Constraints as the top's sign-off run read them at this corner. The timer
# wrote them in ns and fF, while the libraries set ps, so the units are
# switched for the read alone.
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {$period < 100 || $period > 100000} {
    fail "clock [get_name $clock] has a period of $period ps: the constraints are not in ns"
    finish
  }
}
if {$clocks eq "ideal"} {
  unset_propagated_clock [all_clocks]
}

# port delays and their reference pins, from the constraints' text
set input_ports [dict create]
foreach port [all_inputs] {
  dict set input_ports [get_full_name $port] $port
}
set output_ports [dict create]
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] $port
}

set port_clock [dict create]
set references [dict create]
set unreferenced [dict create]
set rise_edge [dict create]
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^create_clock } $line]} {
    if {![regexp {\-name (\S+)} $line -> name]} {
      fail "constraints line $number: a clock without a name"
    } elseif {[regexp {\-waveform \{(\S+)} $line -> rise]} {
      dict set rise_edge $name [expr {$rise * 1000.0}]
    } else {
      dict set rise_edge $name 0.0
    }
  }
  if {![regexp {^set_(input|output)_delay } $line -> direction]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
      || ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> names]} {
    fail "constraints line $number is not understood: $line"
    continue
  }
  foreach port $names {
    if {![dict exists [expr {$direction eq "input" ? $input_ports : $output_ports}] $port]} {
      fail "constraints line $number: no $direction port $port"
      continue
    }
    dict set port_clock $direction $port $clock 1
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict incr references $clock,$pin
  } else {
    dict incr unreferenced $clock
  }
}
close $stream
if {![dict size $references]} {
  fail "reference: the constraints set no port delay against a reference pin"
}
dict for {clock count} $unreferenced {
  fail "reference $clock: $count port delays name no reference pin"
}

# ports by the clock of their delays; a port with two clocks stays in both
proc ports_on {direction clock} {
  set found {}
  if {![dict exists $::port_clock $direction]} {
    return $found
  }
  set ports [expr {$direction eq "input" ? $::input_ports : $::output_ports}]
  dict for {name clocks} [dict get $::port_clock $direction] {
    if {[dict exists $clocks $clock]} {
      lappend found [dict get $ports $name]
    }
  }
  return $found
}

# parasitics
read_spef $top_spef
if {$flat_side eq "flat"} {
  foreach lane $lanes {
    read_spef -path u_tile_$lane $tile_spef
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}
puts "drivers without parasitics: [dict size $unannotated]"

# A clock net without parasitics would make the skew below look better than
# it is, so every clock driver must have them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
dict for {name flag} $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[sta::is_clock $pin]} {
      fail "clock driver $name has no parasitics"
    }
  } elseif {[llength [get_ports -quiet $name]]} {
    if {$name in $clock_ports} {
      fail "clock port $name has no parasitics"
    }
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
}

# clock arrival at a register, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc in_tile {name} {
  string match "u_tile_*/*" $name
}

# Reference pins. Sign-off took the register of the top nearest the mean
# arrival of the top's own registers, with the tiles and the buffer macros
# as blocks and the clock gates left out. The issue registers run well ahead
# of the rest, so even the nearest can sit several picoseconds from the mean.
# Timed flat, the top's registers arrive within 3.4 ps of sign-off's figures
# (those behind the buffer macros' clock taps differ most), so the reference
# may lie 4 ps further from the flat mean than the nearest register does.
set reference_limit 4.0
set clock_report [open $report_dir/$flat_side.$corner.clock.rpt w]
set top_registers [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[in_tile $pin_name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_memory] || [get_property $master is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set time [expr {[arrival $pin] - [dict get $rise_edge $name]}]
    dict set times $pin_name $time
    puts $clock_report [format "%-5s %7.1f %s" $name $time $pin_name]
  }
  dict set top_registers $name $times
}

dict for {key count} $references {
  regexp {^([^,]+),(.*)$} $key -> name pin_name
  set label "reference $name $pin_name"
  if {![dict exists $top_registers $name]} {
    fail "$label: no clock $name"
    continue
  }
  set times [dict get $top_registers $name]
  if {![dict size $times]} {
    fail "$label: the top has no register on $name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    fail "$label: no such pin"
    continue
  }
  set nearest [tcl::mathfunc::min {*}[lmap time [dict values $times] { expr {abs($time - $mean)} }]]
  set limit [expr {$nearest + $reference_limit}]
  set time [expr {[arrival $pin] - [dict get $rise_edge $name]}]
  set offset [expr {$time - $mean}]
  puts [format "clock reference %s %s, %d port delays: arrival %.1f ps, mean of the top's %d registers %.1f ps, off by %+.1f ps, nearest register %.1f ps, limit %.1f ps" \
    $name $pin_name $count $time [dict size $times] $mean $offset $nearest $limit]
  if {[in_tile $pin_name]} {
    fail "$label: a register inside [lindex [split $pin_name /] 0], not one of the top's"
  } elseif {![dict exists $times $pin_name]} {
    fail "$label: not a clock pin of a register of the top on $name"
  } elseif {abs($offset) > $limit} {
    fail [format "%s: %+.1f ps off the mean of the top's registers, limit %.1f ps" $label $offset $limit]
  }
}

puts $clock_report ""

# timing checks by corner
if {$corner eq "ss"} {
  set checks {setup hold}
} else {
  set checks {hold}
}
set side [dict create setup max hold min]

proc paths {check args} {
  find_timing_paths {*}$args -path_delay [dict get $::side $check] \
    -group_path_count 1000000 -endpoint_path_count 1
}

# The tile pins where a path leaves a tile and where it enters one, read from
# its report as the worst path's pins are. Flat, a tile pin is the tile's port
# whose net inside the tile reaches the path's first or last pin there. By
# views it is a pin of the path itself.
proc tile_of {name} {
  if {[regexp {^(u_tile_[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return ""
}

proc tile_pin {pin direction} {
  set name [get_full_name $pin]
  if {[regexp {^u_tile_[0-9]+/[^/]+$} $name]} {
    return $name
  }
  set instance [tile_of $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  set port [get_pins -quiet $instance/[string range $net [string length $instance/] end]]
  if {[llength $port] == 1 && [get_property $port direction] eq $direction} {
    return [get_full_name $port]
  }
  return -
}

proc crossings {check args} {
  with_output_to_variable text {
    report_checks {*}$args -path_delay [dict get $::side $check] -format full -fields {input_pin} \
      -digits 1 -no_line_splits
  }
  set exit -
  set entry -
  set previous ""
  set previous_tile ""
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {\s[v^] (\S+) \((?!net\))} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      return [list - -]
    }
    set tile [tile_of $name]
    if {$previous ne "" && $tile ne $previous_tile} {
      if {$previous_tile ne "" && $exit eq "-"} {
        set exit [tile_pin $previous output]
      }
      if {$tile ne ""} {
        set entry [tile_pin $pin input]
      }
    }
    set previous $pin
    set previous_tile $tile
  }
  list $exit $entry
}

# The timer drops the paths of one search at the next, so each search is
# summed up at once: endpoints, those below the goal, and the worst path.
proc summarize {check ends} {
  set limit [dict get $::goal $check]
  set below 0
  set worst [lindex $ends 0]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $limit} {
      incr below
    }
    if {$slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  dict create count [llength $ends] below $below slack [get_property $worst slack] \
    start [get_full_name [get_property $worst startpoint]] \
    end [get_full_name [get_property $worst endpoint]]
}

proc merge {summary other} {
  if {![dict size $summary]} {
    return $other
  }
  set merged [expr {[dict get $other slack] < [dict get $summary slack] ? $other : $summary}]
  dict set merged count [expr {[dict get $summary count] + [dict get $other count]}]
  dict set merged below [expr {[dict get $summary below] + [dict get $other below]}]
  return $merged
}

# The full report of a worst path, found again by the same filter. Its pins
# are read from the report, because the timer's path points can't always be
# read back from Tcl.
proc report_path {title check slack args} {
  with_output_to_variable text {
    report_checks {*}$args -path_delay [dict get $::side $check] \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
  }
  puts $::report_file "$title\n$text"
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack } $text -> reported]} {
    fail "$title: the worst path is missing from its report"
    return
  }
  if {abs($reported - $slack) > 0.1} {
    fail [format "%s: the report gives %.1f ps for the worst path, the search %.1f ps" $title $reported $slack]
  }
  foreach line [split $text "\n"] {
    if {[regexp {\s[v^] (\S+) \((?!net\))} $line -> pin] && [dict exists $::unannotated $pin]} {
      fail "$title: the worst path crosses $pin, which has no parasitics"
    }
  }
}

# a path's start as its register, tile pin or port, and its end as a pin or
# port
proc start_of {name} {
  if {[regexp {^u_tile_[0-9]+/[^/]+$} $name]} {
    return [get_pins $name]
  }
  if {[string first / $name] >= 0} {
    return [get_cells -of_objects [get_pins $name]]
  }
  return [get_ports $name]
}

proc end_of {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# one class at one check
proc judge {class check summary {optional 0}} {
  set limit [dict get $::goal $check]
  if {![dict size $summary]} {
    if {$optional} {
      puts "worst $check $class: no path"
    } else {
      fail "class $class $check: no timed endpoint"
    }
    return
  }
  # flat timing is the judge; the views only stand beside it
  dict with summary {
    set verdict [expr {$::flat_side eq "views" ? "not judged" : $below ? "fail" : "pass"}]
    set note ""
    if {$limit < [dict get $::margin $check] && $slack < [dict get $::margin $check]} {
      set note [format ", below %+.0f ps" [dict get $::margin $check]]
    }
    puts [format "worst %s %s: %+.1f ps, endpoints %d, %d below the %.0f ps goal, %s%s, from %s to %s" \
      $check $class $slack $count $below $limit $verdict $note $start $end]
    if {$below && $::flat_side eq "flat"} {
      fail [format "class %s %s: worst %+.1f ps, %d of %d endpoints below the %.0f ps goal" \
        $class $check $slack $below $count $limit]
    }
    report_path "class $class $check" $check $slack -from [start_of $start] -to [end_of $end]
  }
}

set report_file [open $report_dir/$flat_side.$corner.paths.rpt w]

# register clock pins by level and clock; the buffer macros count as the top's
set tile_clock clk
set tile_starts {}
set top_starts [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set top_starts $name {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![in_tile [get_full_name $pin]]} {
      dict lappend top_starts $name $pin
    } elseif {$name eq $tile_clock} {
      lappend tile_starts $pin
    } else {
      fail "[get_full_name $pin] is clocked by $name, and the tiles run on $tile_clock alone"
    }
  }
}
set tile_inputs [get_pins -filter "direction == input" u_tile_*/*]
set tile_outputs [get_pins -filter "direction == output" u_tile_*/*]

# By views a path out of a tile starts at the view's clock pin, and a path
# into one ends at the setup or hold check of the view's input pin.
if {$flat_side eq "views"} {
  set tile_starts [lmap pin $tile_inputs {
    if {![sta::is_clock $pin]} continue
    set pin
  }]
  set into_tile_pins [list -to $tile_inputs]
} else {
  set into_tile_pins [list -through $tile_inputs]
}
set other_clocks [lmap clock [all_clocks] {
  if {[get_name $clock] eq $tile_clock} continue
  get_name $clock
}]

# classes of a path into a tile, and of a path out of one
proc into_tile {class end} {
  expr {[in_tile [get_full_name [get_property $end endpoint]]] ? $class : "through_tile"}
}

proc out_of_tile {end} {
  set name [get_full_name [get_property $end endpoint]]
  if {[get_name [get_property $end endpoint_clock]] ne $::tile_clock} {
    return crossing
  } elseif {[in_tile $name]} {
    return tile_to_tile
  } elseif {[dict exists $::output_ports $name]} {
    return tile_to_output
  }
  return tile_to_top
}

# sort one search's paths by class and sum each class up
proc sort_paths {check ends classify} {
  set found [dict create]
  foreach end $ends {
    dict lappend found [{*}$classify $end] $end
  }
  dict for {class members} $found {
    set summary [dict get $::summaries $class]
    dict set ::summaries $class [merge $summary [summarize $check $members]]
  }
}

# Paths between clk and hclk are bounded by their own maximum delay, and have
# no hold check, so any that cross a level boundary form a class of their own.
# The worst path of each class goes to a table with its tile pins, which the
# run by views reads to time the same path.
set optional {crossing through_tile}
set class_file [open $report_dir/$flat_side.$corner.classes.tsv w]
puts $class_file "# top $top_netlist constraints $sdc"
foreach check $checks {
  set summaries [dict create top_to_tile {} input_to_tile {} tile_to_top {} tile_to_output {} \
    tile_to_tile {} crossing {} through_tile {}]

  set crossing_starts {}
  foreach clock $other_clocks {
    lappend crossing_starts {*}[dict get $top_starts $clock] {*}[ports_on input $clock]
  }
  foreach {class starts} [list top_to_tile [dict get $top_starts $tile_clock] \
                               input_to_tile [ports_on input $tile_clock] crossing $crossing_starts] {
    if {[llength $starts]} {
      sort_paths $check [paths $check -from $starts {*}$into_tile_pins] [list into_tile $class]
    }
  }
  sort_paths $check [paths $check -from $tile_starts -through $tile_outputs] out_of_tile

  dict for {class summary} $summaries {
    judge $class $check $summary [expr {$class in $optional}]
    if {[dict size $summary]} {
      set start [dict get $summary start]
      set end [dict get $summary end]
      lassign [crossings $check -from [start_of $start] -to [end_of $end]] exit entry
      puts $class_file [join [list $class $check [format %.1f [dict get $summary slack]] [dict get $summary count] \
        $start $end $exit $entry] \t]
    }
  }
}
close $class_file

# By views, the flat run's worst path of each class is timed again from the
# same start through the same tile pins. The fold loop, hold inside the tiles
# and the tiles' clock arrival are timed flat alone, so the run ends here.
if {$flat_side eq "views"} {
  set stream [open $flat_paths]
  gets $stream header
  if {$header ne "# top $top_netlist constraints $sdc"} {
    fail "flat paths $flat_paths were timed on other inputs: $header"
  }
  foreach input [list $top_netlist $sdc] {
    if {[file mtime $flat_paths] < [file mtime $input]} {
      fail "flat paths $flat_paths are older than $input"
    }
  }
  set flat_worst [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      fail "flat paths: line not understood: $line"
      continue
    }
    dict set flat_worst [lindex $fields 0],[lindex $fields 1] $fields
  }
  close $stream

  set same_file [open $report_dir/views.$corner.same.tsv w]
  foreach check $checks {
    foreach class {top_to_tile input_to_tile tile_to_top tile_to_output tile_to_tile} {
      set title "class $class $check on the flat path"
      if {![dict exists $flat_worst $class,$check]} {
        fail "$title: the flat run gives no path"
        continue
      }
      lassign [dict get $flat_worst $class,$check] - - flat_slack - start end exit entry
      set leaves [string match tile_* $class]
      set enters [string match *_tile $class]
      if {($leaves && $exit eq "-") || ($enters && $entry eq "-")} {
        fail "$title: no tile pin found on the flat path from $start to $end"
        continue
      }
      if {$leaves} {
        set clock_pins [lmap pin [get_pins -filter "direction == input" [tile_of $exit]/*] {
          if {![sta::is_clock $pin]} continue
          set pin
        }]
        set query [list -from $clock_pins -through [get_pins $exit]]
      } else {
        set query [list -from [start_of $start]]
      }
      if {$enters} {
        lappend query -to [get_pins $entry]
      } else {
        lappend query -to [end_of $end]
      }
      set ends [paths $check {*}$query]
      if {![llength $ends]} {
        fail "$title: no path by views from $start through $exit $entry"
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      foreach path_end $ends {
        set slack [expr {min($slack, [get_property $path_end slack])}]
      }
      set pins [lsearch -all -inline -not -exact [list $exit $entry] -]
      puts [format "worst %s %s on the flat path: %+.1f ps by views, %+.1f ps flat, from %s through %s" \
        $check $class $slack $flat_slack $start [join $pins " and "]]
      puts $same_file [join [list $class $check $flat_slack [format %.1f $slack] $start $end $exit $entry] \t]
      report_path $title $check $slack {*}$query
    }
  }
  close $same_file
  close $report_file
  close $clock_report
  finish
}

# fold loop, every sending and receiving lane
proc check_pair {check label from args} {
  set through {}
  foreach pins $args {
    lappend through -through $pins
  }
  set ends [paths $check -from $from {*}$through]
  if {![llength $ends]} {
    fail "pair $label: no $check path found"
    return
  }
  set limit [dict get $::goal $check]
  set summary [summarize $check $ends]
  dict with summary {
    set verdict [expr {$slack >= $limit ? "pass" : "fail"}]
    puts [format "pair %s %s slack %8.1f ps endpoints %3d from %s to %s %s" \
      $label $check $slack $count $start $end $verdict]
    if {$slack < $limit} {
      fail "pair $label: $check slack [format %.1f $slack] ps, goal [format %.0f $limit] ps"
    }
    report_path "pair $label $check" $check $slack -from $from {*}$through
  }
}

foreach check $checks {
  # pass 1: read data of buffer slice A(i+4) into lane i
  foreach receiver {0 1 2 3} {
    set sender [expr {$receiver + 4}]
    set macro [get_cells -quiet u_buf_a_$sender.u_macro]
    if {![llength $macro]} {
      fail "pair $sender->$receiver: no macro u_buf_a_$sender.u_macro"
      continue
    }
    check_pair $check $sender->$receiver $macro [get_pins u_tile_$receiver/fold_in_*]
  }

  # later passes: S3 of the sending lane through the fold bus
  foreach {sender receiver} {2 0 3 1 1 0} {
    check_pair $check $sender->$receiver [get_cells u_tile_$sender/*] \
      [get_pins u_tile_$sender/fold_out_*] [get_pins u_tile_$receiver/fold_in_*]
  }
}

# hold inside each tile, where the fast corner and the top's tree meet
if {$corner eq "ff"} {
  foreach lane $lanes {
    set starts [lmap pin $tile_starts {
      if {![string match u_tile_$lane/* [get_full_name $pin]]} continue
      set pin
    }]
    set ends [paths hold -from $starts -to [get_cells u_tile_$lane/*]]
    judge inside_tile_$lane hold [expr {[llength $ends] ? [summarize hold $ends] : {}}]
  }
}
close $report_file

# clock arrival at the tiles' registers
set register_clock [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  regexp {^(.*)/[^/]+$} $name -> instance
  dict set register_clock $instance $pin
}

set means {}
foreach lane $lanes {
  set times {}
  dict for {instance pin} $register_clock {
    if {[string match "u_tile_$lane/*" $instance]} {
      set time [arrival $pin]
      lappend times $time
      puts $clock_report [format "%7.1f %s" $time [get_full_name $pin]]
    }
  }
  if {![llength $times]} {
    fail "u_tile_$lane: no registers on clk"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend means $mean
  puts [format "clock u_tile_%d registers %5d arrival min %6.1f mean %6.1f max %6.1f ps" \
    $lane [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $clock_report

# launch registers of lanes 1 to 3 and receiving registers of lanes 0 to 3
set loop_pins {}
foreach lane {1 2 3} {
  foreach pin [get_fanin -to [get_pins u_tile_$lane/fold_out_*] -startpoints_only] {
    if {[string match "u_tile_$lane/*" [get_full_name $pin]] && [get_property $pin is_register_clock]} {
      dict set loop_pins [get_full_name $pin] $pin
    }
  }
}
foreach lane {0 1 2 3} {
  foreach pin [get_fanout -from [get_pins u_tile_$lane/fold_in_*] -endpoints_only] {
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance
    if {[dict exists $register_clock $instance]} {
      set clock_pin [dict get $register_clock $instance]
      dict set loop_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
set loop_times [lmap pin [dict values $loop_pins] { arrival $pin }]

if {$clocks eq "ideal"} {
  fail "skew not measured: clocks are ideal"
} elseif {[llength $means] != [llength $lanes] || ![llength $loop_times]} {
  fail "skew not measured: registers missing"
} else {
  set tile_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set loop_skew [expr {[tcl::mathfunc::max {*}$loop_times] - [tcl::mathfunc::min {*}$loop_times]}]
  foreach {label skew count} [list "tile means" $tile_skew [llength $means] \
                                   "fold-loop registers" $loop_skew [llength $loop_times]] {
    set verdict [expr {$skew <= $skew_limit ? "pass" : "fail"}]
    puts [format "skew %s %6.1f ps over %d, limit %.0f ps %s" $label $skew $count $skew_limit $verdict]
    if {$skew > $skew_limit} {
      fail "skew $label [format %.1f $skew] ps"
    }
  }
}

finish
