set started [clock seconds]
set failures {}
set corner "(no corner)"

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
    puts "FLAT FAIL $::corner: $count failures$listed, run time $seconds s"
    exit 1
  }
  puts "FLAT PASS $::corner: run time $seconds s"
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

set corner [input FLAT_CORNER]
if {$corner ni {ss ff}} {
  fail "FLAT_CORNER is $corner, not ss or ff"
  finish
}
set clocks [input FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
  finish
}
set libs [input_files FLAT_LIBS]
set tile_netlist [input_files FLAT_TILE_NETLIST]
set top_netlist [input_files FLAT_TOP_NETLIST]
set sdc [input_files FLAT_SDC]
set tile_spef [input_files FLAT_TILE_SPEF]
set top_spef [input_files FLAT_TOP_SPEF]
set report_dir [input FLAT_REPORT_DIR]
set skew_limit 100.0

puts "flat timing at $corner, clocks $clocks"
puts "tile netlist $tile_netlist, parasitics $tile_spef"
puts "top netlist $top_netlist, parasitics $top_spef"
puts "constraints $sdc"

# design, both levels as netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[info commands ::ord::get_db] ne ""} {
  # without -hier the router's timer flattens the tiles' ports away
  link_design -hier vfa_top
} else {
  link_design vfa_top
}

set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
  set tile [get_cells -quiet u_tile_$lane]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "vfa_tile"} {
    fail "u_tile_$lane is not an instance of vfa_tile"
    finish
  }
}

# constraints and clocks; the port delays then follow the tree's mean arrival
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics
read_spef $top_spef
foreach lane $lanes {
  read_spef -path u_tile_$lane $tile_spef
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

# fold loop, every sending and receiving lane
if {$corner eq "ss"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}

proc check_pair {label from args} {
  set through {}
  foreach pins $args {
    lappend through -through $pins
  }
  set ends [find_timing_paths -from $from {*}$through -path_delay $::side \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "pair $label: no $::check path found"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set bare {}
  foreach point [get_property $worst points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $::unannotated $name]} {
      lappend bare $name
    }
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set verdict [expr {$slack >= 0 && ![llength $bare] ? "pass" : "fail"}]
  puts [format "pair %s %s slack %8.1f ps endpoints %3d from %s to %s %s" \
    $label $::check $slack [llength $ends] $start $end $verdict]
  if {$slack < 0} {
    fail "pair $label: $::check slack [format %.1f $slack] ps"
  }
  foreach name $bare {
    fail "pair $label: the worst path crosses $name, which has no parasitics"
  }
  with_output_to_variable text {
    report_checks -from $from {*}$through -path_delay $::side \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
  }
  puts $::report_file "pair $label\n$text"
}

set report_file [open $report_dir/flat.$corner.paths.rpt w]

# pass 1: read data of buffer slice A(i+4) into lane i
foreach receiver {0 1 2 3} {
  set sender [expr {$receiver + 4}]
  set macro [get_cells -quiet u_buf_a_$sender.u_macro]
  if {![llength $macro]} {
    fail "pair $sender->$receiver: no macro u_buf_a_$sender.u_macro"
    continue
  }
  check_pair $sender->$receiver $macro [get_pins u_tile_$receiver/fold_in_*]
}

# later passes: S3 of the sending lane through the fold bus
foreach {sender receiver} {2 0 3 1 1 0} {
  check_pair $sender->$receiver [get_cells u_tile_$sender/*] \
    [get_pins u_tile_$sender/fold_out_*] [get_pins u_tile_$receiver/fold_in_*]
}
close $report_file

# Every register-to-register path, for reference only. Port paths are left
# out because the constraints take their reference register from the flat
# design here, which can be a tile's, and not from the top alone.
set registers [all_registers]
set worst {}
foreach end [find_timing_paths -from $registers -to $registers -path_delay $side] {
  if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
}
if {[llength $worst]} {
  puts [format "worst %s between registers %.1f ps from %s to %s, not judged here" $check \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# clock arrival at the tiles' registers, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set register_clock [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  regexp {^(.*)/[^/]+$} $name -> instance
  dict set register_clock $instance $pin
}

set clock_report [open $report_dir/flat.$corner.clock.rpt w]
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
