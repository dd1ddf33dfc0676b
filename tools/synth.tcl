set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers stay one to one with the RTL for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

read_rtl -top $top {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# the stages guide the equivalence check
synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
