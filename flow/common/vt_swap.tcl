# Threshold flavours are swapped in place: the R, L and SL cells of the kit
# share footprint and pins, so a swap keeps every wire.
set vt_flavours {_R _L _SL}

proc vt_flavour {master} {
  foreach suffix {_SL _L _R} {
    if {[string match *$suffix $master]} {
      return $suffix
    }
  }
  return ""
}

# the same cell one flavour faster (step 1) or slower (step -1)
proc vt_step {master step} {
  set flavour [vt_flavour $master]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_flavours]} {
    return ""
  }
  return [string range $master 0 end-[string length $flavour]][lindex $::vt_flavours $index]
}

# clock buffers and gates keep their flavour, so that no clock moves
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Every clock buffer and gate takes the fastest flavour, which cuts the
# insertion delay by about a third while keeping each branch's share of it.
# Delay buffers named in keep hold their flavour, since their delay is the
# skew that the schedule wants.
proc vt_clock_tree {keep} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![drives_clock $inst] || [$inst isFixed]} {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set master [[$inst getMaster] getName]
    set fastest $master
    while {[vt_step $fastest 1] ne ""} {
      set fastest [vt_step $fastest 1]
    }
    if {$fastest ne $master} {
      incr swapped [swap_master $inst $fastest]
    }
  }
  puts "clock tree: $swapped buffers and gates to the fastest flavour"
  return $swapped
}

proc vt_swappable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$inst isFixed] && ![drives_clock $inst]}]
}

proc output_slack {inst kind} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Each round takes every endpoint below the margin at the slow corner and
# makes each swappable cell on its worst path one flavour faster. A cell whose
# outputs have less than the hold margin at any corner is left alone, since a
# faster cell there would only cost hold buffers.
proc vt_swap_paths {corner margin hold_margin max_rounds} {
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set cells [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      if {![vt_swappable $inst]} {
        continue
      }
      set faster [vt_step [[$inst getMaster] getName] 1]
      if {$faster eq "" || [output_slack $inst min] < $hold_margin} {
        continue
      }
      incr swapped [swap_master $inst $faster]
    }
    incr total $swapped
    puts [format "vt swap round %d: %d endpoints under %.0f ps, %d cells one flavour faster, worst setup %.1f ps" \
      $round [llength $ends] $margin $swapped [worst_slack -max -corner $corner]]
    if {!$swapped} {
      break
    }
  }
  return $total
}

# Recovery: every cell faster than R whose outputs have setup slack to spare
# goes one flavour slower, and back again if that leaves a path under the
# margin or the worst path worse than it was. Cells with the most slack go
# first.
proc vt_recover {corner margin spare} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![vt_swappable $inst] || [vt_step [[$inst getMaster] getName] -1] eq ""} {
      continue
    }
    set slack [output_slack $inst max]
    if {$slack ne "inf" && $slack > $margin + $spare} {
      lappend candidates [list $inst $slack]
    }
  }
  set recovered 0
  set floor [expr {min($margin, [worst_slack -max -corner $corner])}]
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    swap_master $inst [vt_step $master -1]
    if {[output_slack $inst max] < $margin || [worst_slack -max -corner $corner] < $floor} {
      swap_master $inst $master
    } else {
      incr recovered
    }
  }
  puts [format "vt recovery: %d of %d candidates one flavour slower, worst setup %.1f ps" \
    $recovered [llength $candidates] [worst_slack -max -corner $corner]]
  return $recovered
}

proc vt_counts {} {
  set counts [dict create _R 0 _L 0 _SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  set cells [expr {[dict get $counts _R] + [dict get $counts _L] + [dict get $counts _SL]}]
  puts [format "threshold flavours: %d cells, RVT %d, LVT %d, SLVT %d (%.2f%%)" $cells \
    [dict get $counts _R] [dict get $counts _L] [dict get $counts _SL] [expr {100.0 * [dict get $counts _SL] / $cells}]]
}
