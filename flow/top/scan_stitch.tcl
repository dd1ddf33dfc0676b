set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the net that feeds a chain from its scan input: the port's net, or the
# output of the port's buffer once the ports are buffered
proc scan_head_net {block name} {
  set net [port_net $block $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# After the clock tree: each flop's entry {inst x y} takes the centre of its
# leaf (the cell that drives its clock pin) in place of its own, so that
# the bands below keep each leaf whole; the flop's own place follows.
proc scan_leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}
proc scan_leaf_entries {flops} {
  set members [dict create]
  foreach entry $flops {
    dict lappend members [scan_leaf_of [lindex $entry 0]] $entry
  }
  set result {}
  dict for {leaf entries} $members {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach entry $entries {
      lappend result [list [lindex $entry 0] $cx $cy [lindex $entry 1] [lindex $entry 2] $leaf]
    }
  }
  return $result
}
# a band of such entries: leaves north along the west half of the band and
# south along the east half, by their centres; within a leaf each next flop
# is the nearest one left, from where the chain stands
proc scan_leaf_order {band} {
  set leaves [dict create]
  foreach entry $band {
    dict lappend leaves [lindex $entry 5] $entry
  }
  set centres {}
  dict for {leaf entries} $leaves {
    set first [lindex $entries 0]
    lappend centres [list $leaf [lindex $first 1] [lindex $first 2]]
  }
  set centres [lsort -integer -index 1 $centres]
  set half [expr {[llength $centres] / 2}]
  set order {}
  set at_x [tcl::mathfunc::min {*}[lmap entry $band {lindex $entry 3}]]
  set at_y [tcl::mathfunc::min {*}[lmap entry $band {lindex $entry 4}]]
  foreach {part direction} [list [lrange $centres 0 [expr {$half - 1}]] -increasing [lrange $centres $half end] -decreasing] {
    foreach centre [lsort -integer $direction -index 2 $part] {
      set left [dict get $leaves [lindex $centre 0]]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          set entry [lindex $left $i]
          set distance [expr {abs([lindex $entry 3] - $at_x) + abs([lindex $entry 4] - $at_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        set at_x [lindex $entry 3]
        set at_y [lindex $entry 4]
      }
    }
  }
  return $order
}

set ::scan_old_nets {}
set by_leaf [expr {[info exists ::top_scan_by_leaf] && $::top_scan_by_leaf}]

# flops by clock domain, so that no chain changes clock
set all_scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend all_scan_flops [$inst getName]
  }
}
set assigned [dict create]
foreach {clock first count} $top_scan_domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $assigned [$inst getName]]} {
      error "scan stitch: [$inst getName] is clocked by two clocks"
    }
    dict set assigned [$inst getName] $clock
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set domain_flops $clock $flops
}
foreach name $all_scan_flops {
  if {![dict exists $assigned $name]} {
    error "scan stitch: $name has no clock of its own domain"
  }
}

foreach {clock first count} $top_scan_domains {
  set flops [dict get $domain_flops $clock]
  set flop_count [llength $flops]
  if {$flop_count > $count * $top_scan_chain_max} {
    error "scan stitch: $flop_count $clock flops exceed $count chains of $top_scan_chain_max"
  }

  # Chains take bands of the die from west to east. Each runs north along
  # the west half of its band and back south along the east half, so that it
  # starts and ends near its pins on the south edge. Once the clock tree is
  # built (top_scan_by_leaf), the flops of one leaf of the tree stay
  # together: a shift between two flops of one leaf needs no hold delay,
  # while one between two leaves takes the early and late derates over the
  # clock paths that they do not share.
  if {$by_leaf} {
    set flops [scan_leaf_entries $flops]
  }
  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $flop_count / $count}]
    set high [expr {($chain + 1) * $flop_count / $count - 1}]
    set band [lrange $by_x $low $high]
    if {$by_leaf} {
      set order [scan_leaf_order $band]
    } else {
      set half [expr {[llength $band] / 2}]
      set order {}
      foreach entry [concat \
          [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
          [lsort -integer -decreasing -index 2 [lrange $band $half end]]] {
        lappend order [lindex $entry 0]
      }
    }

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then reach a port. The last other flop is moved to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![regexp $top_sync_first_stage [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan stitch: chain [expr {$first + $chain}] holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan_in to the first flop, each QN to the next SI
    set bit [expr {$first + $chain}]
    if {$by_leaf} {
      set previous [scan_head_net $block "scan_in\[$bit\]"]
    } else {
      set previous [port_net $block "scan_in\[$bit\]"]
    }
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend ::scan_old_nets [$scan_input getNet]
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${bit}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # the tied buffer of scan_out takes the last flop
    set out_net [port_net $block "scan_out\[$bit\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      if {[$buffer_input getNet] ne "NULL"} {
        lappend ::scan_old_nets [$buffer_input getNet]
      }
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      set pin [[$block findBTerm "scan_out\[$bit\]"] getBBox]
      set core [$block getCoreArea]
      $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 1000))}] [$core yMin]
      $buffer setPlacementStatus PLACED
    }
    puts "scan stitch: chain $bit on $clock, [llength $order] flops"
  }
}

# ties that lost their last load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
