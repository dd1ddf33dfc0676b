set level [string map {vfa_ {}} $::env(DESIGN)]
source flow/$level/views.tcl
if {![file isfile $::env(VIEW_LIB)]} {
  error "no view written at $::env(VIEW_LIB)"
}
if {[[[ord::get_db_block] findNet clk] getWire] eq "NULL"} {
  error "the view's checks are taken from extracted wires, and $::env(DESIGN) is not routed"
}

set inputs [all_inputs -no_clocks]
set clocks [all_clocks]

# worst setup and hold constraint from each input and edge, launched at the
# port by the clock that captures it, as the model writer tables them at
# zero transition: data minus clock plus the check
proc measure {pass} {
  foreach clock $::clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      set pin [get_full_name $port]
      foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {[llength $ends] == 0} {
            continue
          }
          set end [lindex $ends 0]
          set slack [get_property $end slack]
          set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
          dict set ::worst $pin $name $check $edge $pass \
            [list [format %.2f $value] [get_full_name [get_property $end endpoint]]]
        }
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

# The router's extraction reads data wires about a tenth above the sign-off
# extraction, so early data paths come out slow and hold checks kinder than
# sign-off's. Early data paths are timed on the wires' least capacitance
# instead, extracted without the layers above and below. The tile's clock
# nets keep the full extraction, which leaves its setup checks as they were.
# The top's clock nets take the least capacitance too: a setup check's
# capture clock is an early path, and at the top it runs through the top's
# own tree, on whose extraction the top's input groups read up to 5.7 ps
# kinder than flat (runs R045 and R046). The tile's views feed the 950 MHz
# top's repair and stay as they were.
set early_nets {}
foreach net [get_nets *] {
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {!$clock || $::env(DESIGN) eq "vfa_top"} {
    lappend early_nets $net
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 0
set early_spef [file rootname $::env(VIEW_LIB)].early.spef
write_spef -nets $early_nets $early_spef
read_spef -min $early_spef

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

# The writer applies the derates to the checks it tables, at every
# transition, but not to the delay arcs, which stay those of the plain view.
set derated_lib [file rootname $::env(VIEW_LIB)].derated.lib
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $derated_lib

# figures by pin, clock, check and edge
set rows {}
set failures {}
set skipped {}
foreach port $inputs {
  set pin [get_full_name $port]
  if {![dict exists $worst $pin]} {
    lappend skipped $pin
    continue
  }
  dict for {name checks} [dict get $worst $pin] {
    dict for {check edges} $checks {
      dict for {edge passes} $edges {
        if {![dict exists $passes plain] || ![dict exists $passes derated]} {
          lappend failures "$pin $name $check $edge: found [dict keys $passes] only"
          continue
        }
        lassign [dict get $passes plain] plain
        lassign [dict get $passes derated] derated endpoint
        if {$derated < $plain} {
          lappend failures "$pin $name $check $edge: $derated ps with derates, below $plain ps without"
        }
        lappend rows [list $pin $name $check $edge $plain $derated $endpoint]
      }
    }
  }
}

puts "inputs [llength $inputs], clocks [lmap clock $clocks {get_name $clock}], rows [llength $rows]"
puts "inputs without a checked path (no setup or hold arc): [llength $skipped]"
foreach pin $skipped {
  puts "  $pin"
}
if {[llength $failures] || [llength $rows] == 0} {
  foreach line $failures {
    puts "CHECK FAIL $line"
  }
  error "derated checks failed: [llength $failures] figures wrong, [llength $rows] rows"
}

set table [open $::env(VIEW_SHARES) w]
puts $table "derated_view $derated_lib"
puts $table "pin clock check edge plain_ps derated_ps endpoint"
foreach row $rows {
  puts $table [join $row " "]
}
close $table
puts "checks written to $::env(VIEW_SHARES)"
