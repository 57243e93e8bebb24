# ECO 1 layout picture

import os

import pya

listing = os.environ["PICTURE_BOXES"]
picture = os.environ["PICTURE_PNG"]

styles = [
    ("fill", "#f0f0f0", 0),
    ("cell", "#c8c8c8", 0),
    ("spare", "#9fc5e8", 0),
    ("joined_cell", "#6aa84f", 0),
    ("used_spare", "#e69138", 0),
    ("M1", "#7f7f7f", 1),
    ("M2", "#1f77b4", 1),
    ("M3", "#d62728", 1),
    ("M4", "#2ca02c", 1),
    ("M5", "#9467bd", 1),
    ("viaM1", "#000000", 1),
    ("viaM2", "#000000", 1),
    ("viaM3", "#000000", 1),
    ("viaM4", "#000000", 1),
    ("frame", "#000000", 1),
]

# Draw the cells and the changed nets' wires, one layer a kind
drawing = pya.Layout()
drawing.dbu = 0.001
sheet = drawing.create_cell("eco1")
layers = {}
for index, (kind, color, pattern) in enumerate(styles):
    layers[kind] = drawing.layer(index + 100, 0, kind)
with open(listing) as lines:
    for line in lines:
        kind, name, *corners = line.split()
        if kind not in layers:
            raise SystemExit(f"eco1 picture: unknown kind {kind} in {listing}")
        box = pya.Box(*[int(value) for value in corners])
        if kind == "frame":
            frame = box
        sheet.shapes(layers[kind]).insert(box)

# Add a legend beside the frame
row = frame.height() // 30
x = frame.right + row
for index, (kind, color, pattern) in enumerate(styles[:10]):
    y = frame.top - (index + 1) * row * 3 // 2
    sheet.shapes(layers[kind]).insert(pya.Box(x, y, x + row, y + row))
    sheet.shapes(layers[kind]).insert(pya.Text(kind.replace("_", " "), x + row * 3 // 2, y + row // 2))

# Render the frame
view = pya.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", str(row * 0.6 * drawing.dbu))
view.clear_layers()
for kind, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    info = drawing.get_info(layers[kind])
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(frame.left * drawing.dbu, frame.bottom * drawing.dbu,
                       (frame.right + row * 8) * drawing.dbu, frame.top * drawing.dbu))
view.save_image(picture, 2400, 1400)
print(f"eco1 picture: {picture}")
