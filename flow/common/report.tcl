file mkdir $report_dir
set prefix $report_dir/$stage

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

# summary figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set flops 0
set scan_flops 0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr flavours($flavour)
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}

set lines {}
lappend lines [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
lappend lines [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]
lappend lines "cells $cells"
lappend lines "flops $flops"
lappend lines "scan_flops $scan_flops"
lappend lines "rvt $flavours(R)"
lappend lines "lvt $flavours(L)"
lappend lines "slvt $flavours(SL)"
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

set summary [open $prefix.summary w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
