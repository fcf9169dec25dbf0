# Placement picture
# openroad -exit, with DWC_PICTURE_ODB and DWC_PICTURE_PNG set. Supplies and routing are hidden,
# so the cells, macros and pins show.
read_db $::env(DWC_PICTURE_ODB)

proc ::save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 1000 $::env(DWC_PICTURE_PNG)
}

gui::show ::save_picture false
