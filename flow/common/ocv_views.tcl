set level [string map {vfa_ {}} $::env(DESIGN)]
source flow/$level/views.tcl
if {![file isfile $::env(VIEW_LIB)]} {
  error "no view written at $::env(VIEW_LIB)"
}

set inputs [all_inputs -no_clocks]
set clocks [all_clocks]

# worst setup and hold path from each input, launched at the port by the
# clock that captures it
proc measure {pass} {
  foreach clock $::clocks {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      set pin [get_full_name $port]
      foreach delay {max min} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
          continue
        }
        set end [lindex $ends 0]
        set endpoint [get_full_name [get_property $end endpoint]]
        dict set ::worst $pass $pin $name $delay [list [get_property $end slack] $endpoint]
      }
    }
    unset_input_delay -clock $clock $::inputs
  }
}

# The plain figures are taken as the view was written, with only the
# derates that the level's view script sets (the top's buffer macro).
report_parasitic_annotation
set worst {}
measure plain

# derates of the constraints: cells and wires, and the buffer macro's own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $macro]} {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}
measure derated

# shares by pin and clock
set rows {}
set failures {}
set moved {}
set skipped {}
foreach port $inputs {
  set pin [get_full_name $port]
  set timed 0
  foreach clock $clocks {
    set name [get_name $clock]
    set found {}
    foreach pass {plain derated} {
      foreach delay {max min} {
        if {[dict exists $worst $pass $pin $name $delay]} {
          lappend found $pass.$delay
        }
      }
    }
    if {[llength $found] == 0} {
      continue
    }
    if {[llength $found] != 4} {
      lappend failures "$pin $name: only [join $found {, }] found"
      continue
    }
    set row [list $pin $name]
    set ends {}
    foreach delay {max min} {
      lassign [dict get $worst plain $pin $name $delay] plain plain_end
      lassign [dict get $worst derated $pin $name $delay] derated derated_end
      set share [format %.2f [expr {$plain - $derated}]]
      if {$share == 0} {
        set share 0.00
      }
      if {$share < 0} {
        lappend failures "$pin $name $delay: share $share ps is negative"
      }
      if {$plain_end ne $derated_end} {
        lappend moved "$pin $name $delay: $plain_end without derates, $derated_end with"
      }
      lappend row $share
      lappend ends $derated_end
    }
    lappend rows [concat $row $ends]
    set timed 1
  }
  if {!$timed} {
    lappend skipped $pin
  }
}

puts "inputs [llength $inputs], clocks [lmap clock $clocks {get_name $clock}], rows [llength $rows]"
puts "inputs without a checked path (no setup or hold arc): [llength $skipped]"
foreach pin $skipped {
  puts "  $pin"
}
puts "worst endpoint not the same with derates: [llength $moved]"
foreach line $moved {
  puts "  $line"
}
if {[llength $failures] || [llength $rows] == 0} {
  foreach line $failures {
    puts "SHARE FAIL $line"
  }
  error "derate shares failed: [llength $failures] figures wrong, [llength $rows] rows"
}

set table [open $::env(VIEW_SHARES) w]
puts $table "pin clock setup_ps hold_ps setup_endpoint hold_endpoint"
foreach row $rows {
  puts $table [join $row " "]
}
close $table
puts "shares written to $::env(VIEW_SHARES)"
