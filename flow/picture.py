# Layout picture

import os
import re

import pya

listing = os.environ["PICTURE_BOXES"]
picture = os.environ["PICTURE_PNG"]

# Color each register by the unit that its name starts with
# Synthesis names the gates by number, so other cells are drawn in grey.
units = [
    ("u_window", "#e6194b"),
    ("g_hyp", "#3cb44b"),
    ("u_line_store", "#4363d8"),
    ("u_sequencer", "#f58231"),
    ("u_input", "#911eb4"),
    ("u_halo", "#42d4f4"),
    ("u_select", "#f032e6"),
    ("u_ring", "#bfef45"),
    ("u_config", "#bfef45"),
    ("other registers", "#000000"),
    ("clock buffers", "#ffa500"),
    ("gates and buffers", "#c8c8c8"),
]

# Draw each cell as a box, colored by kind and unit
drawing = pya.Layout()
drawing.dbu = 0.001
sheet = drawing.create_cell("placement")
layers = {}
for unit, color in units:
    if color not in layers:
        layers[color] = drawing.layer(len(layers) + 100, 0, unit)
sram_layer = drawing.layer(200, 0, "SRAM")
pin_layer = drawing.layer(201, 0, "pins")
die_layer = drawing.layer(202, 0, "die")
with open(listing) as lines:
    for line in lines:
        kind, name, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        if kind == "die":
            die = box
            sheet.shapes(die_layer).insert(box)
        elif kind == "pin":
            sheet.shapes(pin_layer).insert(box)
        elif kind.startswith("fakeram"):
            sheet.shapes(sram_layer).insert(box)
        elif kind.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif re.search(r"clkbuf|clkload|delaybuf|clock", name):
            sheet.shapes(layers[dict(units)["clock buffers"]]).insert(box)
        elif re.match(r"(SDF|DFF)", kind):
            unit = re.split(r"[.\\\[]", name.lstrip("\\"))[0]
            sheet.shapes(layers[dict(units).get(unit, dict(units)["other registers"])]).insert(box)
        else:
            sheet.shapes(layers[dict(units)["gates and buffers"]]).insert(box)

# Add a legend beside the die
row = die.height() // 24
x = die.right + row
for index, (unit, color) in enumerate(units):
    y = die.top - (index + 1) * row * 3 // 2
    sheet.shapes(layers[color]).insert(pya.Box(x, y, x + row, y + row))
    sheet.shapes(layers[color]).insert(pya.Text(unit, x + row * 3 // 2, y + row // 2))

# Draw the units, the SRAMs and the pins
view = pya.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "3")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", str(row * 0.6 * drawing.dbu))
view.clear_layers()
styles = [(index, color, 0) for color, index in layers.items()]
styles += [(sram_layer, "#404040", 2), (pin_layer, "#000000", 0), (die_layer, "#000000", 1)]
for index, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    info = drawing.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left * drawing.dbu - 2, die.bottom * drawing.dbu - 2,
                       (die.right + row * 12) * drawing.dbu, die.top * drawing.dbu + 2))
view.save_image(picture, 2400, 1100)
print(f"picture: {picture}")
