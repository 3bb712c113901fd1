# Placement and clock-tree picture from the shapes that scripts/tree_image.tcl
# writes (klayout -zz -r scripts/tree_image.py -rd shapes=TXT -rd image=PNG)
#
# Cells are filled boxes by kind, with no supply grid and no fill; clock
# wires are drawn over them in one colour per tree level.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
styles = [
    # name, colour, fill (dither pattern index), frame width
    ("sram", "#c8c8c8", 0, 1),
    ("logic", "#c0c0cc", 0, 0),
    ("register", "#6c8fd8", 0, 0),
    ("clock", "#f0a000", 0, 0),
    ("wire top", "#d00000", 0, 3),
    ("wire upper", "#e06000", 0, 2),
    ("wire level0", "#00a000", 0, 1),
    ("wire unit", "#d00000", 0, 3),
    ("wire delay", "#8000c0", 0, 1),
    ("wire leaf", "#008c8c", 0, 1),
    ("wire other", "#000000", 0, 1),
]
layers = {}
for number, (name, colour, dither, width) in enumerate(styles):
    layers[name] = layout.layer(number + 1, 0, name)

for line in open(shapes):
    parts = line.split()
    if parts[0] == "cell":
        box = [float(v) for v in parts[2:6]]
        top.shapes(layers[parts[1]]).insert(pya.DBox(*box))
    elif parts[0] in ("wire", "line"):
        x0, y0, x1, y1 = [float(v) for v in parts[2:6]]
        key = "wire " + parts[1]
        if parts[0] == "wire":
            top.shapes(layers[key]).insert(pya.DBox(x0, y0, x1, y1))
        else:
            top.shapes(layers[key]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.0))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "tree"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (name, colour, dither, width) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number + 1, index + 1)
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    props.width = width
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 1400, 1200)
print("tree_image: written %s" % image)
