source flow/top/settings.tcl
source flow/eco/settings.tcl
set ::clock_tree_built 1
source flow/top/load.tcl
set results $::env(ECO_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(ECO_PATCH)
set report [open $results/reports/edit.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net and its copies behind buffers and delay cells, which carry the same value
proc copies_of {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [loads_of $current] {
      set inst [$load getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $found $out] < 0 && ![$out isSpecial]} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# setup slack at the slow corner through a net's driver
proc net_slack {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return inf
  }
  set slack [get_property [sta_pin $driver] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? "inf" : $slack}]
}

# A start repaired on its extracted wires keeps guides that its new cells
# left; it takes fresh guides first, and its wires stay.
if {[info exists ::env(ECO_FRESH_GUIDES)]} {
  global_route
}
global_route -start_incremental
estimate_parasitics -global_routing
set start_slacks [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
note [format "start, on global routes: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$start_slacks]

# remove fill, put back at the end
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
note "fill cells removed: $fill_removed"

# 1. logic: the copied cones, connected to what the start provides
set scan_en_net [$block findNet scan_en]
if {[$scan_en_net isDoNotTouch]} {
  set scan_en_net [lindex [lmap copy [copies_of $scan_en_net] {expr {[$copy isDoNotTouch] ? [continue] : $copy}}] 0]
}
set new_insts {}
set new_nets [dict create]
set touched [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[info exists ::env(ECO_FLAVOUR)] && ![regexp {^DFF} $master_name]} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$::env(ECO_FLAVOUR) master_name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name is already in the start"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach entry $pins {
    set pin [lindex $entry 0]
    set kind [lindex $entry 1]
    switch $kind {
      new {
        set net_name [lindex $entry 2]
        if {![dict exists $new_nets $net_name]} {
          if {[$block findNet $net_name] ne "NULL"} {
            error "eco: net $net_name is already in the start"
          }
          dict set new_nets $net_name [odb::dbNet_create $block $net_name]
        }
        set net [dict get $new_nets $net_name]
      }
      reg {
        set net [[[inst_of [lindex $entry 2]] findITerm [lindex $entry 3]] getNet]
        dict set touched [$net getName] $net
      }
      port {
        # a port's own net is kept as it is: the copy takes its buffered copy
        set net [[$block findBTerm [lindex $entry 2]] getNet]
        if {[$net isDoNotTouch]} {
          set net [lindex [lmap copy [copies_of $net] {expr {[$copy isDoNotTouch] ? [continue] : $copy}}] 0]
        }
        dict set touched [$net getName] $net
      }
      default {
        error "eco: $name/$pin connects to $kind, which the script does not handle"
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
note "cells added for the cones: [llength $new_insts]"
note "nets added: [dict size $new_nets]"

# gates left without loads behind a net that lost its load
set removed {}
proc sweep {net} {
  set queue [list [$net getName]]
  while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^TIE} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set in_net [$iterm getNet]
      if {[$iterm isInputSignal] && $in_net ne "NULL"} {
        lappend queue [$in_net getName]
        dict set ::touched [$in_net getName] $in_net
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# outputs that the copy takes over: the port's buffer, or the port itself,
# moves to the copy's net, and the old cone is swept behind it
foreach output $eco_outputs {
  lassign $output port reference
  set port_net [[$block findBTerm $port] getNet]
  set new_net [dict get $new_nets [lindex $reference 1]]
  set driver [driver_of $port_net]
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength [loads_of $port_net]] == 0} {
    set sink [$driver_inst findITerm A]
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $new_net
    dict set touched [$old_net getName] $old_net
    note "output $port: buffer [$driver_inst getName] now on the copy's net [$new_net getName]"
  } else {
    set old_net $port_net
    $driver disconnect
    set new_driver [driver_of $new_net]
    $new_driver disconnect
    $new_driver connect $port_net
    odb::dbNet_destroy $new_net
    dict set new_nets [lindex $reference 1] $port_net
    note "output $port: driven by the copy directly"
  }
  sweep $old_net
}

# start registers whose data pin moves to the copy; the copy's gate at that
# pin reads its start signals where the register read them
set held_taps [dict create]
set old_nets {}
foreach input $eco_inputs {
  lassign $input name pin reference
  set iterm [[inst_of $name] findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [dict get $new_nets [lindex $reference 1]]
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] $old_net
  note "register $name: $pin now on the copy's net [$new_net getName], off [$old_net getName]"
  dict set held_taps [$new_net getName] [$old_net getName]
  lappend old_nets [$old_net getName]
}

# the old cones are swept once every pin has moved, since they can share gates
foreach net_name $old_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
note "cells removed: [llength $removed] ([join $removed {, }])"

# new flops as scan flops of the same drive and flavour, shifting with scan_en
set flops {}
set cells {}
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    lappend cells $inst
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net
  lappend flops $flop
  lappend cells $flop
}
set new_insts $cells
note "new flops as scan flops: [join [lmap flop $flops {$flop getName}] {, }]"
write_db $results/1_logic.odb

# each new cell's anchor: the mean of the pins it connects to
proc anchor {inst places} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $places [$other_inst getName]]} {
        lassign [dict get $places [$other_inst getName]] x y
      } elseif {[$other_inst isPlaced]} {
        lassign [centre $other_inst] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Start nets the copy reads: of the net's copies behind buffers, the nearest
# one with setup slack to spare, since an extra load on a critical trunk (the
# rst_n tree into the tiles, say) slows every path through it.
proc nearest_copies {inst places} {
  lassign [dict get $places [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SI CLK}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
      continue
    }
    if {$driver ne "NULL" && [lsearch -exact $::new_insts [$driver getInst]] >= 0} {
      continue
    }
    set best $net
    set best_distance inf
    set copies [lmap copy [copies_of $net] {expr {[$copy isDoNotTouch] ? [continue] : $copy}}]
    set spare [lmap copy $copies {expr {[net_slack $copy] >= $::eco_tap_slack ? $copy : [continue]}}]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $::held_taps [[$output getNet] getName]]} {
      set held [dict get $::held_taps [[$output getNet] getName]]
      set held_copies [lmap copy $copies {expr {[$copy getName] eq $held ? $copy : [continue]}}]
      if {[llength $held_copies]} {
        set spare $held_copies
      }
    }
    if {![llength $spare]} {
      set spare [lindex [lsort -real -decreasing -index 0 [lmap copy $copies {list [net_slack $copy] $copy}]] 0 1]
    }
    foreach copy $spare {
      set copy_driver [driver_of $copy]
      if {$copy_driver eq "NULL"} {
        set box [[lindex [$copy getBTerms] 0] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      } else {
        lassign [centre [$copy_driver getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      }
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set ::touched [$net getName] $net
      dict set ::touched [$best getName] $best
      note [format "%s/%s: %s -> %s (%.2f um, setup slack %.1f ps)" [$inst getName] [[$iterm getMTerm] getName] \
        [$net getName] [$best getName] [expr {$best_distance / 1000.0}] [net_slack $best]]
    }
  }
}

proc anchors {} {
  set places [dict create]
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $::new_insts {
      set place [anchor $inst $places]
      if {[llength $place]} {
        dict set places [$inst getName] $place
      }
    }
  }
  foreach inst $::new_insts {
    if {![dict exists $places [$inst getName]]} {
      error "eco: no place for [$inst getName]"
    }
  }
  return $places
}

# 2. clocks: each new flop on the nearest leaf of its clock with no clock gate
# above it (the synchronizer on a leaf of the existing synchronizer)
proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach load [loads_of $net] {
    lassign [centre [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc ungated_leaves {clock} {
  set leaves {}
  set queue [list [[$::block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    set drives_flops 0
    foreach load [loads_of $net] {
      set master [[$load getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]] && ![$master isBlock]} {
        if {[regexp {^INV} [$master getName]]} {
          continue
        }
        lappend queue [[[$load getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && [regexp {^(SDFH|DFFH)} [$master getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the flops of one scan group share a leaf, so that their shift paths stay on it
set group_leaf [dict create]
set places [anchors]
foreach entry $eco_clocks {
  lassign $entry name clock
  set flop [inst_of $name]
  lassign [dict get $places $name] x y
  set group [lsearch -inline -all -glob [lmap group $eco_scan_groups {expr {[lsearch -exact $group $name] >= 0 ? [lindex $group 0] : ""}}] ?*]
  if {[llength $group] && [dict exists $group_leaf $group]} {
    set leaf [dict get $group_leaf $group]
    [$flop findITerm CLK] connect $leaf
    note "clock $name: leaf [$leaf getName], as the first flop of its scan group"
    continue
  }
  set candidates [ungated_leaves $clock]
  if {[info exists eco_leaf_from($clock)]} {
    set own {}
    foreach reference [$block getInsts] {
      if {![string match $eco_leaf_from($clock) [$reference getName]] || [lsearch -exact $new_insts $reference] >= 0} {
        continue
      }
      set net [[$reference findITerm CLK] getNet]
      if {[lsearch -exact $candidates $net] >= 0 && [lsearch -exact $own $net] < 0} {
        lappend own $net
      }
    }
    if {![llength $own]} {
      error "eco: no ungated $clock leaf drives $eco_leaf_from($clock)"
    }
    set candidates $own
  }
  set best NULL
  set best_distance inf
  foreach leaf $candidates {
    lassign [sink_centre $leaf] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no ungated leaf of $clock"
  }
  [$flop findITerm CLK] connect $best
  dict set touched [$best getName] $best
  if {[llength $group]} {
    dict set group_leaf $group $best
  }
  note [format "clock %s: leaf %s, whose flops lie %.2f um away on average" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# 3. placement: each new cell starts at its anchor, now with its clock leaf,
# every start cell is locked, and detailed placement finds free sites nearby
for {set round 0} {$round < 2} {incr round} {
  set places [anchors]
  foreach inst $new_insts {
    nearest_copies $inst $places
  }
}
set places [anchors]

set start_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend start_insts $inst
  }
}
set start_status [dict create]
foreach inst $start_insts {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $start_insts {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
global_connect
check_placement -verbose
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [centre $inst] cx cy
  note [format "placed %s %s at (%.3f, %.3f), %.2f um from its anchor" [$inst getName] [[$inst getMaster] getName] \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]]
}
write_db $results/2_place.odb

# 4. scan: each new flop is spliced into a chain of its own clock, ahead of
# the nearest flop on the same leaf, so that the chain keeps its ends and no
# chain ends on a synchronizer's first stage
set spliced {}
set grouped {}
foreach group $eco_scan_groups {
  set members [lmap name $group {$block findInst $name}]
  set new_members [lmap member $members {expr {$member ne "NULL" && [lsearch -exact $new_insts $member] >= 0 ? $member : [continue]}}]
  if {![llength $new_members]} {
    continue
  }
  if {[llength $new_members] != [llength $group]} {
    error "eco: scan group {$group} is new only in part"
  }
  lappend grouped {*}$group
  set first [lindex $members 0]
  set last [lindex $members end]
  set leaf [[$first findITerm CLK] getNet]
  lassign [centre $first] x y
  set best NULL
  set best_distance inf
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $members $inst] >= 0 || [lsearch -exact $new_insts $inst] >= 0} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no chain flop on leaf [$leaf getName]"
  }
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$first findITerm SI] connect $link
  dict set touched [$link getName] $link
  set previous $first
  foreach member [lrange $members 1 end] {
    [$member findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $member
  }
  [$best findITerm SI] connect [[$last findITerm QN] getNet]
  lappend spliced $best
  note [format "scan: %s spliced ahead of %s (%.2f um), on the chain link %s" [join $group { -> }] [$best getName] \
    [expr {$best_distance / 1000.0}] [$link getName]]
}
foreach flop $flops {
  if {[lsearch -exact $grouped [$flop getName]] < 0} {
    error "eco: new flop [$flop getName] is in no scan group"
  }
}
write_db $results/3_scan.odb

# 5. repair: the endpoints that the ECO adds or rewires are timed at both
# corners, in functional mode and with scan_en shifting, and a hold miss is
# mended with a delay cell at the endpoint; no start path is repaired
proc endpoint_pins {} {
  set pins {}
  foreach inst $::new_insts {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin {D SI} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [$inst findITerm $pin]
      }
    }
  }
  foreach inst $::spliced {
    lappend pins [$inst findITerm SI]
  }
  return $pins
}

# slack of the worst path to a pin, or nothing where no path is timed (a
# shift input in functional mode)
proc path_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc endpoint_slacks {mode} {
  set results {}
  foreach iterm [endpoint_pins] {
    set pin [sta_pin $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach corner {ss ff} {
      lappend results [list $name $mode $corner [path_slack $pin max $corner] [path_slack $pin min $corner]]
    }
  }
  return $results
}

estimate_parasitics -placement
set hold_fixes 0
for {set round 0} {$round < 4} {incr round} {
  set misses {}
  foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    foreach entry [endpoint_slacks $mode] {
      lassign $entry name mode corner setup hold
      if {$hold ne "-" && $hold < $top_hold_margin && [lsearch -exact $misses $name] < 0} {
        lappend misses $name
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {![llength $misses]} {
    break
  }
  unset_dont_use $top_hold_cells
  foreach name $misses {
    incr hold_fixes
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] -buffer_cell [lindex $top_hold_cells 0] \
      -buffer_name eco_hold_$hold_fixes -net_name eco_hold_net_$hold_fixes
    lappend new_insts [$block findInst eco_hold_$hold_fixes]
    note "hold: delay cell eco_hold_$hold_fixes ahead of $name"
  }
  set_dont_use $top_hold_cells
  foreach inst $start_insts {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_insts {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
  global_connect
  estimate_parasitics -placement
}
note "hold delay cells added: $hold_fixes"

note "touched start nets: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  touched $name"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
note [format "after the edits, on global routes: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
foreach mode {func shift} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
  foreach entry [endpoint_slacks $mode] {
    note [format "endpoint %s, %s at %s: setup %s ps, hold %s ps" {*}$entry]
  }
}
set_case_analysis 0 [get_ports scan_en]
write_db $results/4_global_route.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $results/4_global_route.v
close $report
