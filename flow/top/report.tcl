file mkdir $report_dir
set prefix $report_dir/$stage

# paths and limits by corner
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $prefix.$corner.setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $prefix.$corner.hold.rpt
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > $prefix.$corner.limits.rpt
  report_clock_skew -corner $corner > $prefix.$corner.skew.rpt
  report_clock_latency -corner $corner >> $prefix.$corner.skew.rpt
}
check_setup -verbose > $prefix.check_setup.rpt

# paths into the tiles, which give up the skew that the east ports take
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == $top_tile_master" *] -filter "direction == input"]
report_checks -corner ss -path_delay max -to $tile_inputs -group_path_count 10 -digits 1 > $prefix.ss.tile_inputs.rpt

# summary figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER BLOCK}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set lines {}
lappend lines [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner ss]]
lappend lines [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner ss]]
lappend lines [format "setup_wns_ff_ps %.1f" [worst_slack -max -corner ff]]
lappend lines [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner ss]]
lappend lines [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner ff]]
lappend lines [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner ff]]

set summary [open $prefix.summary w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
