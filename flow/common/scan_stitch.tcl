# Chains are cut from the flops sorted by height, so each takes a band of the
# block; within a band the lower half runs east and the upper half back west,
# which starts and ends every chain at the west edge where its pins are.
set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set chain_count [expr {max($scan_chains, ($flop_count + $scan_chain_max - 1) / $scan_chain_max)}]
if {$chain_count > $scan_chains} {
  error "scan stitch: $flop_count flops need $chain_count chains of at most $scan_chain_max, the block has $scan_chains"
}

# new buffers start beside their port and are legalized with the rest
proc place_beside_port {block inst port_name} {
  set box [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_port_net {block name} {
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

set by_height [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # scan_in feeds the first flop through a buffer, each flop's QN the next
  # one's SI
  set buffer [odb::dbInst_create $block $scan_buffer "scan_in_buffer_$chain"]
  place_beside_port $block $buffer "scan_in\[$chain\]"
  [$buffer findITerm A] connect [scan_port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  foreach entry $order {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # the port's tied driver now takes the last flop
  set out_net [scan_port_net $block "scan_out\[$chain\]"]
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
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
    place_beside_port $block $buffer "scan_out\[$chain\]"
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  lappend lengths [llength $order]
}

# ties left without loads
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

global_connect
puts "scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
