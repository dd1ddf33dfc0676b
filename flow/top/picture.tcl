read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls exist only inside the GUI, which is started offscreen
# for the one drawing and closed again.
proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
