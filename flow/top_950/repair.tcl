source flow/top/settings.tcl
source flow/top_950/settings.tcl
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_figures.tcl
source flow/common/vt_swap.tcl
set results $::env(TOP_DIR)
set report_dir $results/reports
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# fill goes back in after the repairs
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "fill cells removed: $fill"

# The hclk tree's root stood midway to the reset synchronizer's first stage
# at the west edge, 70 um from the port and from the AHB slave's registers,
# which all sit under the port. It moves beside the port, so that the
# registers' mean arrival, from which ahb_hresetn counts, comes early enough
# for the crossing bound; the branch to the west edge grows instead.
global_route -start_incremental
set root [$block findInst $grade_hclk_root]
set port [[$block findBTerm hclk] getBBox]
set x [expr {[$port xMin] - [[$root getMaster] getWidth] / 2}]
set y [expr {[$port yMin] - [ord::microns_to_dbu $grade_hclk_root_depth]}]
$root setLocation $x $y
$root setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $root && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach iterm [$root getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend moved $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/2_repair.hclk_drc.rpt
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "hclk root moved: hclk registers' mean arrival %.1f ps at SS, setup %.1f ps at SS" \
  [mean_clock_arrival hclk ss] [worst_slack -max -corner ss]]

# repair on extracted wires, routes and all
unset_dont_use $top_hold_cells
repair_routed_timing -setup_margin $grade_setup_margin -hold_margin $grade_hold_margin -skip_antennas \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use $top_hold_cells

# The repair's own buffers come in its first flavour. Paths it leaves under
# the margin, such as a tile's flags out to wb_flags, take faster flavours
# on the extracted wires, which a swap keeps.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
vt_swap_paths ss $grade_setup_margin $grade_hold_margin $grade_swap_rounds
vt_hold_recover ff $grade_hold_margin ss $grade_setup_margin $grade_swap_rounds
vt_counts

write_db $results/2_repair.odb
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage 2_repair
source flow/top/report.tcl
