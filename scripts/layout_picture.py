# Layout picture of a placed or routed mxu
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd picture=FILE.png
# Each unit gets its own colour (see UNITS), and so do hold buffers and clock
# tree cells. Flat synthesis keeps the unit in the names of registers only, so
# other logic, buffers and taps are grey. Free spare cells and the spares that
# a metal change uses are drawn 1 um larger than they are, so that they show.

import pya

UNITS = {
    "macro": "#404040",
    "bank": "#1f77b4",
    "crossbar": "#17becf",
    "result": "#9467bd",
    "column0": "#2ca02c",
    "column1": "#98df8a",
    "column2": "#bcbd22",
    "column3": "#8c564b",
    "column4": "#e377c2",
    "rotation": "#d62728",
    "control": "#ff7f0e",
    "hold": "#e6007e",
    "clock": "#000080",
    "other": "#c7c7c7",
    "spare": "#ffd700",
    "patch": "#00e5ff",
    "core": "#000000",
    "path": "#000000",
}

# Build one layer a unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mxu")
layers = {}
for number, unit in enumerate(UNITS):
    layers[unit] = layout.layer(number + 1, 0)

# Read the boxes
print(f"picture: reading {boxes}")
count = 0
with open(boxes) as handle:
    for line in handle:
        unit, *corners = line.split()
        if unit == "path":
            label, *values = corners
            points = [pya.DPoint(float(x), float(y)) for x, y in zip(values[0::2], values[1::2])]
            top.shapes(layers["path"]).insert(pya.DPath(points, 1.2))
            top.shapes(layers["path"]).insert(pya.DText(label, pya.DTrans(points[0].x + 2.0, points[0].y + 2.0)))
            print(f"picture: path {label} with {len(points)} points")
            continue
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = pya.DBox(x0, y0, x1, y1)
        if unit == "core":
            outline = shape.enlarged(2.0, 2.0)
            top.shapes(layers[unit]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                       pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
        elif unit in ("spare", "patch"):
            top.shapes(layers[unit]).insert(shape.enlarged(1.0, 1.0))
        else:
            top.shapes(layers[unit]).insert(shape)
        count += 1

# Draw filled boxes in the unit colours
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "mxu"
for unit, colour in UNITS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(UNITS).index(unit) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(outline)
width = 1200
height = int(width * outline.height() / outline.width())
view.save_image(picture, width, height)
print(f"picture: {count} boxes drawn into {picture}, {width} x {height} pixels")
