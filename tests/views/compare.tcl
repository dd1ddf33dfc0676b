set started [clock seconds]

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL input $name is not given"
    exit 1
  }
  return $::env($name)
}

proc input_files {name} {
  set paths [input $name]
  foreach path $paths {
    if {![file isfile $path]} {
      puts "FAIL input $name: no file $path"
      exit 1
    }
  }
  return $paths
}

set side [input COMPARE_SIDE]
if {$side ni {views flat block}} {
  puts "FAIL COMPARE_SIDE is $side, not views, flat or block"
  exit 1
}
set corner [input COMPARE_CORNER]
if {$corner ni {ss ff}} {
  puts "FAIL COMPARE_CORNER is $corner, not ss or ff"
  exit 1
}
set libs [input_files COMPARE_LIBS]
set sdc [input_files COMPARE_SDC]
set out_path [input COMPARE_OUT]
file delete -force $out_path
file mkdir [file dirname $out_path]
set out [open $out_path.part w]

proc emit {args} {
  puts $::out [join $args \t]
}

set failures 0
proc fail {text} {
  if {[incr ::failures] <= 50} {
    puts "FAIL $text"
  }
  emit fail $text
}

emit session $side $corner
foreach lib $libs {
  read_liberty $lib
}

# design
if {$side eq "views"} {
  set tile_view [input_files COMPARE_TILE_VIEW]
  set top_netlist [input_files COMPARE_TOP_NETLIST]
  set top_spef [input_files COMPARE_TOP_SPEF]
  read_liberty $tile_view
  read_verilog $top_netlist
  link_design vfa_top
  emit input tile_view $tile_view
} elseif {$side eq "flat"} {
  set tile_netlist [input_files COMPARE_TILE_NETLIST]
  set tile_spef [input_files COMPARE_TILE_SPEF]
  set top_netlist [input_files COMPARE_TOP_NETLIST]
  set top_spef [input_files COMPARE_TOP_SPEF]
  read_verilog $tile_netlist
  read_verilog $top_netlist
  # without -hier the tiles' ports are flattened away
  link_design -hier vfa_top
  emit input tile_netlist $tile_netlist
} else {
  set top_view [input_files COMPARE_TOP_VIEW]
  set top_netlist [input_files COMPARE_TOP_NETLIST]
  set references_path [input_files COMPARE_REFERENCES]
  read_liberty $top_view
  emit input top_view $top_view
}

# one-cell wrapper around the top's view, with the top's own ports
if {$side eq "block"} {
  set file [open $top_netlist]
  set text [read $file]
  close $file
  set start [string first "module vfa_top " $text]
  set body [string range $text $start [string first endmodule $text $start]]
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $body]
  if {$start < 0 || ![llength $declarations]} {
    fail "no ports of vfa_top in $top_netlist"
  }
  set wrapper_path [file rootname $out_path].wrapper.v
  set wrapper [open $wrapper_path w]
  puts $wrapper "module vfa_top_wrapper ([join [lmap {all direction range name} $declarations { set name }] {, }]);"
  foreach {all direction range name} $declarations {
    puts $wrapper "  [join [concat $direction $range $name]];"
  }
  puts $wrapper "  vfa_top u_top ([join [lmap {all direction range name} $declarations { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  emit ports [expr {[llength $declarations] / 4}]
  read_verilog $wrapper_path
  link_design vfa_top_wrapper
}

set tiles {}
foreach cell [get_cells -quiet u_tile_*] {
  if {[get_property $cell ref_name] eq "vfa_tile"} {
    lappend tiles $cell
  }
}
if {$side ne "block" && ![llength $tiles]} {
  fail "no instance of vfa_tile"
}

# Sign-off's arrival at each reference register, from the views session:
# the top's netlist with the tile's views, as the top's sign-off times it.
if {$side eq "block"} {
  set arrivals [dict create]
  set file [open $references_path]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - pin late early
      dict set arrivals $pin [list $late $early]
    }
  }
  close $file
}

# Constraints as sign-off read them, written in ns. The block's port delays
# count from the view's clock pin instead of a register inside it: an input
# delay grows by its reference register's arrival (late for -max, early for
# -min), and an output delay shrinks by it (early for -max, late for -min).
# That arrival includes the driving cell at the clock port, which the view's
# arcs leave out, so the wrapper keeps the driving cell and propagates its
# clocks from the ports. Two differences remain. Sign-off credits an output
# path with the clock path it shares with the reference register, which a
# view cannot, so outputs read pessimistic by views. A bound that ignores
# clock latency (the clk and hclk crossings) meets a setup arc with the
# view's own clock latency folded in, so such a path reads kinder by views.
# Lines naming the top's own cells or pins (the buffer macros' derate) are
# left out and counted.
set file [open $sdc]
set sdc_text [string map [list "\\\n" " "] [read $file]]
close $file
set references [dict create]
foreach line [split $sdc_text \n] {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> kind pin]} {
    dict set references $pin 1
  }
}

