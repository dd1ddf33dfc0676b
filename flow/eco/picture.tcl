read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells, highlighted, in the part of the logic column that holds them
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
  gui::clear_selections
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
