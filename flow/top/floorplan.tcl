source flow/top/settings.tcl
source flow/common/setup.tcl
set results $::env(TOP_DIR)
file mkdir $results/reports

# the platform leaves M8 and M9 without resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# blocks by master, lane from the instance name
set block [ord::get_db_block]
set tiles [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    vfa_tile {
      if {![regexp {(\d+)} $name -> lane]} {
        error "tile $name has no lane number"
      }
      dict set tiles $lane $inst
    }
    fakeregfile_64x64 {
      if {[regexp {buf_p} $name]} {
        dict set buffers p $inst
      } elseif {[regexp {buf_([ab])} $name -> slice] && [regexp {(\d+)} $name -> lane]} {
        dict set buffers $slice$lane $inst
      } else {
        error "operand buffer macro $name has no slice name"
      }
    }
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7} || [dict size $buffers] != 17} {
  error "expected tiles of lanes 0 to 7 and 17 buffer macros, found lanes [dict keys $tiles] and [dict size $buffers] macros"
}

lassign [master_size vfa_tile] tile_w tile_h
lassign [master_size fakeregfile_64x64] macro_w macro_h
puts "vfa_tile $tile_w x $tile_h um, fakeregfile_64x64 $macro_w x $macro_h um"

# Block origins go on a 2.16 um grid in y and 0.432 um in x, the common
# multiple of the row height, the M2 and M4 track patterns and the site, so
# that the pins of every block land on the top's own tracks.
set grid_x 0.432
set grid_y 2.16

# heights, south to north
set tile_pitch [snap_down [expr {$tile_h + $top_tile_channel_max}] $grid_y]
set tile_channel [expr {$tile_pitch - $tile_h}]
set tile_y7 [snap_up [expr {$top_margin_y + $top_south_strip}] $grid_y]
set column_top [expr {$tile_y7 + 7 * $tile_pitch + $tile_h}]
set die_h [snap_up [expr {$column_top + $top_north_strip_min + $top_margin_y}] $grid_y]

# widths, west to east
set macro_column [expr {3 * $macro_w + $top_buffer_p_channel + $top_pair_channel}]
# each of the three column origins can lose a grid step to snapping
set width_needed [expr {2 * $top_margin_x_min + $macro_column + $top_logic_column_min + $tile_w + $top_east_strip_min + 3 * $grid_x}]

