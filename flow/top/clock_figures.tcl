# clock arrival of a pin at the fast corner, early side
proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# clock pin of the register that writes a macro and is clocked first
proc earliest_writer {macro} {
  set reference {}
  set reference_arrival 1e9
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet $cell_name/CLK]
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

proc least_lead {macros} {
  set least 1e9
  foreach name $macros {
    set lead [expr {[lindex [earliest_writer $name] 1] - [early_arrival $name/[lindex $::top_buffer_clock_pins 0]]}]
    set least [expr {min($least, $lead)}]
  }
  return $least
}

# Tile clock pins and macro leads at the fast corner, written to a file;
# returns the least lead.
proc clock_figures {path} {
  set out [open $path w]
  set arrivals {}
  foreach pin [get_pins u_tile_*/clk] {
    set arrival [early_arrival $pin]
    lappend arrivals $arrival
    puts $out [format "tile %-16s %7.1f ps" [get_full_name $pin] $arrival]
  }
  puts $out [format "tile clock pins spread %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

  set least 1e9
  foreach cell [get_cells -filter "ref_name == $::top_buffer_master" *] {
    set name [get_full_name $cell]
    lassign [earliest_writer $name] reference reference_arrival
    foreach pin $::top_buffer_clock_pins {
      set arrival [early_arrival $name/$pin]
      set lead [expr {$reference_arrival - $arrival}]
      set least [expr {min($least, $lead)}]
      puts $out [format "macro %-28s %7.1f ps, %5.1f ps ahead of %s" $name/$pin $arrival $lead $reference]
    }
  }
  puts $out [format "least macro lead %.1f ps" $least]
  close $out
  return $least
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

# the tile's own clock tree delay at the slow corner, from its model
proc tile_internal_latency {} {
  foreach lib $::env(LIBS_SS) {
    if {[string match *$::top_tile_master* [file tail $lib]]} {
      set text [read [set file [open $lib]]]
      close $file
      if {![regexp {max_clock_tree_path.*?values\("([0-9.]+),} $text -> delay]} {
        error "$lib has no max_clock_tree_path"
      }
      return $delay
    }
  }
  error "no model of $::top_tile_master among the slow-corner libraries"
}

# late arrivals at the slow corner, derates included
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $::top_core_clock -clock_pins -edge_triggered] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc latest_tile_arrival {} {
  set latest 0.0
  foreach cell [get_cells -filter "ref_name == $::top_tile_master" *] {
    set pin [get_pins [get_full_name $cell]/$::top_tile_clock_pin]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# clock pins of the registers behind a clock gate, through the tree's buffers
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        lappend nets [$output getNet]
      } else {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

proc mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [early_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# early arrival at the fast corner over the top's registers but those given
proc mean_early_arrival_except {excluded} {
  set skip [dict create]
  foreach pin $excluded {
    dict set skip [get_full_name [get_pins $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -clock $::top_core_clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && ![dict exists $skip $name]} {
      lappend pins $name
    }
  }
  return [mean_early_arrival $pins]
}

# Removes the buffers that drive a net with no load left, and those that
# then drive nothing, up the tree; returns how many it removed.
proc remove_unloaded_clock_buffers {nets} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $nets {$net getName}]]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend names $input
    incr removed
  }
  return $removed
}

# the buffer macro that the registers behind an issue clock gate write
proc issue_macro {gate} {
  if {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_gate_([ab])\.} $gate -> lane side]} {
    return u_buf_${side}_$lane.u_macro
  }
  error "$gate writes no buffer macro"
}
