foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and TopMetal1 straps, without the Metal5 blockages
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 1.0 $::env(PICTURE)
