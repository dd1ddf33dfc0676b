source flow/top/settings.tcl

# one corner alone, extracted wires, the constraints read after the tree
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PNR_SETUP_HOOK)
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/top/clock_figures.tcl

set corner $::env(REPORT_CORNER)
set out [open $::env(REPORT_FILE) w]
set mean [mean_clock_arrival $top_core_clock]
puts $out [format "corner %s, clock %s, mean register arrival %.1f ps" $corner $top_core_clock $mean]

# register groups of the top, by the first level of hierarchy, with the
# operand slices of the issue register apart
proc register_group {name} {
  if {[string match u_issue.gen_lane* $name]} {
    return "u_issue operand slices"
  }
  if {[string match u_issue.* $name]} {
    return "u_issue fields and control"
  }
  return [lindex [split $name .] 0]
}

set groups [dict create]
foreach pin [all_registers -clock $top_core_clock -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict lappend groups [register_group [get_full_name $cell]] $arrival
}
puts $out [format "%-28s %6s %9s %9s %9s" group registers mean min max]
dict for {group arrivals} $groups {
  set count [llength $arrivals]
  set sum [tcl::mathop::+ {*}$arrivals]
  puts $out [format "%-28s %6d %+8.1f %+8.1f %+8.1f" $group $count \
    [expr {$sum / $count - $mean}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}
puts $out "(arrivals in ps against the mean, midway between early and late)"

set tile_arrivals [lmap pin [get_pins u_tile_*/$top_tile_clock_pin] {get_property $pin arrival_max_rise}]
puts $out [format "tile clock pins %+.1f to %+.1f ps, %.1f ps inside the tile" \
  [expr {[tcl::mathfunc::min {*}$tile_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$tile_arrivals] - $mean}] \
  [tile_internal_latency]]
set macro_arrivals {}
foreach cell [get_cells -filter "ref_name == $top_buffer_master" *] {
  lappend macro_arrivals [get_property [get_pins [get_full_name $cell]/[lindex $top_buffer_clock_pins 1]] arrival_min_rise]
}
puts $out [format "buffer macro write clocks %+.1f to %+.1f ps" \
  [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $mean}]]

# repair buffers by kind and master; a hold buffer is counted on the issue
# inputs when an issue port reaches it
set kinds [dict create]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(hold|rebuffer|load_slew|max_length|input|output)[0-9]+$} $name -> kind]} {
    dict incr kinds $kind
    if {$kind eq "hold"} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
}
puts $out "repair buffers: [dict get $kinds]"
puts $out "hold buffer masters: [lsort -stride 2 -index 1 -integer -decreasing $masters]"

# hold buffers by the start of their paths: an input port or a register group
set starts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set found {}
  foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[llength [get_ports -quiet $name]]} {
      lappend found "port [regsub {\[.*} $name {}]"
    } else {
      lappend found [register_group [regsub {/[^/]*$} $name {}]]
    }
  }
  foreach group [lsort -unique $found] {
    dict incr starts $group
  }
}
puts $out "hold buffers by path start (a buffer on paths from several counts for each):"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts $out [format "  %-32s %6d" $group $count]
}

# hold buffers by the end of their paths: a buffer that reaches a scan
# input counts as ending at one, whatever else it also reaches
set at_scan 0
set only_scan 0
set total_hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total_hold
  set scan 0
  set other 0
  foreach end [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat] {
    if {[regexp {/SI$} [get_full_name $end]]} {
      incr scan
    } else {
      incr other
    }
  }
  if {$scan} {
    incr at_scan
    if {!$other} {
      incr only_scan
    }
  }
}
puts $out "hold buffers ending at a scan input: $at_scan of $total_hold ($only_scan at scan inputs alone)"

set issue_inputs [get_ports {iss_src_* iss_pred*}]
set issue_hold 0
set reached [get_fanout -from $issue_inputs -only_cells -flat]
foreach cell $reached {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    incr issue_hold
  }
}
puts $out "hold buffers reached from the operand and predicate inputs: $issue_hold"

# worst hold slack on the operand inputs, and one operand input's path in full
set slacks {}
foreach port [get_ports {iss_src_a[*]}] {
  set paths [find_timing_paths -from $port -path_delay min]
  if {[llength $paths]} {
    lappend slacks [get_property [lindex $paths 0] slack]
  }
}
set slacks [lsort -real $slacks]
puts $out [format "hold slack on iss_src_a: worst %.1f ps, median %.1f ps, %d inputs" \
  [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [llength $slacks]]
close $out

report_checks -path_delay min -from [get_ports $::env(REPORT_INPUT)] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $::env(REPORT_FILE).path
