# both corners, as the flow reads the constraints from the clock tree on
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)
if {[info exists ::env(PNR_SETUP_HOOK)]} {
  source $::env(PNR_SETUP_HOOK)
}

# The reference registers are chosen on the hand-off's own extracted wires,
# so the clock arrivals are those that an integrator reads.
read_spef -corner ss $::env(HANDOFF_SPEF)
read_spef -corner ff $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

set output $::env(HANDOFF_SDC_OUT)
write_sdc -digits 4 $output.written

# register clock pins reached from a clock port through buffers alone, named
# without the escapes that the database and the timer put before brackets
proc ungated_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [string map {\\ {}} [get_full_name $pin]] 1
  }
  set found {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set instance [$iterm getInst]
      set name [string map {\\ {}} "[$instance getName]/[[$iterm getMTerm] getName]"]
      set master [[$instance getMaster] getName]
      if {[dict exists $sinks $name]} {
        lappend found $name
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$instance getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The register that the sign-off procedure chose for each clock, as written
set file [open $output.written]
set lines [split [read $file] \n]
close $file
set chosen {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - name pin]} {
    dict set chosen $name $pin
  }
}

# worst distance of a register's clock arrival from the mean over the corners
proc mean_offset {name pin means} {
  set off 0
  dict for {corner mean} $means {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    if {![regexp "\\($name \\^\\) r (-?\\d\[\\d.\]*):(-?\\d\[\\d.\]*)" $text -> early late]} {
      return ""
    }
    set off [expr {max($off, abs(($early + $late) / 2 - $mean))}]
  }
  return $off
}

# In shift mode scan_en holds every clock gate open through its test enable,
# and OpenSTA then stops the clock at the gate, so port delays that count
# from a register behind one would vanish there. Such a reference is moved
# to the register that no gate feeds nearest the mean arrival at both
# corners. In functional mode the flow's choice stands, since an output's
# slack also depends on the clock path that it shares with the reference.
set references {}
dict for {name pin} $chosen {
  set clock [get_clocks $name]
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean_clock_arrival $name $corner]
  }
  set ungated [ungated_sinks $clock]
  if {$pin in $ungated || $::env(HANDOFF_REFERENCE) ne "ungated"} {
    dict set references $name $pin
    puts [format "reference of %s: %s, as the constraints chose it, %.2f ps from the mean arrival" \
      $name $pin [mean_offset $name $pin $means]]
    continue
  }
  set best ""
  foreach candidate [lsort $ungated] {
    set off [mean_offset $name $candidate $means]
    if {$off ne "" && ($best eq "" || $off < [lindex $best 1])} {
      set best [list $candidate $off]
    }
  }
  if {$best eq ""} {
    error "no register of $name is clocked without a gate"
  }
  dict set references $name [lindex $best 0]
  puts [format "reference of %s: %s in place of %s behind a clock gate, %.2f ps from the mean arrival" \
    $name [lindex $best 0] $pin [lindex $best 1]]
}

# Three edits keep the file readable at any one corner. The writer names the
# slow library of the driving cell, and the buffer macro's derate once for
# each corner's library, so both name the cell alone. A derate written
# without a type is split into cell and net delays, as the source states it.
set kept {}
foreach line $lines {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - name pin]} {
    set line [string map [list "{$pin}" "{[dict get $references $name]}"] $line]
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[regexp {^(set_timing_derate .*\[get_lib_cells \{)[^/\}]+/([^\}]+\}\])$} $line -> head cell]} {
    set line "$head*/$cell"
  }
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
    lappend kept "set_timing_derate -cell_delay $side $value" "set_timing_derate -net_delay $side $value"
    continue
  }
  if {[string match "set_timing_derate *" $line] && $line in $kept} {
    continue
  }
  lappend kept $line
}

# every port delay must count from a register
set delays 0
foreach line $kept {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {![string match "* -reference_pin *" $line]} {
      error "a port delay without a reference register: $line"
    }
  }
}
if {$delays == 0} {
  error "no port delay written from $::env(HANDOFF_SDC_IN)"
}

set file [open $output w]
puts $file [join $kept \n]
close $file
file delete $output.written
puts "[llength $kept] lines, $delays port delays with reference registers in $output"