# Where the blocks need more width than the aspect leaves, the north strip
# grows with it.
set die_w [snap [expr {$die_h / $top_aspect}] $grid_x]
if {$die_w < $width_needed} {
  set die_w [snap_up $width_needed $grid_x]
  set die_h [snap_up [expr {$die_w * $top_aspect}] $grid_y]
}
set core_llx $top_margin_x_min
set core_lly $top_margin_y
set core_urx [expr {$die_w - $top_margin_x_min}]
set core_ury [expr {$die_h - $top_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source $::env(TRACKS_TCL)
set_routing_layers -signal $top_route_bottom-$top_route_top -clock $top_clock_bottom-$top_route_top

# tile column, lane 0 at the north
lassign $top_macro_orient tile_orient buffer_orient
set tile_x [snap_down [expr {$core_urx - $top_east_strip_min - $tile_w}] $grid_x]
dict for {lane inst} $tiles {
  set y [expr {$tile_y7 + (7 - $lane) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $tile_x $y] -orientation $tile_orient -exact
}

# Operand buffer pairs beside their tiles, mirrored so that the pins face
# east: A(i) into the pair channel, B(i) into the logic column.
set pair_a_x [snap [expr {$core_llx + $macro_w + $top_buffer_p_channel}] $grid_x]
set pair_b_x [snap [expr {$pair_a_x + $macro_w + $top_pair_channel}] $grid_x]
for {set lane 0} {$lane < 8} {incr lane} {
  set tile_y [expr {$tile_y7 + (7 - $lane) * $tile_pitch}]
  set y [snap [expr {$tile_y + ($tile_h - $macro_h) / 2}] $grid_y]
  place_macro -macro_name [[dict get $buffers a$lane] getName] -location [list $pair_a_x $y] -orientation $buffer_orient -exact
  place_macro -macro_name [[dict get $buffers b$lane] getName] -location [list $pair_b_x $y] -orientation $buffer_orient -exact
}

set logic_column [expr {$tile_x - $pair_b_x - $macro_w}]
if {$logic_column < $top_logic_column_min} {
  error "logic column of $logic_column um is narrower than $top_logic_column_min um"
}

# predicate slice at mid-height, west of the pairs
set column_mid [expr {($tile_y7 + $column_top) / 2}]
set buffer_p_y [snap [expr {$column_mid - $macro_h / 2}] $grid_y]
set buffer_p_x [snap_up $core_llx $grid_x]
place_macro -macro_name [[dict get $buffers p] getName] -location [list $buffer_p_x $buffer_p_y] -orientation $buffer_orient -exact

# blocks on the block grid and inside the core
set grid_x_dbu [ord::microns_to_dbu $grid_x]
set grid_y_dbu [ord::microns_to_dbu $grid_y]
set core [$block getCoreArea]
foreach inst [concat [dict values $tiles] [dict values $buffers]] {
  set box [$inst getBBox]
  if {[$box xMin] % $grid_x_dbu || [$box yMin] % $grid_y_dbu} {
    error "[$inst getName] at [$box xMin] [$box yMin] is off the block grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] leaves the core"
  }
}

# Nothing is placed west of the pairs, outside the band of the predicate
# slice: the issue registers belong in the pair channels and the logic column,
# next to the pins that they write. The rows there are cut as well, so that
# no tap lies under the blockage.
set halo $top_block_halo
set west_column_x [expr {$pair_a_x - $halo}]
set p_band_low [expr {$buffer_p_y - $halo}]
set p_band_high [expr {$buffer_p_y + $macro_h + $halo}]
create_blockage -region [list $core_llx $core_lly $west_column_x $p_band_low]
create_blockage -region [list $core_llx $p_band_high $west_column_x $core_ury]

set west_column_dbu [ord::microns_to_dbu $west_column_x]
set p_band_dbu [list [ord::microns_to_dbu $p_band_low] [ord::microns_to_dbu $p_band_high]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $p_band_dbu 0] && [$box yMax] <= [lindex $p_band_dbu 1]} {
    continue
  }
  if {[$box xMin] >= $west_column_dbu} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set skip [expr {($west_column_dbu - [$box xMin] + $site_w - 1) / $site_w}]
  set count [expr {[$row getSiteCount] - $skip}]
  set name [$row getName]
  set orient [$row getOrient]
  set x [expr {[$box xMin] + $skip * $site_w}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_w
  }
}

# scan flops in place of the plain ones, stitched after global placement
source flow/common/scan_swap.tcl

# rows stop a halo short of every block
tapcell -distance $top_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source flow/top/pins.tcl
source flow/top/pdn.tcl

# summary
set summary [open $results/reports/1_floorplan.blocks w]
puts $summary [format "die %.3f x %.3f um, height/width %.3f" $die_w $die_h [expr {$die_h / $die_w}]]
puts $summary [format "tile pitch %.3f um, channel %.3f um, pair channel %.3f um" \
  $tile_pitch $tile_channel [expr {$pair_b_x - $pair_a_x - $macro_w}]]
puts $summary [format "logic column %.3f um, east strip %.3f um, north strip %.3f um" \
  $logic_column [expr {$core_urx - $tile_x - $tile_w}] [expr {$core_ury - $column_top}]]
foreach inst [concat [dict values $tiles] [dict values $buffers]] {
  lassign [$inst getLocation] x y
  puts $summary [format "%-40s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $summary

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
