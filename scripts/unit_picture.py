# Picture of the placed units

import sys

import pya

width = int(width) if "width" in globals() else 840
marking = globals().get("mark_spares", "0") not in ("", "0")

units = [
    ("sram_columns", "SRAM columns", 0x9E9E9E),
    ("sample_buffer", "sample buffer", 0x8C564B),
    ("neighbor_buffer", "neighbor buffer", 0xC49C94),
    ("fill", "fill control", 0xBCBD22),
    ("window", "window", 0x17BECF),
    ("coef_bank", "coefficient bank", 0x2CA02C),
    ("lanes", "lanes 0 to 7", 0x1F77B4),
    ("correlator", "correlator", 0xFF7F0E),
    ("updater", "updater", 0x9467BD),
    ("output_queue", "output queue", 0xD62728),
    ("apb_bridge", "APB bridge", 0xE377C2),
    ("regfile", "register file", 0xF7B6D2),
    ("sequencer", "sequencer", 0x393B79),
    ("clock", "clock tree", 0x444444),
    ("scan", "scan network, resets", 0xDDDDDD),
]
shared_colors = {"reset_sync": "scan"}
outline_color = 0x000000
pin_color = 0x000000
spare_color = 0xFF00FF

# Read the cells
die = None
pins = []
cells = {}
boxes = {}
spares = {}
with open(cells_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            pins.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "cell":
            cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
        elif fields[0] == "box":
            boxes[fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[0] == "spare":
            spares.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])

# Stop with a message, since the script's own exit status is all that make sees
def fail(message):
    print(f"unit picture: FAIL {message}")
    sys.exit(1)


if die is None or not cells:
    fail(f"no die or no cells in {cells_file}")
known = {key for key, _, _ in units}
for key in list(cells):
    if key in shared_colors:
        cells.setdefault(shared_colors[key], []).extend(cells.pop(key))
    elif key not in known:
        fail(f"no colour for {key}")
print(f"unit picture: {sum(len(group) for group in cells.values())} cells read from {cells_file}")
spare_count = sum(len(group) for group in spares.values())
if marking and not spares:
    fail(f"no spare cells in {cells_file} to mark")
if spares and not marking:
    print(f"unit picture: {spare_count} spare cells left out, mark_spares=1 marks their clusters")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


# Draw each unit on a layer of its own, the SRAMs and the scan network first
order = ["scan", "sram_columns"] + [key for key, _, _ in units if key not in ("scan", "sram_columns")]
layer_of = {}
for number, key in enumerate(order):
    layer_of[key] = layout.layer(number + 1, 0)
    for x0, y0, x1, y1 in cells.get(key, []):
        top.shapes(layer_of[key]).insert(box(x0, y0, x1, y1))

# Draw the die outline and the pins as ticks on its edges
die_x0, die_y0, die_x1, die_y1 = die
die_width = die_x1 - die_x0
die_height = die_y1 - die_y0
outline = layout.layer(100, 0)
line = 0.4
top.shapes(outline).insert(pya.Region(box(*die)) - pya.Region(box(die_x0 + line, die_y0 + line, die_x1 - line, die_y1 - line)))
pin_layer = layout.layer(101, 0)
tick = 1.6
for name, x, y in pins:
    if abs(x - die_x0) < 1.0 or abs(x - die_x1) < 1.0:
        top.shapes(pin_layer).insert(box(x - tick, y - 0.15, x + tick, y + 0.15))
    else:
        top.shapes(pin_layer).insert(box(x - 0.15, y - tick, x + 0.15, y + tick))

# Name the pin groups
text_layer = layout.layer(102, 0)
text_size = die_height / 34


def label(text, x, y, halign, valign):
    item = pya.Text(text, pya.Trans(round(x / layout.dbu), round(y / layout.dbu)))
    item.size = round(text_size / layout.dbu)
    item.halign = halign
    item.valign = valign
    top.shapes(text_layer).insert(item)


def pin_span(prefixes):
    points = [(x, y) for name, x, y in pins if name.startswith(prefixes)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


for prefixes, side in ((("det_",), "east"), (("smp_", "nbr_"), "west"), (("apb_",), "north")):
    x0, y0, x1, y1 = pin_span(prefixes)
    if side == "east":
        label("det_*", die_x1 + 3.5, (y0 + y1) / 2, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
    elif side == "west":
        label("smp_*", die_x0 - 3.5, (y0 + y1) / 2 + text_size * 0.6, pya.HAlign.HAlignRight, pya.VAlign.VAlignCenter)
        label("nbr_*", die_x0 - 3.5, (y0 + y1) / 2 - text_size * 0.6, pya.HAlign.HAlignRight, pya.VAlign.VAlignCenter)
    else:
        label("APB, scan, clocks", (x0 + x1) / 2, die_y1 + 2.0, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)

# Draw the legend below the die, in columns
legend_top = die_y0 - 4.0
swatch = text_size * 0.9
row_pitch = text_size * 1.5
columns = 4
left_margin = 18.0
right_margin = 16.0
column_width = (die_width + left_margin + right_margin) / columns
legend_x0 = die_x0 - left_margin + 2.0
for index, (key, name, color) in enumerate(units):
    column = index % columns
    row = index // columns
    x = legend_x0 + column * column_width
    y = legend_top - row * row_pitch
    layer = layer_of[key]
    top.shapes(layer).insert(box(x, y - swatch, x + swatch, y))
    label(name, x + swatch * 1.4, y - swatch / 2, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
legend_entries = len(units)

# Mark each spare cluster with an outline around its cells
# The outline keeps a margin of two rows, so that a cluster of a few cells still
# shows at the picture's scale. Its legend entry starts a row of its own, clear of
# the long unit names.
if marking:
    spare_layer = layout.layer(103, 0)
    margin = 2 * 0.27
    stroke = 0.5
    for cluster, group in sorted(spares.items()):
        x0 = min(cell[0] for cell in group) - margin
        y0 = min(cell[1] for cell in group) - margin
        x1 = max(cell[2] for cell in group) + margin
        y1 = max(cell[3] for cell in group) + margin
        ring = pya.Region(box(x0, y0, x1, y1)) - pya.Region(box(x0 + stroke, y0 + stroke, x1 - stroke, y1 - stroke))
        top.shapes(spare_layer).insert(ring)
    legend_entries = (legend_entries + columns - 1) // columns * columns
    row = legend_entries // columns
    x = legend_x0
    y = legend_top - row * row_pitch
    ring = pya.Region(box(x, y - swatch, x + swatch, y)) - pya.Region(
        box(x + stroke, y - swatch + stroke, x + swatch - stroke, y - stroke))
    top.shapes(spare_layer).insert(ring)
    label("spare cluster", x + swatch * 1.4, y - swatch / 2, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
    legend_entries += 1
    print(f"unit picture: {len(spares)} spare clusters of {spare_count} cells marked")
legend_bottom = legend_top - ((legend_entries + columns - 1) // columns) * row_pitch

# Set the colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size))
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
colors = {key: color for key, _, color in units}
for key in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(key) + 1}/0"
    properties.fill_color = colors[key]
    properties.frame_color = colors[key]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
extra_layers = [(100, outline_color), (101, pin_color), (102, 0x000000)]
if marking:
    extra_layers.append((103, spare_color))
for number, color in extra_layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save
frame = pya.DBox(die_x0 - left_margin, legend_bottom - 2.0, die_x1 + right_margin, die_y1 + 8.0)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"unit picture: wrote {out}, {width} x {height} px")
