source flow/top/settings.tcl
source flow/top/load.tcl
set results $::env(TOP_DIR)
set block [ord::get_db_block]

# The operand buffer macros come off the clock before the tree is built, so
# that the tree builder does not give them a macro tree of their own. They are
# tapped early from the register tree below.
set buffer_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_buffer_master} {
    lappend buffer_macros $inst
  }
}
foreach inst $buffer_macros {
  foreach pin $top_buffer_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $top_core_clock} {
      error "[$inst getName]/$pin is not on $top_core_clock"
    }
    $iterm disconnect
  }
}

# clk down the logic column to the tiles and the top's registers, hclk in
# the north strip
clock_tree_synthesis -max_skew $top_clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival of a pin at the fast corner, early side
proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# clock pin of the register that writes a macro and is clocked first
proc earliest_writer {macro} {
  set reference {}
  set reference_arrival 1e9
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach cell [all_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [early_arrival $clock_pin]
    if {$arrival < $reference_arrival} {
      set reference_arrival $arrival
      set reference [get_full_name $clock_pin]
    }
  }
  if {$reference eq ""} {
    error "$macro has no register writing it"
  }
  return [list $reference $reference_arrival]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each macro is tapped from the tree net that reaches it top_buffer_lead_aim
# ahead of the earliest register that writes it, through a buffer of its own
# beside its clock pins. The net is found by walking up the tree from that
# register's clock pin. Only buffer outputs and the port qualify, so that no
# macro lands behind a clock gate or an inverter.
set tap_master [[ord::get_db] findMaster $top_buffer_tap_cell]
set tapped {}
foreach inst $buffer_macros {
  set name [$inst getName]
  lassign [earliest_writer $name] reference reference_arrival

  set target [expr {$reference_arrival - $top_buffer_lead_aim}]
  set net [[$block findITerm $reference] getNet]
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {!$inverted && [string match BUF* $master] && [early_arrival [$driver getName]] <= $target} {
      break
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [$driver_inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
  }

  lassign [[$inst findITerm [lindex $top_buffer_clock_pins 0]] getAvgXY] found x y
  set tap [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
  set macro_net [odb::dbNet_create $block "${name}_clock"]
  $macro_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $macro_net
  foreach pin $top_buffer_clock_pins {
    [$inst findITerm $pin] connect $macro_net
  }
  $tap setLocation [expr {$x + [ord::microns_to_dbu $top_block_halo]}] $y
  $tap setPlacementStatus PLACED
  lappend tapped $name
}
detailed_placement
global_connect

# port delays follow the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -hold_margin $top_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tile clock pins and macro leads at the fast corner
set clocks [open $results/reports/3_cts.clock w]
set tile_arrivals {}
foreach pin [get_pins u_tile_*/clk] {
  set arrival [early_arrival $pin]
  lappend tile_arrivals $arrival
  puts $clocks [format "tile %-16s %7.1f ps" [get_full_name $pin] $arrival]
}
puts $clocks [format "tile clock pins spread %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]]
set least_lead 1e9
foreach name $tapped {
  lassign [earliest_writer $name] reference reference_arrival
  set arrival [early_arrival $name/[lindex $top_buffer_clock_pins 0]]
  set lead [expr {$reference_arrival - $arrival}]
  set least_lead [expr {min($least_lead, $lead)}]
  puts $clocks [format "macro %-24s %7.1f ps, %5.1f ps ahead of %s" $name $arrival $lead $reference]
}
puts $clocks [format "least macro lead %.1f ps" $least_lead]
close $clocks
if {$least_lead < $top_buffer_lead_min} {
  error "a macro clock leads its registers by only $least_lead ps"
}

set stage 3_cts
set report_dir $results/reports
foreach corner {ss ff} {
  report_clock_skew -corner $corner >> $report_dir/$stage.skew.rpt
  report_clock_latency -corner $corner >> $report_dir/$stage.skew.rpt
}
source flow/common/report.tcl

write_db $results/3_cts.odb
write_def $results/3_cts.def
