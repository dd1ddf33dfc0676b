read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
