# Placement picture of a DEF, rendered by KLayout in batch mode (klayout -zz -r)
# Variables: design (the DEF), lefs (space separated, technology LEF first), png.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.produce_via_geometry = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Instance frames are drawn even when hidden, so they get the background colour.
view.set_config("inst-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier_levels = 4
view.zoom_fit()

# Cell outlines in blue, banks (their M4 obstruction) in orange and partition pins in red, each
# drawn over the one before. Rails, straps and vias would hide the cells.
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
view.clear_layers()
for source, color in (("OUTLINE", 0x5dade2), ("M4.OBS", 0xe67e22), ("M5.PIN", 0xc0392b)):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = indexes[source]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    if source == "OUTLINE":
        # The die outline is drawn at the top level, and filled it would cover everything.
        props.lower_hier_level = 1
        props.lower_hier_level_relative = False
    view.insert_layer(view.end_layers(), props)

view.save_image(png, 800, 800)
print("Wrote " + png)
