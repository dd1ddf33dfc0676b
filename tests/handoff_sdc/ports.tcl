proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL input $name is not given"
    exit 1
  }
  return $::env($name)
}

proc input_files {name} {
  set paths [input $name]
  foreach path $paths {
    if {![file isfile $path]} {
      puts "FAIL input $name: no file $path"
      exit 1
    }
  }
  return $paths
}

set reading [input PORTS_READING]
if {$reading ni {old new tree flow layout}} {
  puts "FAIL PORTS_READING is $reading, not old, new, tree, flow or layout"
  exit 1
}
set level [input PORTS_LEVEL]
set corner [input PORTS_CORNER]
set libs [input_files PORTS_LIBS]
set spef [input_files PORTS_SPEF]
set sdc [input_files PORTS_SDC]
set out_path [input PORTS_OUT]

# The hand-off is read from its netlist, the flow's side from the routed
# database. The flow reads its constraints once the tree is built, with the
# slow and the fast corner loaded, so that port delays count from the
# register nearest the mean arrival at both. An integrator reads them at one
# corner and propagates the clocks after.
set corners [list $corner]
if {$reading in {flow tree}} {
  lappend corners [input PORTS_OTHER_CORNER]
}
define_corners {*}$corners
foreach lib $libs {
  read_liberty -corner $corner $lib
}
if {$reading in {flow tree}} {
  foreach lib [input_files PORTS_OTHER_LIBS] {
    read_liberty -corner [lindex $corners 1] $lib
  }
}
if {$reading in {flow layout}} {
  read_db [input_files PORTS_DATABASE]
} else {
  read_verilog [input_files PORTS_NETLIST]
  link_design vfa_$level
}
foreach name $corners {
  read_spef -corner $name $spef
}
if {$reading in {flow tree}} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$level eq "top"} {
  set groups [list \
    issue_in [get_ports iss_*] \
    credit_out [get_ports crd_*] \
    writeback_out [get_ports wb_*] \
    ahb_in [get_ports ahb_h* -filter "direction == input"] \
    ahb_out [get_ports ahb_h* -filter "direction == output"] \
    reset_scan_in [get_ports {rst_n scan_en scan_in[*]}] \
    scan_out [get_ports scan_out[*]]]
} else {
  set groups [list \
    operand_in [get_ports op_*] \
    fold_in [get_ports fold_in_*] \
    fold_out [get_ports fold_out_*] \
    result_out [get_ports res_*] \
    reset_scan_in [get_ports {rst_n scan_en scan_in[*]}] \
    scan_out [get_ports scan_out[*]]]
}

# worst setup and hold slack of each group, in ps
set out [open $out_path w]
foreach {name ports} $groups {
  if {![llength $ports]} {
    puts "FAIL no port in group $name"
    exit 1
  }
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths $side $ports -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.2f $worst]
    }
    puts $out [join [list $name $check $worst] \t]
  }
}
close $out
puts "PORTS $reading $level [file tail $sdc]: [expr {[llength $groups] / 2}] groups in $out_path"
