# Layout picture of a routed level: macros, cells and the signal wires, with
# the supply grid left out, for runs/ (make LEVEL-picture)
#
# Run in OpenROAD with PICTURE_DB (the database) and PICTURE_FILE (the PNG).

read_db $::env(PICTURE_DB)
set picture_file $::env(PICTURE_FILE)
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/*" visible false
  save_image -width 640 $::picture_file
} false
