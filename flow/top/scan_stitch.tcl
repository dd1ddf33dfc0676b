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
  # starts and ends near its pins on the south edge.
  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $flop_count / $count}]
    set high [expr {($chain + 1) * $flop_count / $count - 1}]
    set band [lrange $by_x $low $high]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach entry [concat \
        [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]] {
      lappend order [lindex $entry 0]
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
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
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
