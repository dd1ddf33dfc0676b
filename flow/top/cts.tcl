source flow/top/settings.tcl
source flow/top/load.tcl
source flow/top/clock_figures.tcl
set results $::env(TOP_DIR)
set block [ord::get_db_block]

# The operand buffer macros come off the clock before the tree is built, so
# that the tree builder does not give them a macro tree of their own. They
# get a branch of their own below.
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
# the north strip. The tree is balanced without looking at the data paths,
# since the builder would otherwise spend skew on the tiles' outputs.
clock_tree_synthesis -max_skew $top_clock_max_skew -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The macros hang on a branch of their own, taken off the clock port ahead
# of the register tree. A root buffer east of the predicate slice, at the
# port's height, feeds one branch for every two lanes, repeated along the
# pair channels, and every macro gets a tap buffer beside its clock pins,
# which load 25 fF each.
proc clock_buffer {block master name driver_net x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# repeaters on a straight run, so that no clock wire of the branch is longer
# than top_buffer_repeat
proc clock_run {block master name net x0 y0 x1 y1 spacing} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set steps [expr {int(ceil($length / $spacing))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer $block $master ${name}_repeat_$step $net $x $y]
  }
  return $net
}

set branches [dict create]
foreach inst $buffer_macros {
  if {[regexp {buf_p} [$inst getName]]} {
    set predicate $inst
  } elseif {[regexp {buf_[ab]_(\d+)} [$inst getName] -> lane]} {
    dict lappend branches [expr {$lane / $top_buffer_branch_lanes}] $inst
  }
}

set halo [ord::microns_to_dbu $top_block_halo]
set spacing [ord::microns_to_dbu $top_buffer_repeat]
set port_box [[$block findBTerm $top_core_clock] getBBox]
lassign [[$predicate findITerm [lindex $top_buffer_clock_pins 0]] getAvgXY] found root_x root_y
set root_x [expr {$root_x + $halo}]
set root_y [$port_box yMin]
set root_net [clock_buffer $block $top_buffer_root_cell macro_clock_root [$block findNet $top_core_clock] $root_x $root_y]

proc tap_macro {block master inst pins net} {
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set x [expr {$x + [ord::microns_to_dbu $::top_block_halo]}]
  set tap_net [clock_buffer $block $master [$inst getName]_clock_tap $net $x $y]
  foreach pin $pins {
    [$inst findITerm $pin] connect $tap_net
  }
}
tap_macro $block $top_buffer_tap_cell $predicate $top_buffer_clock_pins $root_net

dict for {branch macros} $branches {
  set xs {}
  set ys {}
  foreach inst $macros {
    lassign [[$inst findITerm [lindex $top_buffer_clock_pins 0]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set net [clock_run $block $top_buffer_branch_cell macro_clock_branch_$branch $root_net $root_x $root_y $x $y $spacing]
  set net [clock_buffer $block $top_buffer_branch_cell macro_clock_branch_$branch $net $x $y]
  foreach inst $macros {
    tap_macro $block $top_buffer_tap_cell $inst $top_buffer_clock_pins $net
  }
}
set tapped [lmap inst $buffer_macros {$inst getName}]
estimate_parasitics -placement

# The operand slice registers of the issue stage capture the iss_src inputs,
# whose hold budget is 0 ps at the mean arrival. Clocked at the mean, each
# input needed about 50 ps of buffers at the fast corner, most of it the
# early and late derates over the tree. They are to be clocked
# top_issue_advance ahead of the other registers at the fast corner, from the
# tap of the macro that their slice writes (below). The predicate and field
# registers stay on the tree: they also write the operation-field queue,
# whose setup the hold delay of an early register would take.
set issue_gates {}
foreach inst [$block getInsts] {
  if {[string match $top_issue_gates [$inst getName]]} {
    lappend issue_gates $inst
  }
}
set issue_pins [concat {*}[lmap gate $issue_gates {gated_register_pins $gate}]]

# The register tree then waits at its root, one buffer at a time, until the
# macros lead the registers that write them by top_buffer_lead_aim at the
# fast corner. Port budgets count from the mean arrival, so they do not move.
set root_loads {}
foreach iterm [[$block findNet $top_core_clock] getITerms] {
  if {[$iterm getInst] ne [$block findInst macro_clock_root]} {
    lappend root_loads [$iterm getName]
  }
}
set delays 0
while {[least_lead $tapped] < $top_buffer_lead_aim} {
  if {$delays == $top_clock_delay_max} {
    error "the macro clocks still lead by less than $top_buffer_lead_aim ps after $delays delay buffers"
  }
  insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins $root_loads] \
    -location [list [ord::dbu_to_microns [expr {$root_x + 2 * $halo}]] [ord::dbu_to_microns $root_y]] \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  incr delays
  estimate_parasitics -placement
}
puts "register tree delayed by $delays buffers"

# The issue clock gates leave the register tree for the macro taps. Tree
# buffers that fed only them are removed.
set left_nets {}
foreach gate $issue_gates {
  set macro [$block findInst [issue_macro [$gate getName]]]
  set clock [$gate findITerm CLK]
  lappend left_nets [$clock getNet]
  $clock disconnect
  $clock connect [[$macro findITerm [lindex $top_buffer_clock_pins 1]] getNet]
}
set removed [remove_unloaded_clock_buffers $left_nets]
puts "issue clock gates moved to the macro taps, $removed tree buffers left without loads removed"
estimate_parasitics -placement

# The tiles launch the east ports, whose paths are the tightest of the top,
# so the top's registers are clocked top_register_lag after the tiles'
# registers (pin and model tree) at the slow corner, on the mean that the
# port budgets count from, as skew on purpose. The register branches beside
# the tiles' leaf buffers wait one buffer at a time until they reach it.
# Meanwhile each issue clock gate waits until its registers are no more than
# top_issue_advance ahead of the other registers at the fast corner, and its
# macro at least top_buffer_lead_aim ahead of them.
set tile_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_tile_master} {
    lappend tile_leaves [driver_inst [[$inst findITerm $top_tile_clock_pin] getNet]]
  }
}
set branch_loads [dict create]
foreach leaf [lsort -unique $tile_leaves] {
  set net [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $tile_leaves} {
      dict lappend branch_loads [$net getName] [$iterm getName]
    }
  }
}
set internal [tile_internal_latency]
set waits 0
set issue_delays 0
set steps 0
while 1 {
  set late_branches [expr {[mean_register_arrival] < [latest_tile_arrival] + $internal + $top_register_lag}]
  set others [mean_early_arrival_except $issue_pins]
  set early_gates {}
  foreach gate $issue_gates {
    set name [$gate getName]
    set pins [gated_register_pins $gate]
    set macro_arrival [early_arrival [issue_macro $name]/[lindex $top_buffer_clock_pins 1]]
    set lead [expr {[tcl::mathfunc::min {*}[lmap pin $pins {early_arrival $pin}]] - $macro_arrival}]
    if {[mean_early_arrival $pins] + $top_issue_step < $others - $top_issue_advance || $lead < $top_buffer_lead_aim} {
      lappend early_gates $name
    }
  }
  if {!$late_branches && ![llength $early_gates]} {
    break
  }
  if {$steps == $top_clock_delay_max} {
    error "the clock schedule is not reached after $steps steps: late branches $late_branches, early issue gates $early_gates"
  }
  if {$late_branches} {
    dict for {net loads} $branch_loads {
      insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins $loads] \
        -buffer_name register_branch_delay -net_name register_branch_delay
    }
    incr waits
  }
  foreach name $early_gates {
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name issue_clock_delay -net_name issue_clock_delay
    incr issue_delays
  }
  incr steps
  estimate_parasitics -placement
}
puts [format "register branches delayed by %d buffers: registers %.1f ps, tiles %.1f ps with %.1f ps inside, slow corner" \
  $waits [mean_register_arrival] [expr {[latest_tile_arrival] + $internal}] $internal]
