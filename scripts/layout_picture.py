# Layout picture of a GDS, rendered by KLayout in batch mode (klayout -zz -r)
# Variables: gds, lyp (layer properties), png, layers (GDS layer numbers to show, comma
# separated).
import pya

layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)
view.max_hier_levels = 8

shown = {int(number) for number in layers.split(",")}
it = view.begin_layers()
while not it.at_end():
    node = it.current().dup()
    node.visible = node.source_layer in shown
    view.set_layer_properties(it, node)
    it.next()

view.zoom_fit()
view.save_image(png, 1000, 1000)