if {$side eq "block"} {
  set block_sdc [file rootname $out_path].sdc
  set file [open $block_sdc w]
  set dropped 0
  foreach line [split $sdc_text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> kind value before pin after]} {
      if {![dict exists $arrivals $pin]} {
        fail "no sign-off arrival for reference register $pin"
        continue
      }
      if {[string match "*-clock_fall*" $line]} {
        fail "a port delay on the falling clock edge is not handled: $line"
        continue
      }
      lassign [dict get $arrivals $pin] late early
      if {$kind eq "input"} {
        set shift [expr {[string match "*-max*" $line] ? $late : $early}]
      } else {
        set shift [expr {[string match "*-max*" $line] ? -$early : -$late}]
      }
      puts $file [format "set_%s_delay %.6f %s%s" $kind [expr {$value + $shift / 1000.0}] $before $after]
    } elseif {[regexp {get_(pins|cells|lib_cells|nets)} $line]} {
      incr dropped
    } else {
      puts $file $line
    }
  }
  close $file
  emit dropped_sdc_lines $dropped
  set sdc $block_sdc
}

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {$period < 100 || $period > 100000} {
    fail "clock [get_name $clock] has a period of $period ps: the constraints are not in ns"
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# parasitics
if {$side eq "views"} {
  read_spef $top_spef
} elseif {$side eq "flat"} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
if {$side eq "views"} {
  foreach pin [dict keys $references] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      fail "reference register $pin is not in the top's netlist"
      continue
    }
    emit reference $pin [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]
  }
}

if {$corner eq "ss"} {
  set delay max
} else {
  set delay min
}

# A pin or port is a clock if its net carries one, unused if nothing else is
# on its net, and constant if every leaf pin on its net holds a constant (the
# scan enable under case analysis, tied inputs).
proc kind_of {object} {
  set name [get_full_name $object]
  set leaves {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
    if {![get_property $pin is_hierarchical]} {
      lappend leaves $pin
    }
  }
  set others [lmap pin $leaves { expr {[get_full_name $pin] eq $name ? [continue] : $pin} }]
  if {![llength $others]} {
    return unused
  }
  set constant 1
  foreach pin $leaves {
    if {[sta::is_clock $pin]} {
      return clock
    }
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      set constant 0
    }
  }
  return [expr {$constant ? "constant" : "data"}]
}

# Every driver with a load that switches must have parasitics. Tie cells and
# open outputs may go without.
if {$side ne "block"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      fail "unannotated driver $name is neither a pin nor a port"
    } elseif {[kind_of $object] in {data clock}} {
      fail "driver $name has loads but no parasitics"
    } else {
      incr bare
    }
  }
  emit unannotated_drivers $bare
}

proc group_name {object} {
  regsub {\[[0-9]+\]$} [get_full_name $object] {} name
  regsub {^.*/} $name {} name
  return $name
}

proc judge {level name direction objects query} {
  set idle 0
  foreach object $objects {
    if {[kind_of $object] in {constant unused}} {
      incr idle
    }
  }
  set ends [find_timing_paths {*}$query -path_delay $::delay -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]

  # A path from one clock to the other is held by the crossing bound, which
  # ignores clock latency and which no view can carry, so it is counted and
  # left to the flat check and sign-off.
  set crossings 0
  set kept {}
  foreach end $ends {
    if {[get_name [get_property $end startpoint_clock]] ne [get_name [get_property $end endpoint_clock]]} {
      incr crossings
    } else {
      lappend kept $end
    }
  }
  set ends $kept
  if {$crossings} {
    emit crossing $level $name $crossings
  }
  if {![llength $ends]} {
    emit group $level $name $direction [llength $objects] $idle 0 - - -
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  emit group $level $name $direction [llength $objects] $idle [llength $ends] \
    [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
  with_output_to_variable text {
    report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
      -path_delay $::delay -format full_clock_expanded -digits 1
  }
  puts $::report "$level $name $direction\n$text"
}

set report [open [file rootname $out_path].paths.rpt w]

# tile pin groups, over every tile
if {$side ne "block"} {
  set groups [dict create]
  foreach tile $tiles {
    foreach pin [get_pins -quiet [get_full_name $tile]/*] {
      if {[kind_of $pin] ne "clock"} {
        dict lappend groups [group_name $pin] $pin
      }
    }
  }
  foreach name [lsort [dict keys $groups]] {
    set pins [dict get $groups $name]
    set directions [lsort -unique [lmap pin $pins { get_property $pin direction }]]
    if {$directions ni {input output}} {
      fail "tile pin group $name has directions $directions"
      continue
    }
    if {$directions eq "output"} {
      judge tile $name out $pins [list -through $pins]
    } elseif {$side eq "views"} {
      judge tile $name in $pins [list -to $pins]
    } else {
      judge tile $name in $pins [list -through $pins]
    }
  }
}

# top port groups
set groups [dict create]
foreach port [get_ports *] {
  if {[kind_of $port] ne "clock"} {
    dict lappend groups [group_name $port] $port
  }
}
foreach name [lsort [dict keys $groups]] {
  set ports [dict get $groups $name]
  set directions [lsort -unique [lmap port $ports { get_property $port direction }]]
  if {$directions ni {input output}} {
    fail "top port group $name has directions $directions"
    continue
  }
  if {$directions eq "input"} {
    judge top $name in $ports [list -from $ports]
  } else {
    judge top $name out $ports [list -to $ports]
  }
}
close $report

set seconds [expr {[clock seconds] - $started}]
emit end $seconds
close $out
file rename -force $out_path.part $out_path
puts "compare $side $corner: $failures failures, run time $seconds s"
exit [expr {$failures ? 1 : 0}]
