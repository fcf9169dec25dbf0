# Picture of the routed top, drawn from its own instances and M7 routes
import re
import pya

source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")

# Picture layers, from back to front
styles = [
    ("outline", 0xffffff, 0x000000, 1),
    ("physical", 0xe2e6ea, 0xe2e6ea, 0),
    ("cells", 0x7f9cc0, 0x7f9cc0, 0),
    ("partitions", 0xd8d8d8, 0x707070, 0),
    ("macros", 0xf0b860, 0xa06000, 0),
    ("routes", 0xc00000, 0xc00000, 0),
    ("plates", 0xd8d8d8, 0xd8d8d8, 0),
    ("labels", 0x000000, 0x000000, 0),
]
layers = {name: picture.layer(number, 0) for number, (name, *_) in enumerate(styles, 1)}


# Font 2 is a sans serif outline that scales with the picture, where font 0 stays at screen size.
def label(text, x, y, height, rotation=pya.DTrans.R0, align=pya.HAlign.HAlignCenter):
    shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)), height, 2)
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["labels"]).insert(shape)


# Die
die = top.dbbox()
canvas.shapes(layers["outline"]).insert(die)

# Macro outlines
# The fakeram GDS cells are empty, so their boxes come from the LEF sizes.
sizes = {}
for path in lefs.split(","):
    text = open(path).read()
    for master, width, height in re.findall(r"^MACRO (\S+)$.*?^\s*SIZE (\S+) BY (\S+)", text, re.M | re.S):
        sizes[master] = pya.DBox(0, 0, float(width), float(height)).to_itype(dbu)

# Top instances
for inst in top.each_inst():
    master = inst.cell.name
    if master.upper().startswith("VIA"):
        continue

    name = inst.property(1) or ""
    box = sizes[master].transformed(inst.trans) if master in sizes else inst.bbox()
    center = box.center().to_dtype(dbu)
    if master == "dwc_part":
        canvas.shapes(layers["partitions"]).insert(box)
        # A plate under the name hides the M7 links that cross it, which would hide the name.
        canvas.shapes(layers["plates"]).insert(pya.DBox(-42.0, -10.0, 42.0, 10.0).moved(center - pya.DPoint()))
        label(name, center.x, center.y, 12.0)
    elif master in sizes:
        canvas.shapes(layers["macros"]).insert(box)
        label(name.split(".")[-2], center.x, center.y, 4.0, pya.DTrans.R90)
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        canvas.shapes(layers["physical"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box)

# Top M7 signal routes
# The 0.544 um straps of the power grid are left out, so that only the links remain.
for shape in top.shapes(source.find_layer(70, 0)).each():
    box = shape.dbbox()
    if min(box.width(), box.height()) < 0.1:
        canvas.shapes(layers["routes"]).insert(shape)

# Legend
x = die.right + 15.0
y = die.top - 20.0
legend = [("outline", "die"), ("partitions", "dwc_part instance"), ("macros", "top macro"),
          ("cells", "top standard cell"), ("physical", "top fill, decap, tap"),
          ("routes", "top M7 signal route")]
for name, caption in legend:
    canvas.shapes(layers[name]).insert(pya.DBox(x, y - 4.0, x + 8.0, y + 4.0))
    label(caption, x + 12.0, y, 6.0, align=pya.HAlign.HAlignLeft)
    y -= 16.0

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("bitmap-oversampling", "2")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for number, (name, fill, frame, dither) in enumerate(styles, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), node)

frame = pya.DBox(die.left - 5.0, die.bottom - 5.0, die.right + 140.0, die.top + 5.0)
view.zoom_box(frame)
view.save_image(png, 1600, round(1600 * frame.height() / frame.width()))
