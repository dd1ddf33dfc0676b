# sides by port name, lanes by bit
set west_lane [dict create]
set east_lane [dict create]
set west_mid {}
set east_mid {}
set flags {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  set side {}
  foreach candidate {west east north south} {
    foreach pattern [set top_pins_$candidate] {
      if {$side eq {} && [string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  switch $side {
    west {
      if {[regexp {^iss_src_[ab]\[(\d+)\]$} $name -> bit]} {
        dict lappend west_lane [expr {$bit / 64}] $name
      } elseif {$name ne "clk"} {
        lappend west_mid $name
      }
    }
    east {
      if {[regexp {^wb_data\[(\d+)\]$} $name -> bit]} {
        dict lappend east_lane [expr {$bit / 64}] $name
      } elseif {[regexp {^wb_be\[(\d+)\]$} $name -> bit]} {
        dict lappend east_lane [expr {$bit / 8}] $name
      } elseif {[string match wb_flags* $name]} {
        lappend flags $name
      } else {
        lappend east_mid $name
      }
    }
    north {
      lappend north $name
    }
    south {
      lappend south $name
    }
    default {
      error "port $name has no side"
    }
  }
}

# core clock at mid-height on the west edge, snapped to the nearest track
place_pin -pin_name clk -layer [lindex $top_pin_layers 0] -location [list 0 $column_mid] -force_to_die_boundary

# issue and writeback slices at their tile's height
dict for {lane names} $west_lane {
  set low [expr {$tile_y7 + (7 - $lane) * $tile_pitch}]
  set_io_pin_constraint -pin_names $names -region left:$low-[expr {$low + $tile_h}]
}
dict for {lane names} $east_lane {
  set low [expr {$tile_y7 + (7 - $lane) * $tile_pitch}]
  set_io_pin_constraint -pin_names $names -region right:$low-[expr {$low + $tile_h}]
}

# predicate, operation fields, credit and writeback control around mid-height
set mid_low [expr {$buffer_p_y - $halo}]
set mid_high [expr {$buffer_p_y + $macro_h + $halo}]
set_io_pin_constraint -pin_names $west_mid -region left:$mid_low-$mid_high
set_io_pin_constraint -pin_names $east_mid -region right:$mid_low-$mid_high

# The flags OR of all eight lanes is the longest east path, so its pins sit
# as far from the res_flags pins of lane 0 as from those of lane 7.
set flags_offset 0.0
set flag_bits 0
foreach mterm [[[ord::get_db] findMaster vfa_tile] getMTerms] {
  if {[string match res_flags* [$mterm getName]]} {
    set box [$mterm getBBox]
    set flags_offset [expr {$flags_offset + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr flag_bits
  }
}
if {$flag_bits == 0} {
  error "vfa_tile has no res_flags pins"
}
set flags_y [expr {$tile_y7 + 3.5 * $tile_pitch + $flags_offset / $flag_bits}]
set_io_pin_constraint -pin_names $flags -region right:[expr {$flags_y - 1}]-[expr {$flags_y + 1}]

# bus and test pins over the logic column and the west half of the tiles
set span_east [expr {$tile_x + $tile_w / 2}]
set_io_pin_constraint -pin_names $north -region top:$core_llx-$span_east
set_io_pin_constraint -pin_names $south -region bottom:$core_llx-$span_east

# M6 crosses the operand buffer macros, which block M1 to M4
lassign $top_pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer \
  -min_distance $top_pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $top_pin_corner_keepout
