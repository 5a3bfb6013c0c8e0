# ============================================================================
# readme_picture.tcl : the README's layout picture of a database
# ============================================================================

# The SRAMs, the cells coloured by placement density and the die outline,
# without the supply straps that cover the stage pictures. Run in the GUI:
# PICTURE_DB names the database and PICTURE_OUT the picture.
read_db $::env(PICTURE_DB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 0
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 4.0 $::env(PICTURE_OUT)
  exit
} false
