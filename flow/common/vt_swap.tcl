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

# clock buffers and gates whose net reaches a register's clock pin
proc drives_registers {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[regexp {^S?DFF?H} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc vt_with_flavour {master flavour} {
  set current [vt_flavour $master]
  return [string range $master 0 end-[string length $current]]$flavour
}

# The clock tree's buffers and gates take the fastest flavour, which cuts the
# insertion delay by about a third while keeping each branch's share of it,
# and the buffers that drive registers take leaf_flavour: they carry most of
# the tree's switching, and the fastest flavour there cost 0.065 mW a tile at
# the typical corner for 3 ps of latency. Clock gates keep the fastest, which
# cost no power there, since a gate later than its neighbours' leaves took
# hold from the scan paths into its registers. Delay buffers named in keep
# hold their flavour, since their delay is the skew that the schedule wants.
proc vt_clock_tree {keep leaf_flavour} {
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
    if {[vt_flavour $master] eq ""} {
      continue
    }
    set flavour [lindex $::vt_flavours end]
    if {[drives_registers $inst] && ![string match ICG* $master]} {
      set flavour $leaf_flavour
    }
    set target [vt_with_flavour $master $flavour]
    if {$target ne $master} {
      incr swapped [swap_master $inst $target]
    }
  }
  puts "clock tree: $swapped buffers and gates swapped, those driving registers to $leaf_flavour, the others to the fastest flavour"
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

# Hold: on each path under the hold margin at the fast corner, the cells
# that are faster than R go one flavour slower, the launching register
# included, unless that leaves a setup path under the setup margin.
proc vt_hold_recover {fast_corner hold_margin slow_corner setup_margin max_rounds} {
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $ends]} {
      break
    }
    set slowed 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq "" || ![vt_swappable $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set slower [vt_step $master -1]
        if {$slower eq ""} {
          continue
        }
        swap_master $inst $slower
        if {[output_slack $inst max] < $setup_margin || [worst_slack -max -corner $slow_corner] < min($setup_margin, 0)} {
          swap_master $inst $master
        } else {
          incr slowed
        }
      }
    }
    incr total $slowed
    puts [format "vt hold round %d: %d endpoints under %.0f ps of hold, %d cells one flavour slower, worst hold %.1f ps, setup %.1f ps" \
      $round [llength $ends] $hold_margin $slowed [worst_slack -min -corner $fast_corner] [worst_slack -max -corner $slow_corner]]
    if {!$slowed} {
      break
    }
  }
  return $total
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

# A register belongs to the unit that its name begins with, or to the level
# itself; any other cell to the unit of the first register that it drives,
# found by depth-first search.
proc unit_of {inst} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} {
    return $unit_memo($name)
  }
  set top [[ord::get_db_block] getName]
  set unit_memo($name) $top
  if {[regexp {^S?DFF?H} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    set unit_memo($name) [expr {[regexp {^(u_[a-z_]+)} $name -> unit] ? [string trimright $unit _] : $top}]
    return $unit_memo($name)
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set unit [unit_of [$load getInst]]
        if {$unit ne $top} {
          set unit_memo($name) $unit
          return $unit
        }
      }
    }
  }
  return $unit_memo($name)
}

proc vt_by_unit {path} {
  array set cells {}
  array set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    set unit [unit_of $inst]
    incr cells($unit)
    if {[vt_flavour [$master getName]] eq "_SL"} {
      incr fast($unit)
    }
  }
  set out [open $path w]
  puts $out [format "%-16s %8s %8s %8s" unit cells slvt share]
  foreach unit [lsort [array names cells]] {
    set count [expr {[info exists fast($unit)] ? $fast($unit) : 0}]
    puts $out [format "%-16s %8d %8d %7.2f%%" $unit $cells($unit) $count [expr {100.0 * $count / $cells($unit)}]]
  }
  close $out
}
