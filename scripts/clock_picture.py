# Picture of the clock tree

import sys

import pya

width = int(width) if "width" in globals() else 840

level_colors = [0x000000, 0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2, 0xBCBD22, 0x17BECF]
sram_color = 0xC8C8C8
outline_color = 0x000000
cell_color = 0x000000


def fail(message):
    print(f"clock picture: FAIL {message}")
    sys.exit(1)


# Read the tree
die = None
srams = []
cells = []
links = []
try:
    with open(tree_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "die":
                    die = [float(value) for value in fields[1:5]]
                elif fields[0] == "sram":
                    srams.append([float(value) for value in fields[2:6]])
                elif fields[0] == "cell":
                    cells.append((fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5])))
                elif fields[0] == "link":
                    links.append((int(fields[1]), *[float(value) for value in fields[2:6]], fields[6]))
            except (ValueError, IndexError):
                fail(f"line {number} of {tree_file} cannot be read: {line.strip()}")
except OSError as error:
    fail(f"cannot read {tree_file}: {error.strerror}")
if die is None or not links:
    fail(f"no die or no connections in {tree_file}")
deepest = max(level for level, *_ in links)
print(f"clock picture: {len(cells)} cells and {len(links)} connections of {deepest + 1} driver levels read from {tree_file}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")


def point(x, y):
    return pya.Point(round(x / layout.dbu), round(y / layout.dbu))


def box(x0, y0, x1, y1):
    return pya.Box(point(x0, y0), point(x1, y1))


def lighter(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Layers, in drawing order from the bottom
# Each level has one layer for connections to register and SRAM clock pins and
# one for connections to buffers and gates, the upper levels on top.
styles = []
layer_of = {}


def add_layer(key, color, line_width, fill=False):
    layer_of[key] = layout.layer(len(styles) + 1, 0)
    styles.append((key, color, line_width, fill))


add_layer("sram", sram_color, 1, fill=True)
for level in range(deepest, -1, -1):
    add_layer(("pin", level), lighter(level_colors[level % len(level_colors)], 0.65), 1)
for level in range(deepest, -1, -1):
    add_layer(("cell", level), level_colors[level % len(level_colors)], 3 if level < 3 else 2 if level < 6 else 1)
add_layer("pin_key", lighter(0x000000, 0.65), 1)
add_layer("buffer", cell_color, 1, fill=True)
add_layer("gate", cell_color, 1, fill=True)
add_layer("outline", outline_color, 1, fill=True)
add_layer("text", 0x000000, 1, fill=True)

# Draw the SRAMs and the connections
for x0, y0, x1, y1 in srams:
    top.shapes(layer_of["sram"]).insert(box(x0, y0, x1, y1))
for level, x0, y0, x1, y1, load in links:
    if (x0, y0) == (x1, y1):
        continue
    key = ("pin" if load in ("register", "sram") else "cell", level)
    top.shapes(layer_of[key]).insert(pya.Edge(point(x0, y0), point(x1, y1)))

# Draw gates as squares and buffers as dots
# Markers, margins and the legend are sized in pixels of the picture, so that
# they read the same on a small die.
die_x0, die_y0, die_x1, die_y1 = die
margin_pixels = 18
pixel = (die_x1 - die_x0) / (width - 2 * margin_pixels)
gate_side = 5 * pixel
dot_size = 4 * pixel
for kind, name, level, x, y in cells:
    if kind == "gate":
        top.shapes(layer_of["gate"]).insert(box(x - gate_side / 2, y - gate_side / 2, x + gate_side / 2, y + gate_side / 2))
    elif kind == "buffer":
        dot = box(x - dot_size / 2, y - dot_size / 2, x + dot_size / 2, y + dot_size / 2)
        top.shapes(layer_of["buffer"]).insert(pya.Polygon.ellipse(dot, 16))

# Draw the die outline
line = 2 * pixel
top.shapes(layer_of["outline"]).insert(
    pya.Region(box(*die)) - pya.Region(box(die_x0 + line, die_y0 + line, die_x1 - line, die_y1 - line)))

# Name the clock ports
text_size = 14 * pixel


def label(text, x, y, halign, valign):
    item = pya.Text(text, pya.Trans(point(x, y)))
    item.size = round(text_size / layout.dbu)
    item.halign = halign
    item.valign = valign
    top.shapes(layer_of["text"]).insert(item)


ports = [(name, x, y) for kind, name, level, x, y in cells if kind == "port"]
if ports:
    port_x = sum(x for _, x, _ in ports) / len(ports)
    label(", ".join(name for name, _, _ in ports), port_x, die_y1 + 8 * pixel, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)

# Draw the legend below the die
# The first row gives the colour of each driver level, the second the symbols.
# Text is drawn at a fixed size in pixels, about 10 to a character.
character = 10 * pixel
row_pitch = 24 * pixel
swatch = 13 * pixel
x = die_x0
y = die_y0 - 24 * pixel
label("driver level", x, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
x += character * 14
for level in range(deepest + 1):
    top.shapes(layer_of[("cell", level)]).insert(pya.Edge(point(x, y), point(x + swatch * 1.4, y)))
    label(str(level), x + swatch * 1.8, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
    x += swatch * 1.8 + character * (len(str(level)) + 3)

x = die_x0
y -= row_pitch
entries = [("gate", "clock gate"), ("buffer", "buffer or inverter"), ("pin_key", "to a clock pin"), ("sram", "SRAM")]
for key, text in entries:
    if key == "gate":
        top.shapes(layer_of[key]).insert(box(x + swatch * 0.2, y - swatch * 0.3, x + swatch * 0.8, y + swatch * 0.3))
    elif key == "buffer":
        dot = box(x + swatch * 0.25, y - swatch * 0.25, x + swatch * 0.75, y + swatch * 0.25)
        top.shapes(layer_of[key]).insert(pya.Polygon.ellipse(dot, 16))
    elif key == "sram":
        top.shapes(layer_of[key]).insert(box(x, y - swatch / 2, x + swatch, y + swatch / 2))
    else:
        top.shapes(layer_of[key]).insert(pya.Edge(point(x, y), point(x + swatch * 1.4, y)))
    label(text, x + swatch * 1.8, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
    x += swatch * 1.8 + character * (len(text) + 4)
legend_bottom = y - row_pitch

# Set the colours and line widths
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
for number, (key, color, line_width, fill) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save
margin = margin_pixels * pixel
frame = pya.DBox(die_x0 - margin, legend_bottom, die_x1 + margin, die_y1 + 36 * pixel)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"clock picture: wrote {out}, {width} x {height} px")