puts [format "issue clock gates delayed by %d buffers: issue registers %.1f ps, other registers %.1f ps, fast corner" \
  $issue_delays [mean_early_arrival $issue_pins] [mean_early_arrival_except $issue_pins]]

# The predicate macro hangs on the root of the macro branch, so it came
# about 190 ps ahead of the registers that write it and of the sequencer
# registers that take its read data, whose hold then needed delay cells.
# It waits, one delay buffer at a time, until it leads the registers that
# write it by top_buffer_lead_aim at the fast corner, and no more.
set predicate_name [$predicate getName]
set predicate_tap [$block findInst ${predicate_name}_clock_tap]
set predicate_delays 0
while {[least_lead [list $predicate_name]] > $top_buffer_lead_aim} {
  if {$predicate_delays == $top_clock_delay_max} {
    error "the predicate macro still leads by more than $top_buffer_lead_aim ps after $predicate_delays delay buffers"
  }
  lassign [$predicate_tap getLocation] x y
  insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins ${predicate_name}_clock_tap/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name predicate_clock_delay -net_name predicate_clock_delay
  estimate_parasitics -placement
  if {[least_lead [list $predicate_name]] < $top_buffer_lead_aim} {
    # one buffer too many: the tap takes the net ahead of it again
    set tap_input [$predicate_tap findITerm A]
    set buffer [driver_inst [$tap_input getNet]]
    set ahead [[$buffer findITerm A] getNet]
    set behind [$tap_input getNet]
    $tap_input disconnect
    $tap_input connect $ahead
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $behind
    estimate_parasitics -placement
    break
  }
  incr predicate_delays
}
puts [format "predicate macro delayed by %d buffers: %.1f ps ahead of the registers that write it, fast corner" \
  $predicate_delays [least_lead [list $predicate_name]]]

# The chains were stitched by place before the tree. Now that each flop's
# leaf of the tree is known, they are stitched again with the flops of a
# leaf together, and the buffers that fed only scan inputs are removed.
set top_scan_by_leaf 1
source flow/top/scan_stitch.tcl
set removed [remove_unloaded_clock_buffers $::scan_old_nets]
puts "scan chains stitched again by clock leaf, $removed buffers that fed only scan inputs removed"
estimate_parasitics -placement

detailed_placement
global_connect

# port delays follow the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired with the kit's delay cells, each worth two or three of
# the smallest buffers. They stay out of every other repair.
repair_design
repair_timing -setup -setup_margin $top_setup_margin
unset_dont_use $top_hold_cells
repair_timing -hold -hold_margin $top_hold_margin
set_dont_use $top_hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

if {[clock_figures $results/reports/3_cts.clock] < $top_buffer_lead_min} {
  error "a macro clock leads the registers that write it by less than $top_buffer_lead_min ps"
}

set stage 3_cts
set report_dir $results/reports
source flow/top/report.tcl

write_db $results/3_cts.odb
write_def $results/3_cts.def
