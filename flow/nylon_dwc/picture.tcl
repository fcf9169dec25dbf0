# Placement picture
# openroad -gui, with DWC_PICTURE_ODB and DWC_PICTURE_PNG set. Supplies and routing are hidden,
# so the cells, macros and pins show.
read_db $::env(DWC_PICTURE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.35 $::env(DWC_PICTURE_PNG)
exit
