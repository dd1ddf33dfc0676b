source flow/top/settings.tcl
source flow/common/setup.tcl
set results $::env(TOP_DIR)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $top_route_bottom-$top_route_top -clock $top_clock_bottom-$top_route_top

# one tie cell for each load, beside it, so that no tie net runs across the die
set tie_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set tie_ports [get_full_name [get_lib_cells */[$master getName]]]/[$mterm getName] 1
    }
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $port
}

# the top's own cells
global_placement -timing_driven -density $top_density
source flow/top/scan_stitch.tcl

# port buffers on every input and output, which land in the edge strips,
# electrical and setup repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The nets between the ports and their buffers keep them through every later
# repair, which would otherwise take some out on late paths. The clocks are
# left to the tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
    $net setDoNotTouch 1
  }
}

# The first stage of the hclk synchronizer of rst_n (STATUS.CORE_RESET)
# takes the port's input 530 ps into the clk cycle, and its bound of one clk
# period leaves about 120 ps for the wire from the port at the middle of the
# west edge. Placed by its logic, halfway to the AHB slave in the north
# strip, it needed all of that. It goes beside the port's buffer instead;
# the synchronizer's second stage stays with the slave, on hclk's 2000 ps.
foreach {pattern port} $top_near_port {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "$port has no input buffer"
  }
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$buffer getLocation] x y
      $inst setLocation $x $y
      incr found
    }
  }
  if {$found != 1} {
    error "$pattern matches $found instances"
  }
}

repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/2_place.$net.grid.rpt
}

# timing at the slow corner
estimate_parasitics -placement
set stage 2_place
set report_dir $results/reports
source flow/common/report.tcl

write_db $results/2_place.odb
write_def $results/2_place.def
