source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/top/load.tcl
set results $::env(ECO_DIR)
set_propagated_clock [all_clocks]

# Only the nets without wires are new or touched, and the router keeps the
# wires of the rest.
detailed_route -output_drc $results/reports/5_route.drc.rpt -verbose 1
write_db $results/5_route.odb
